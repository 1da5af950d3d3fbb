#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

GENERATOR = Path(__file__).resolve().parent / "base_reference"


def read_reference(path):
    values = {}
    with open(path) as reference:
        for line in reference:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "commit":
                continue
            if len(words) != 3:
                raise ValueError(f"{path}: malformed line: {line.strip()}")
            values[words[0]] = (words[1], words[2])
    if not values:
        raise ValueError(f"{path}: no values")
    return values


def build_values(build):
    result = subprocess.run([sys.executable, str(GENERATOR), build], capture_output=True, text=True)
    sys.stderr.write(result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"base_reference exited {result.returncode} on {build}")
    values = {}
    for line in result.stdout.splitlines():
        item, kind, value = line.split()
        values[item] = (kind, value)
    return values


# A deep XOR keeps the hierarchy, so each tile is compared once and the
# top's own routing once. Labels are not shapes of a region and are left to
# the digest.
def layout_xor(path, reference_path, threads):
    layouts = []
    for name in (path, reference_path):
        layout = db.Layout()
        layout.read(name)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{name}: {len(tops)} top cells")
        layouts.append((layout, tops[0]))

    store = db.DeepShapeStore()
    store.threads = threads
    infos = sorted({str(layout.get_info(index)) for layout, _ in layouts for index in layout.layer_indexes()})
    differences = {}
    for info in infos:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(db.LayerInfo.from_string(info))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        count = (regions[0] ^ regions[1]).count()
        if count:
            differences[info] = count
    return len(infos), differences


def main():
    parser = argparse.ArgumentParser(description="Compare the rebuilt base with the reference values of release 1.3.")
    parser.add_argument("build", help="build folder holding lra_tile/ and lra_unit/")
    parser.add_argument("--reference", required=True, help="reference file written by base_reference")
    parser.add_argument("--xor", action="append", default=[], metavar="LEVEL=GDS",
                        help="also XOR LEVEL/final.gds of the build against GDS")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--report", help="report file to write")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        reference = read_reference(args.reference)
        build = build_values(args.build)

        for item in list(reference) + [item for item in build if item not in reference]:
            reference_kind, reference_value = reference.get(item, ("-", "missing"))
            build_kind, build_value = build.get(item, ("-", "missing"))
            equal = reference_kind == build_kind and reference_value == build_value
            if not equal:
                status = 1
            verdict = "equal" if equal else "DIFFERENT"
            lines.append(f"{item} {build_kind} {verdict} reference {reference_value} build {build_value}")
            print(lines[-1], flush=True)

        for pair in args.xor:
            level, _, reference_gds = pair.partition("=")
            if not reference_gds:
                raise ValueError(f"--xor takes LEVEL=GDS, not {pair}")
            item = f"{level}/final.gds"
            start = time.monotonic()
            layers, differences = layout_xor(f"{args.build}/{item}", reference_gds, args.threads)
            seconds = time.monotonic() - start
            if differences:
                status = 1
                detail = " ".join(f"{info}:{count}" for info, count in differences.items())
                lines.append(f"{item} xor DIFFERENT against {reference_gds} on {len(differences)} of {layers} layers, {detail}")
            else:
                lines.append(f"{item} xor equal against {reference_gds}, empty on {layers} layers in {seconds:.0f} s")
            print(lines[-1], flush=True)
    except Exception as error:
        status = 2
        lines.append(f"base identity: cannot run: {error}")
        print(lines[-1], file=sys.stderr)

    verdict = "PASS" if status == 0 else "FAIL"
    lines.append(f"base identity: {verdict} for {args.build} against {args.reference}")
    print(lines[-1])
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
