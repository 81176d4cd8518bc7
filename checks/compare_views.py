#!/usr/bin/env python3
# Port timing of two releases' views, side by side
# Reads the logs of two make views-check runs and prints an RST table of each port group's figures by corner.

import re
import sys

CORNERS = ("slow", "typical", "fast")


def read(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(PASS|FAIL) lib/(\w+)/(.+?)/(setup|hold|clock_to_output): (.*)$", line)
            if match:
                _, corner, group, check, detail = match.groups()
                slack = re.search(r"slack (-?[\d.]+) ps", detail)
                used = re.search(r"takes (-?[\d.]+) of", detail)
                if check == "clock_to_output":
                    figures[(group, "clock to output", corner)] = float(used.group(1))
                else:
                    if used:
                        figures[(group, f"{check}, used", corner)] = float(used.group(1))
                    figures[(group, f"{check} slack", corner)] = float(slack.group(1))
                continue
            match = re.match(r"views: insertion latency at (\w+): clk ([\d.]+) to ([\d.]+) ps, ctl_clk ([\d.]+) to ([\d.]+) ps", line)
            if match:
                corner = match.group(1)
                figures[("clk", "insertion, earliest", corner)] = float(match.group(2))
                figures[("clk", "insertion, latest", corner)] = float(match.group(3))
                figures[("ctl_clk", "insertion, earliest", corner)] = float(match.group(4))
                figures[("ctl_clk", "insertion, latest", corner)] = float(match.group(5))
    if not figures:
        sys.exit(f"compare-views: no figures in {path}")
    return figures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_views.py BEFORE.log AFTER.log")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    if set(before) != set(after):
        sys.exit(f"compare-views: the logs have different items: {sorted(set(before) ^ set(after))[:5]}")
    rows = []
    for group, check in dict.fromkeys((g, c) for g, c, _ in before):
        cells = []
        for corner in CORNERS:
            key = (group, check, corner)
            cells.append(f"{before[key]:.1f} / {after[key]:.1f}")
        rows.append((group, check, *cells))
    widths = [max(len(str(row[i])) for row in rows + [("Ports", "Figure", *CORNERS)]) for i in range(5)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(("Ports", "Figure", *CORNERS), widths)))
    print(rule)
    for row in rows:
        print(" ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)
    changed = sum(before[key] != after[key] for key in before)
    print(f"compare-views: {len(before)} figures, {changed} changed", file=sys.stderr)


if __name__ == "__main__":
    main()
