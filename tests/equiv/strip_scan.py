#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist without its scan outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--first-slice", help="instance whose scan_in comes from the top's scan_in[7:0]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()

    # PORT LIST
    # The scan outputs become internal wires, as the reference leaves them out.
    header = re.search(rf"^module {re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"{args.top} has no port scan_out")
    ports.remove("scan_out")
    text = text[: header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", re.M)
    text, count = declaration.subn(r"\1wire\2 scan_out;", text, count=1)
    if count != 1:
        sys.exit("no output declaration of scan_out")

    # FIRST SLICE
    # The first slice's scan inputs come from the top's scan inputs as in the RTL, so that
    # the pins of the slice boxes agree. With scan_en held at 0 no scan input is read.
    if args.first_slice:
        instance = re.search(rf"^\s*\w+\s+{re.escape(args.first_slice)}\s*\(", text, re.M)
        if instance is None:
            sys.exit(f"no instance {args.first_slice}")
        end = text.find(");", instance.end())
        pin = re.compile(r"\.scan_in\((\{[^{}]*\}|[^(){}]*)\)")
        body, count = pin.subn(".scan_in(scan_in[7:0])", text[instance.end():end], count=1)
        if count != 1:
            sys.exit(f"{args.first_slice} has no scan_in connection")
        text = text[: instance.end()] + body + text[end:]

    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
