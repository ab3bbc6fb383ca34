#!/usr/bin/env python3
import argparse
import pathlib
import sys


def read_chains(path):
    lengths = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit():
            sys.exit(f"{path}:{number}: not a chain line")
        index, count, flops = int(words[1]), int(words[2]), words[3:]
        if count != len(flops):
            sys.exit(f"{path}:{number}: chain {index} gives {count} flops and lists {len(flops)}")
        if index in lengths:
            sys.exit(f"{path}:{number}: chain {index} appears twice")
        lengths[index] = count
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        sys.exit(f"{path}: chains are not numbered 0 to n - 1")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Lists the length of every scan chain of a level.")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--slice-chains", help="scan_chains.txt of the slice, for the top")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = read_chains(args.chains)
    if args.slice_chains:
        # Core chains run on through every slice. The last chain (reg_clk) stays at the top.
        slice_lengths = read_chains(args.slice_chains)
        if len(lengths) != len(slice_lengths) + 1:
            sys.exit(f"{len(lengths)} top chains against {len(slice_lengths)} slice chains")
        for index, count in slice_lengths.items():
            lengths[index] += args.slices * count

    with open(args.out, "w") as out:
        for index in sorted(lengths):
            out.write(f"{index} {lengths[index]}\n")


if __name__ == "__main__":
    main()
