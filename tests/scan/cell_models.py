#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The kit ships RVT models only, and the LVT and SLVT cells have the same function.
SUFFIXES = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)

# Flop and latch outputs change one step after the clock. Every other gate has no
# delay, so a flop behind more clock gates or buffers would otherwise see the new value
# of the flop before it in the same edge.
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(description="Writes the kit's cell models for every Vt.")
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-output", default="0.01", help="in ns")
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.cells).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) != 5:
        sys.exit(f"expected five RVT model files in {args.cells}, found {len(files)}")

    primitives = {}
    modules = {}
    for path in files:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            text = match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name.endswith("_ASAP7_75t_R"):
                modules[name[: -len("R")]] = text
    if not modules:
        sys.exit("no cell modules found")

    delay = f"#({args.clock_to_output})"
    out = ["`timescale 1ns/10ps", "`celldefine"]
    out.extend(primitives.values())
    for stem, text in sorted(modules.items()):
        text = OUTPUT_BUFFER.sub(lambda m: f"{m.group(1)}buf {delay} ({m.group(2)}, {m.group(3)});", text)
        for suffix in SUFFIXES:
            out.append(re.sub(rf"\b{re.escape(stem)}R\b", stem + suffix, text, count=1))
    out.append("`endcelldefine")
    pathlib.Path(args.out).write_text("\n\n".join(out) + "\n")
    print(f"{len(modules)} cells x {len(SUFFIXES)} Vt, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
