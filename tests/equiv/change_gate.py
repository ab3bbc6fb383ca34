#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a netlist with one gate of another function.",
        epilog="A case file holds one line, 'FROM TO INDEX': the INDEX-th instance of cell FROM, "
        "counted from 0 in the order of the netlist, becomes cell TO, which must have the same pins.",
    )
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    words = pathlib.Path(args.case).read_text().split()
    if len(words) != 3 or not words[2].isdigit():
        sys.exit(f"{args.case}: not a case line")
    source, target, index = words[0], words[1], int(words[2])

    text = pathlib.Path(args.netlist).read_text()
    found = list(re.finditer(rf"^(\s*){re.escape(source)}(\s+)(\S+)", text, re.M))
    if index >= len(found):
        sys.exit(f"the netlist has {len(found)} instances of {source}")
    match = found[index]
    text = text[: match.start()] + match.group(1) + target + match.group(2) + match.group(3) + text[match.end():]
    print(f"{match.group(3)}: {source} -> {target}")
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
