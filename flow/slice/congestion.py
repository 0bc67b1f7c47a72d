#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion.py
# Global-route overflow of the slice by band
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re


def read_plan(path):
    plan = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if match:
            plan[match.group(1)] = match.group(2).strip()
    return plan


def band_of(x, y, plan):
    hub = float(plan["hub_width"])
    row_end = float(plan["row_end"])
    south = float(plan["south_band"])
    north = float(plan["die_height"]) - float(plan["north_band"])
    tile_w = float(plan["tile_width"])
    if x < hub:
        return "hub"
    if x > row_end:
        return "east column"
    if y < south:
        return "south band"
    if y > north:
        return "north band"
    for _, x0, _ in re.findall(r"\{(\w+) ([\d.]+) ([\d.]+)\}", plan["tile_sites"]):
        if float(x0) <= x <= float(x0) + tile_w:
            return "over tiles"
    return "channels"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    text = pathlib.Path(args.report).read_text()
    entries = re.findall(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         text, re.S)
    if not entries and "violation type" in text:
        raise SystemExit("congestion.py: report entries not understood")

    edges = collections.Counter()
    overflow = collections.Counter()
    worst = collections.defaultdict(float)
    for direction, capacity, usage, excess, x0, y0, x1, y1 in entries:
        band = band_of((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, plan)
        key = (band, direction.lower())
        edges[key] += 1
        overflow[key] += int(excess)
        worst[key] = max(worst[key], int(usage) / max(int(capacity), 1))

    lines = [f"{'band':<14} {'direction':<11} {'gcells':>7} {'tracks_over':>12} {'worst_use':>10}"]
    for key in sorted(edges):
        lines.append(f"{key[0]:<14} {key[1]:<11} {edges[key]:7d} {overflow[key]:12d} "
                     f"{100 * worst[key]:9.0f}%")
    lines.append(f"{'total':<26} {sum(edges.values()):7d} {sum(overflow.values()):12d}")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
