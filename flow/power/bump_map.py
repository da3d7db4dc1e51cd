#!/usr/bin/env python3

import argparse
import re
import sys

# BUMP MAP
# Each rail's pads stand on a square grid of one pitch. The VSS grid is the
# VDD grid moved by half a pitch in x and y, and the two together are centred
# on the die, so both rails have the same number of pads.
PAD_PITCH = 50.0
PAD_SIZE = 16.0
RAILS = ("VDD", "VSS")

# A pad lands on every M9 strap of its rail that lies whole under it, and
# feeds the strap along the pad's length in squares of one strap width.
FEED_LAYER = "M9"

BEGIN_MARK = "# BEGIN BUMP FEEDS"
END_MARK = "# END BUMP FEEDS"


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"bump_map: no UNITS or DIEAREA in {path}")
    dbu = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / dbu
    height = (int(die.group(4)) - int(die.group(2))) / dbu
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"bump_map: no SPECIALNETS in {path}")
    straps = {rail: [] for rail in RAILS}
    net = None
    wire = re.compile(r"(?:ROUTED|NEW) " + FEED_LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    for line in text[start:end].splitlines():
        head = re.match(r"\s*- (\S+) ", line)
        if head:
            net = head.group(1)
            continue
        found = wire.search(line)
        if found and net in straps:
            strap_width, x0, y0, x1, y1 = (int(value) for value in found.groups())
            if x0 != x1:
                sys.exit(f"bump_map: {net} has an {FEED_LAYER} wire that is not vertical: {line.strip()}")
            straps[net].append((x0 / dbu, strap_width / dbu, min(y0, y1) / dbu, max(y0, y1) / dbu))
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"bump_map: {rail} has no {FEED_LAYER} straps in {path}")
    return width, height, straps


def pad_centres(width, height):
    columns = int((width - PAD_SIZE - PAD_PITCH / 2) // PAD_PITCH) + 1
    rows = int((height - PAD_SIZE - PAD_PITCH / 2) // PAD_PITCH) + 1
    x_first = (width - (columns - 1) * PAD_PITCH - PAD_PITCH / 2) / 2
    y_first = (height - (rows - 1) * PAD_PITCH - PAD_PITCH / 2) / 2
    centres = {}
    for index, rail in enumerate(RAILS):
        shift = index * PAD_PITCH / 2
        centres[rail] = [(x_first + shift + column * PAD_PITCH, y_first + shift + row * PAD_PITCH)
                         for column in range(columns) for row in range(rows)]
    return columns, rows, centres


def feeds(centres, straps):
    points = []
    for x_pad, y_pad in centres:
        under = [strap for strap in straps
                 if abs(strap[0] - x_pad) + strap[1] / 2 <= PAD_SIZE / 2 and strap[2] <= y_pad - PAD_SIZE / 2
                 and strap[3] >= y_pad + PAD_SIZE / 2]
        if not under:
            sys.exit(f"bump_map: no strap lies under the pad at ({x_pad:.3f}, {y_pad:.3f})")
        for x_strap, strap_width, _, _ in under:
            count = int(PAD_SIZE / strap_width + 1e-9)
            y_low = y_pad - count * strap_width / 2
            for step in range(count):
                points.append((x_strap, y_low + (step + 0.5) * strap_width))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed or floorplanned DEF of the top")
    parser.add_argument("--toml", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
    args = parser.parse_args()

    width, height, straps = read_def(args.def_path)
    columns, rows, centres = pad_centres(width, height)
    lines = [BEGIN_MARK,
             f"# Written by flow/power/bump_map.py from the grid's {FEED_LAYER} straps: {columns} x {rows} pads",
             f"# of {PAD_SIZE:g} um a rail on a {PAD_PITCH:g} um pitch."]
    for rail in RAILS:
        points = feeds(centres[rail], straps[rail])
        entries = ", ".join(f'["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{rail} = [{entries}]")
        print(f"BUMPS {rail} pads {len(centres[rail])} feeds {len(points)} first pad "
              f"({centres[rail][0][0]:.3f}, {centres[rail][0][1]:.3f})")
    lines.append(END_MARK)
    block = "\n".join(lines)

    text = open(args.toml).read()
    pattern = re.compile(re.escape(BEGIN_MARK) + r".*?" + re.escape(END_MARK), re.S)
    if not pattern.search(text):
        sys.exit(f"bump_map: no '{BEGIN_MARK}' block in {args.toml}")
    updated = pattern.sub(lambda match: block, text)
    if args.check:
        if updated != text:
            sys.exit(f"bump_map: the feeds in {args.toml} are not those of {args.def_path}")
        print("BUMPS match")
        return
    open(args.toml, "w").write(updated)


if __name__ == "__main__":
    main()
