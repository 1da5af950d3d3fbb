#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold an ECO level's abstract and clock insertion to its base's.")
parser.add_argument("--base", required=True, help="views folder of the base")
parser.add_argument("--eco", required=True, help="views folder of the ECO")
parser.add_argument("--design", required=True)
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--tolerance_ps", type=float, default=1.0)
args = parser.parse_args()

failed = False


def abstract(path):
    text = open(path).read()
    pins = sorted(re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    blocks = sorted(match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return pins, blocks, rest


# The abstract is compared pin by pin, since a level read from DEF lists its
# supply pins first and the flow's database lists them last.
base_pins, base_blocks, base_rest = abstract(f"{args.base}/{args.design}.lef")
eco_pins, eco_blocks, eco_rest = abstract(f"{args.eco}/{args.design}.lef")
if base_blocks == eco_blocks and base_rest == eco_rest:
    print(f"abstract: equal to the base's, {len(base_pins)} pins")
else:
    print("abstract: DIFFERENT from the base's")
    failed = True


def insertion(path):
    text = open(path).read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\)", text)}
    tables = {}
    for match in re.finditer(r"timing_type : (min|max)_clock_tree_path;(.*?)\n\s*\}\n\s*\}", text, re.S):
        for edge, template, values in re.findall(r"cell_(rise|fall)\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)", match.group(2)):
            points = dict(zip(templates[template], [float(value) for value in values.split(",")]))
            tables.setdefault((match.group(1), edge), []).append(points)
    if not tables:
        sys.exit(f"{path}: no clock insertion tables")
    return tables


# Tables are compared at the transitions that both views share, since the
# last point of each index follows the largest slew found in the design.
for corner in args.corners:
    base = insertion(f"{args.base}/{args.design}_{corner}.lib")
    eco = insertion(f"{args.eco}/{args.design}_{corner}.lib")
    if sorted(base) != sorted(eco) or any(len(base[key]) != len(eco[key]) for key in base):
        print(f"{corner}: clock insertion tables differ in kind or number")
        failed = True
        continue
    worst = 0.0
    where = None
    for key in base:
        for base_table, eco_table in zip(base[key], eco[key]):
            for point in set(base_table) & set(eco_table):
                difference = abs(base_table[point] - eco_table[point])
                if difference > worst:
                    worst = difference
                    where = f"{key[0]} {key[1]} at {point:g} ps transition"
    late = max(table[0.0] for table in base[("max", "rise")])
    eco_late = max(table[0.0] for table in eco[("max", "rise")])
    verdict = "within" if worst <= args.tolerance_ps else "OUTSIDE"
    print(f"{corner}: clock insertion differs from the base's by {worst:.2f} ps at most "
          f"({where}, {verdict} {args.tolerance_ps} ps); latest at 0 ps transition {late:.2f} ps, ECO {eco_late:.2f} ps")
    failed |= worst > args.tolerance_ps
sys.exit(1 if failed else 0)
