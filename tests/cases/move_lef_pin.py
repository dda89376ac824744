#!/usr/bin/env python3
"""Copy an abstract with the shapes of one pin moved to another edge of the block."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--side", required=True, choices=["north", "south", "east", "west"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"move_lef_pin: {args.lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    block = re.compile(r"(^\s*PIN\s+" + re.escape(args.pin) + r"\s*\n)(.*?)(^\s*END\s+" + re.escape(args.pin) + r"\s*$)",
                       re.M | re.S)
    found = block.search(text)
    if not found:
        sys.exit(f"move_lef_pin: no pin {args.pin} in {args.lef}")

    def move(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2, 3, 4, 5))
        dx, dy = x2 - x1, y2 - y1
        if args.side == "west":
            x1, x2 = 0.0, dx
        elif args.side == "east":
            x1, x2 = width - dx, width
        elif args.side == "south":
            y1, y2 = 0.0, dy
        else:
            y1, y2 = height - dy, height
        return f"{rect.group(1)}{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

    body, moved = re.subn(r"(RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, found.group(2))
    if moved == 0:
        sys.exit(f"move_lef_pin: {args.pin} has no RECT to move")
    with open(args.output, "w") as target:
        target.write(text[:found.start(2)] + body + text[found.end(2):])
    print(f"move_lef_pin: {moved} shapes of {args.pin} moved to the {args.side} edge in {args.output}")


if __name__ == "__main__":
    main()
