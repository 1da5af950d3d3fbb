#!/usr/bin/env python3
import argparse
import gzip
import itertools
import random
import re
import sys

parser = argparse.ArgumentParser(description="Logical patch of the routed tile for the saturating output conversion.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--vectors", type=int, default=6000)
args = parser.parse_args()

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(SDFH|DFF|ICG)")


# netlist

text = open(args.netlist).read()
body = text[text.index(");", text.index("module")) + 2:]
instances = {}
drivers = {}
for statement in body.split(";\n"):
    match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("wire", "input", "output", "assign"):
        continue
    cell, name, pins = match.groups()
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    instances[name] = (cell, connections)
    for pin, net in connections.items():
        if pin in OUTPUTS:
            drivers[net] = (name, pin)


def register(name):
    return "\\" + name + "$_DFF_P_"


def pin_net(name, pin):
    return instances[register(name)][1][pin]


BATCH_BITS = list(range(112, 128))
SINGLE_BITS = list(range(0, 16))
row_inputs = {bit: pin_net(f"u_output.row[{bit}]", "D") for bit in BATCH_BITS + SINGLE_BITS}


# cone of the row register inputs, cut at registers

gates = set()
leaves = {}
stack = list(row_inputs.values())
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in drivers:
        sys.exit(f"net {net} in the result cone has no driver")
    name, pin = drivers[net]
    cell, connections = instances[name]
    if REGISTER.match(cell):
        leaves[net] = name[1:].replace("$_DFF_P_", "")
        continue
    gates.add(name)
    stack.extend(n for p, n in connections.items() if p not in OUTPUTS)


# cell functions from Liberty

def read_functions(cells):
    found = {}
    for path in args.lib:
        opener = gzip.open if path.endswith(".gz") else open
        library = opener(path, "rt").read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', library):
            cell = match.group(1)
            if cell not in cells or cell in found:
                continue
            end = library.find("\n  cell (", match.end())
            block = library[match.end(): end if end > 0 else len(library)]
            starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', block))
            pins = {}
            for index, start in enumerate(starts):
                segment = block[start.end(): starts[index + 1].start() if index + 1 < len(starts) else len(block)]
                function = re.search(r'function\s*:\s*"([^"]*)"', segment)
                if function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ")
                    expression = expression.replace("+", " or ").replace("^", " != ")
                    pins[start.group(1)] = compile(expression.strip(), cell, "eval")
            found[cell] = pins
    missing = set(cells) - set(found)
    if missing:
        sys.exit(f"no Liberty function for {sorted(missing)}")
    return found


functions = read_functions({instances[name][0] for name in gates})

order = []
placed = set()


def visit(name):
    if name in placed:
        return
    placed.add(name)
    for pin, net in instances[name][1].items():
        if pin not in OUTPUTS and net in drivers and drivers[net][0] in gates:
            visit(drivers[net][0])
    order.append(name)


for name in sorted(gates):
    visit(name)


def simulate(state, extra=()):
    values = {net: not state[reg] for net, reg in leaves.items()}
    for name in list(order) + list(extra):
        cell, connections = instances[name]
        inputs = {pin: values[net] for pin, net in connections.items() if pin not in OUTPUTS}
        for pin, code in functions[cell].items():
            if pin in connections:
                values[connections[pin]] = bool(eval(code, {}, inputs))
    return values


# conversion rule of the RTL

def field(state, name, width):
    return sum(state[f"{name}[{bit}]"] << bit for bit in range(width))


def conversion(state, saturate):
    fraction = field(state, "u_output.fraction_bits", 7)
    position = field(state, "u_output.normal_position", 6)
    lsb = field(state, "lsb_exponent", 9)
    lsb -= 512 if lsb >= 256 else 0
    up = state["u_output.guard"] and (state["u_output.sticky"] or fraction & 1)
    rounded = fraction + up
    exponent = (position + lsb + 127 + (rounded >> 7)) & 0x7FF
    high = not (exponent >> 10) and (exponent & 0x3FF) >= 255
    low = bool(exponent >> 10) or exponent == 0
    sign = state["u_output.normal_sign"] << 15
    if state["u_output.normal_nan"]:
        return 0x7FC0, high
    if state["u_output.normal_zero"]:
        return 0, high
    if high:
        return (sign | 0x7F7F if saturate else sign | 0x7F80), high
    if low:
        return sign, high
    return sign | ((exponent & 0xFF) << 7) | (rounded & 0x7F), high


def draw(rng, index):
    state = {reg: rng.random() < 0.5 for reg in leaves.values()}
    if index % 2 == 0:
        for bit in range(8):
            state[f"lsb_exponent[{bit}]"] = rng.random() < 0.8
        state["lsb_exponent[8]"] = False
    return state


# The overflow arm has no net of its own in the base netlist, so its select
# is found by simulating the cone of the row register inputs against the
# conversion rule and searching for two existing nets whose AND gives it.

rng = random.Random(1)
vectors = [draw(rng, index) for index in range(args.vectors)]
words = {}
high_word = 0
for index, state in enumerate(vectors):
    values = simulate(state)
    if conversion(state, False)[1]:
        high_word |= 1 << index
    for net, value in values.items():
        words[net] = words.get(net, 0) | (value << index)
full = (1 << len(vectors)) - 1
nets = sorted(words)
select = None
for first, second in itertools.combinations(nets, 2):
    for first_inverted, second_inverted in itertools.product((0, 1), repeat=2):
        word = (words[first] ^ (full * first_inverted)) & (words[second] ^ (full * second_inverted))
        if word == high_word:
            score = (first in leaves) + (second in leaves) - first_inverted - second_inverted
            if select is None or score > select[0]:
                select = (score, first, first_inverted, second, second_inverted)
if select is None:
    sys.exit("no pair of nets gives the overflow select")
_, first, first_inverted, second, second_inverted = select
print(f"overflow select: {'!' * first_inverted}{first} and {'!' * second_inverted}{second}"
      f" ({bin(high_word).count('1')} of {len(vectors)} vectors overflow)")


# Wherever that select, with no NaN and no zero, loads a result, the
# exponent's LSB is forced low and the fraction high.

cells = []


def cell(name, master, **pins):
    cells.append((name, master, pins))
    return pins.get("Y")


def positive(net, inverted, name):
    return cell(name, "INVx1_ASAP7_75t_R", A=net, Y=f"{name}_net") if inverted else net


select_first = positive(first, first_inverted, "eco_select_a")
select_second = positive(second, second_inverted, "eco_select_b")
not_nan = pin_net("u_output.normal_nan", "QN")
not_zero = pin_net("u_output.normal_zero", "QN")
# The mode comes from the least loaded copy of the single-token register's
# output in the cone, not from the register's own pin, so that no wire is
# routed again beside the clock pin of the tile's earliest register.
single_word = sum(state["single"] << index for index, state in enumerate(vectors))


loads = {}
for cell_name, connections in instances.values():
    for pin, net in connections.items():
        if pin not in OUTPUTS:
            loads[net] = loads.get(net, 0) + 1


def copy_of(word):
    copies = [net for net in nets if net not in leaves and words[net] == word]
    if not copies:
        sys.exit("no copy of the single-token register in the result cone")
    return min(copies, key=lambda net: (loads.get(net, 0), net))


single = copy_of(single_word)
not_single = cell("eco_single_inverted", "INVx1_ASAP7_75t_R", A=single, Y="eco_single_inverted_net")
print(f"single-token mode: {single}")
moves = []
for group, bits, mode in (("batch", BATCH_BITS, not_single), ("single", SINGLE_BITS, single)):
    overflow = cell(f"eco_overflow_{group}", "AND5x1_ASAP7_75t_R", A=select_first, B=select_second,
                    C=not_nan, D=not_zero, E=mode, Y=f"eco_overflow_{group}_net")
    keep = cell(f"eco_keep_{group}", "INVx1_ASAP7_75t_R", A=overflow, Y=f"eco_keep_{group}_net")
    for offset in range(8):
        bit = bits[offset]
        new = f"eco_row_d_{bit}"
        if offset == 7:
            cell(f"eco_row_{bit}", "AND2x2_ASAP7_75t_R", A=row_inputs[bit], B=keep, Y=new)
        else:
            cell(f"eco_row_{bit}", "OR2x2_ASAP7_75t_R", A=row_inputs[bit], B=overflow, Y=new)
        moves.append((register(f"u_output.row[{bit}]"), "D", new))


# the patched cone against the new rule

for name, master, pins in cells:
    instances[name] = (master, pins)
functions.update(read_functions({master for _, master, _ in cells} - set(functions)))
patched = {bit: row_inputs[bit] for bit in row_inputs}
for name, pin, net in moves:
    patched[int(re.search(r"\[(\d+)\]", name).group(1))] = net
rng = random.Random(2)
mismatches = 0
for index in range(args.vectors):
    state = draw(rng, index)
    values = simulate(state, [name for name, _, _ in cells])
    result, _ = conversion(state, True)
    shifted = sum(state[f"u_output.row[{16 + bit}]"] << bit for bit in range(16))
    single_mode = state["single"]
    batch_word = sum(values[patched[bit]] << (bit - 112) for bit in BATCH_BITS)
    single_word = sum(values[patched[bit]] << bit for bit in SINGLE_BITS)
    if batch_word != (0 if single_mode else result) or single_word != (result if single_mode else shifted):
        mismatches += 1
print(f"patched cone against the saturating rule: {mismatches} mismatches in {args.vectors} vectors")
if mismatches:
    sys.exit(1)

with open(args.out, "w") as out:
    out.write("# generated by eco/satfinite/tile_patch.py from the base netlist; do not edit\n")
    for name, master, pins in cells:
        out.write(f"eco_cell {name} {master} {{{' '.join(f'{p} {{{n}}}' for p, n in pins.items())}}}\n")
    for name, pin, net in moves:
        out.write(f"eco_connect {{{name[1:]}}} {pin} {net}\n")
print(f"{len(cells)} cells, {len(moves)} register inputs moved, written to {args.out}")
