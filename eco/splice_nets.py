#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Copy the NETS entries of the named nets from one DEF into another.")
parser.add_argument("--into", required=True)
parser.add_argument("--from", dest="source", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("END NETS", start.end())
    return start.end(), end


def entries(text):
    begin, end = nets_section(text)
    found = {}
    for match in re.finditer(r"^ *- (\S+) .*?;\n", text[begin:end], re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


wanted = [line.strip() for line in open(args.nets) if line.strip()]
target = open(args.into).read()
routed = entries(open(args.source).read())
begin, end = nets_section(target)
section = target[begin:end]
placed = entries(target)
unrouted = []
for name in wanted:
    escaped = name if name.startswith("\\") else name
    key = next((k for k in (escaped, name.replace("\\", "")) if k in placed), None)
    source_key = next((k for k in (escaped, name.replace("\\", "")) if k in routed), None)
    if key is None or source_key is None:
        raise SystemExit(f"net {name} is missing from one of the DEFs")
    if "+ ROUTED" not in routed[source_key]:
        unrouted.append(name)
    section = section.replace(placed[key], routed[source_key], 1)
if unrouted:
    raise SystemExit(f"{len(unrouted)} changed nets have no wiring: {' '.join(unrouted[:10])}")
open(args.out, "w").write(target[:begin] + section + target[end:])
print(f"{len(wanted)} nets spliced into {args.out}")
