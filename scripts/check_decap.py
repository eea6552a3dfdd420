#!/usr/bin/env python3
# Decap in every row gap

import argparse
import sys
from collections import defaultdict

from layout_def import Layout, LayoutError, fail, read_lef_masters


def main():
    parser = argparse.ArgumentParser(
        description="Check that no row gap left to filler cells or empty sites would fit the smallest decap cell.")
    parser.add_argument("def_file")
    parser.add_argument("--decap", default="sg13g2_decap_4", help="smallest decap cell")
    parser.add_argument("--decap-prefix", default="sg13g2_decap_")
    parser.add_argument("--fill-prefix", default="sg13g2_fill_")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    try:
        print(f"check_decap: reading {args.def_file}")
        layout = Layout(args.def_file, want_nets=False)
        masters = read_lef_masters(args.lef)
        if not layout.rows:
            raise LayoutError("no ROW")
        row_height = layout.row_height()
    except LayoutError as error:
        fail(f"check_decap: FAIL, cannot read: {error}")
    if args.decap not in masters:
        fail(f"check_decap: FAIL, no LEF size for {args.decap}")
    decap_width = masters[args.decap][0]

    # Sort the placed cells into the rows they cover, fillers apart
    solid = defaultdict(list)
    decaps = 0
    fillers = 0
    unknown = set()
    row_ys = sorted({round(row.y, 3) for row in layout.rows})
    for component in layout.components.values():
        if component.x is None:
            continue
        if component.master.startswith(args.fill_prefix):
            fillers += 1
            continue
        if component.master not in masters:
            unknown.add(component.master)
            continue
        width, height, _ = masters[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if component.master.startswith(args.decap_prefix):
            decaps += 1
        for y in row_ys:
            if y < component.y + height - 1e-3 and y + row_height > component.y + 1e-3:
                solid[y].append((component.x, component.x + width))
    if unknown:
        fail(f"check_decap: FAIL, no LEF size for {', '.join(sorted(unknown)[:5])}")

    # Measure every stretch of a row that holds neither logic nor decap
    gaps = 0
    open_gaps = []
    for row in layout.rows:
        start = row.x
        end = row.x + row.count * row.step
        spans = sorted(span for span in solid[round(row.y, 3)] if span[1] > start and span[0] < end)
        cursor = start
        for left, right in spans + [(end, end)]:
            if left - cursor > 1e-3:
                gaps += 1
                if left - cursor >= decap_width - 1e-3:
                    open_gaps.append((row.name, cursor, row.y, left - cursor))
            cursor = max(cursor, right)

    print(f"check_decap: {len(layout.rows)} rows, {decaps} decap cells, {fillers} filler cells, "
          f"{gaps} stretches left to filler")
    print(f"check_decap: {len(open_gaps)} stretches fit {args.decap} ({decap_width:.2f} um) and hold no decap "
          f"(limit 0)")
    for name, x, y, width in sorted(open_gaps, key=lambda gap: -gap[3])[:10]:
        print(f"check_decap: {name} at ({x:.2f}, {y:.2f}) leaves {width:.2f} um")
    if decaps == 0:
        print("check_decap: no decap cell at all")
    failed = bool(open_gaps) or decaps == 0
    print(f"check_decap: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
