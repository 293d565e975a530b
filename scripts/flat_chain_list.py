#!/usr/bin/env python3
import argparse
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                if len(fields) != 4:
                    sys.exit(f"flat chain list: {path}:{number}: cannot parse '{line.strip()}'")
                current = int(fields[1])
                chains[current] = (fields[2], [])
            elif current is None:
                sys.exit(f"flat chain list: {path}:{number}: flop before any chain")
            else:
                chains[current][1].append(fields[0])
    if not chains:
        sys.exit(f"flat chain list: {path} has no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block_chains", help="the hardened block's chain list")
    parser.add_argument("top_chains", help="the top's own chain list")
    parser.add_argument("output")
    parser.add_argument("instances", nargs="+", help="the block's copies, copy p taking chains from p times its count")
    args = parser.parse_args()

    block = read_chains(args.block_chains)
    top = read_chains(args.top_chains)
    per_copy = len(block)
    if sorted(block) != list(range(per_copy)):
        sys.exit(f"flat chain list: the block's chains are {sorted(block)}, not 0 to {per_copy - 1}")

    # The top's chains follow the copies' chains.
    first_top = per_copy * len(args.instances)
    if sorted(top) != list(range(first_top, first_top + len(top))):
        sys.exit(f"flat chain list: the top's chains are {sorted(top)}, not from {first_top}")

    lines = []
    for copy, instance in enumerate(args.instances):
        for index in range(per_copy):
            clock, flops = block[index]
            lines.append(f"chain {copy * per_copy + index} {clock} {len(flops)}")
            lines.extend(f"  {instance}/{flop}" for flop in flops)
    for index in sorted(top):
        clock, flops = top[index]
        lines.append(f"chain {index} {clock} {len(flops)}")
        lines.extend(f"  {flop}" for flop in flops)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"flat chain list: {first_top + len(top)} chains, {len(args.instances)} copies of {per_copy} and "
          f"{len(top)} of the top")


if __name__ == "__main__":
    main()
