#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, and a netlist with one chain broken."""

import argparse
import re
import sys


def read_chains(report):
    """Return {chain: [flop names]} from a scan_chains.rpt, names as in the netlist."""
    chains = {}
    current = None
    with open(report) as handle:
        for line in handle:
            match = re.match(r"Chain (\d+): ", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
                continue
            fields = line.split()
            if current is not None and len(fields) == 5 and fields[0].isdigit():
                chains[current].append(fields[4].replace("\\", ""))
    return chains


# Write each chain's length as a plusarg of the testbench
def write_lengths(args):
    chains = read_chains(args.core)
    chains.update(read_chains(args.top))
    missing = [index for index in range(17) if index not in chains]
    if missing:
        sys.exit(f"scan_shift: no chain {missing} in the reports")
    with open(args.output, "w") as handle:
        for index in sorted(chains):
            handle.write(f"+length{index}={len(chains[index])}\n")
    print("scan_shift: lengths " + " ".join(str(len(chains[index])) for index in sorted(chains)))


# Copy a netlist with one chain cut at its middle flop
def break_chain(args):
    chains = read_chains(args.report)
    flops = chains[args.chain]
    name = flops[len(flops) // 2]
    with open(args.netlist) as handle:
        text = handle.read()

    # Rewire the flop's scan input to its own output, so that it holds and the chain stops there
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?))\.SCD\(([^)]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_shift: {name} not found in {args.netlist}")
    output = re.search(r"\.Q\(([^)]*)\)", text[match.start():text.index(";", match.start())])
    if not output:
        sys.exit(f"scan_shift: {name} has no Q connection")
    text = text[:match.start()] + match.group(1) + f".SCD({output.group(1)})" + text[match.end():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_shift: chain {args.chain} broken at {name}, position {len(flops) // 2 + 1} of {len(flops)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lengths = commands.add_parser("lengths", help="write the chain lengths as plusargs")
    lengths.add_argument("--core", required=True, help="scan_chains.rpt of cls_core")
    lengths.add_argument("--top", required=True, help="scan_chains.rpt of jbig2_cls")
    lengths.add_argument("--output", required=True)
    lengths.set_defaults(run=write_lengths)

    broken = commands.add_parser("break", help="copy a netlist with one scan input rewired")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--report", required=True, help="scan_chains.rpt of the same level")
    broken.add_argument("--chain", type=int, default=5)
    broken.add_argument("--output", required=True)
    broken.set_defaults(run=break_chain)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
