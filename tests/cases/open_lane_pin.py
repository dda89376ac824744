#!/usr/bin/env python3
"""Copy a DEF with the net of one port cut off from every cell, so the port is left without a driver or load."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", required=True, help="port whose net loses its cell connections, e.g. tx0_data[5]")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    in_nets = False
    cut = 0
    head = re.compile(r"^\s*- " + re.escape(args.pin) + r" ")
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and head.match(line):
                # Keep the port's own connection and drop every ( instance pin ) pair
                kept = re.sub(r"\(\s*(?!PIN\s)\S+\s+\S+\s*\)\s*", "", line)
                cut += 1
                line = kept
            target.write(line)
    if cut != 1:
        sys.exit(f"open_lane_pin: found {cut} nets named {args.pin}, expected exactly one")
    print(f"open_lane_pin: {args.pin} cut off in {args.output}")


if __name__ == "__main__":
    main()
