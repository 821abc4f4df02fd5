# ===========================================================================
# views_table.py
# Before-and-after table of views-check reports
# ===========================================================================

"""Reads the reports of make views-check (views_check.rpt) and prints, for
each level and port group, the largest difference of view minus flat over
every mode, corner and check, one column per report, as an RST table.

    python3 checks/views_table.py LABEL=REPORT [LABEL=REPORT ...]
"""

import re
import sys

ROW = re.compile(r"^(cluster|lane)\s+(func|shift)\s+(SS|TT|FF)\s+(setup|hold)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*(\S*)\s*(\S*)")


def read(path):
    """Largest and smallest difference per (level, group), with where the largest lies."""
    worst = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if not match:
                continue
            level, mode, corner, check, group, _, flat, view, high, low = match.groups()
            rows += 1
            if flat == "none" or view == "none":
                continue
            high_value = float(high)
            low_value = float(low)
            key = (level, group)
            entry = worst.setdefault(key, [high_value, f"{check} {corner}", low_value])
            if high_value > entry[0]:
                entry[0], entry[1] = high_value, f"{check} {corner}"
            entry[2] = min(entry[2], low_value)
    if not rows:
        sys.exit(f"views_table: no report rows in {path}")
    return worst


def main():
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"views_table: {argument} is not LABEL=REPORT")
        columns.append((label, read(path)))
    if not columns:
        sys.exit(__doc__)
    keys = sorted(set().union(*[set(worst) for _, worst in columns]), key=lambda key: (key[0] != "cluster", key[1]))
    cells = [["Level", "Port group"] + [label for label, _ in columns]]
    for key in keys:
        row = [key[0], f"``{key[1]}``"]
        for _, worst in columns:
            if key in worst:
                high, where, low = worst[key]
                row.append(f"{high:+.1f} ({where}) / {low:+.1f}")
            else:
                row.append("not timed")
        cells.append(row)
    widths = [max(len(row[index]) for row in cells) for index in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
