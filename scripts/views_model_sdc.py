#!/usr/bin/env python3
"""Copy a written SDC without the driving cell of its clock ports."""
import argparse
import re
import sys

PORT = re.compile(r"\[get_ports \{([^}]*)\}\]$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.sdc) as handle:
        lines = handle.read().splitlines()

    clocks = set()
    for line in lines:
        if line.startswith("create_clock "):
            found = PORT.search(line)
            if not found:
                sys.exit(f"views: FAIL clock without a port: {line}")
            clocks.add(found.group(1))
    if not clocks:
        sys.exit(f"views: FAIL no clock in {args.sdc}")

    kept, dropped = [], set()
    for line in lines:
        found = PORT.search(line)
        if line.startswith("set_driving_cell ") and found and found.group(1) in clocks:
            dropped.add(found.group(1))
            continue
        kept.append(line)
    if dropped != clocks:
        sys.exit(f"views: FAIL no driving cell found on {sorted(clocks - dropped)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"views: driving cell removed from {', '.join(sorted(dropped))}")


if __name__ == "__main__":
    main()
