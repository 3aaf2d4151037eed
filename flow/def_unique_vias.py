#!/usr/bin/env python3
import argparse
import re

# The GDS writer names a cell after each via that a DEF defines, and two partitions may define
# one name with different cuts or enclosures. Merged into the top, the last one read would then
# stand for both, so each design's vias take its name as a prefix.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{args.source} defines no vias")
    names = re.findall(r"^\s*- (\S+)", section.group(1), re.M)
    if not names:
        raise SystemExit(f"{args.source}: no via names in its VIAS section")
    lookup = {name: f"{args.prefix}_{name}" for name in names}
    pattern = re.compile(r"(?<![\w\[\]./])(" + "|".join(re.escape(n) for n in sorted(names, key=len, reverse=True)) + r")(?![\w\[\]./])")
    head, body = text[:section.start()], text[section.start():]
    renamed, count = pattern.subn(lambda m: lookup[m.group(1)], body)
    open(args.target, "w").write(head + renamed)
    print(f"{args.target}: {len(names)} vias renamed with the prefix {args.prefix}, {count} references")


if __name__ == "__main__":
    main()
