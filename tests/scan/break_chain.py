#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def chain_flops(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "chain":
            chains[int(words[1])] = [name.replace("\\", "") for name in words[3:]]
    return chains


def flop_at(chains, chain, position):
    if chain not in chains or not 0 <= position < len(chains[chain]):
        sys.exit(f"no flop at position {position} of chain {chain}")
    return chains[chain][position]


def scan_input(text, flop):
    # The instance line carries the escaped name, and its SI connection closes the block.
    start = text.find(f"\\{flop} ")
    if start < 0:
        sys.exit(f"flop {flop} is not in the netlist")
    end = text.find(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"flop {flop} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a netlist with one scan connection cut or swapped.",
        epilog="A case file holds one line: 'cut CHAIN POSITION' ties the flop's scan input to 0, "
        "'swap CHAIN OTHER POSITION' lets the two flops at POSITION trade scan inputs. "
        "Positions count from 0 at the chain's scan input.",
    )
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    chains = chain_flops(args.chains)
    words = pathlib.Path(args.case).read_text().split()

    if len(words) == 3 and words[0] == "cut":
        flop = flop_at(chains, int(words[1]), int(words[2]))
        start, end, net = scan_input(text, flop)
        text = text[:start] + "1'b0" + text[end:]
        print(f"cut: {flop} SI {net} -> 1'b0")
    elif len(words) == 4 and words[0] == "swap":
        first = flop_at(chains, int(words[1]), int(words[3]))
        second = flop_at(chains, int(words[2]), int(words[3]))
        found = {flop: scan_input(text, flop) for flop in (first, second)}
        (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(found.values())
        text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
        print(f"swap: {first} SI {found[first][2]} <-> {second} SI {found[second][2]}")
    else:
        sys.exit(f"{args.case}: not a case line")

    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
