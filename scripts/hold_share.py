#!/usr/bin/env python3
"""Hold buffers as a share of the standard-cell area of a database (run under openroad -python)."""

import argparse
import os
import sys
from collections import Counter

# Standard cells by master type. Fill and decap (CORE_SPACER), taps, endcaps, pads, macros,
# covers and rings are left out.
STANDARD_CELL_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "CORE_FEEDTHRU")


def fail(message):
    print(f"hold_share: FAIL: {message}")
    sys.exit(1)


def excluded_kind(master_type):
    if master_type.startswith("BLOCK"):
        return "macros"
    if master_type.startswith("PAD"):
        return "pads"
    if master_type.startswith("COVER") or master_type == "RING":
        return "covers"
    if master_type == "CORE_SPACER":
        return "fill and decap"
    if master_type == "CORE_WELLTAP" or master_type.startswith("ENDCAP"):
        return "taps and endcaps"
    return "other (" + master_type + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="final .odb")
    parser.add_argument("--prefix", action="append", dest="prefixes",
                        help="instance name prefix of a hold buffer, repeatable (default: hold)")
    parser.add_argument("--limit", type=float, default=8.0,
                        help="share in percent at or above which the check fails (default: 8)")
    args = parser.parse_args()
    prefixes = tuple(args.prefixes or ["hold"])

    if not os.path.isfile(args.database):
        fail(f"no database at {args.database}")
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{args.database} holds no design")
    dbu = block.getDbUnitsPerMicron()

    # Area by kind of cell
    cell_area = 0.0
    cell_count = 0
    hold_area = Counter()
    hold_count = Counter()
    excluded = Counter()
    misplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        is_hold = inst.getName().startswith(prefixes)
        if master.getType() not in STANDARD_CELL_TYPES:
            excluded[excluded_kind(master.getType())] += 1
            if is_hold:
                misplaced.append(inst.getName())
            continue
        cell_area += area
        cell_count += 1
        if is_hold:
            hold_area[master.getName()] += area
            hold_count[master.getName()] += 1

    if cell_count == 0:
        fail(f"{args.database} has no standard cells")
    if misplaced:
        fail(f"{len(misplaced)} instances named as hold buffers are not standard cells, such as {misplaced[0]}")
    # Hold repair always leaves some buffers in this design, so none at all means that the
    # prefixes do not match the names of the flow that built the database.
    if not hold_count:
        fail(f"no instance name starts with {' or '.join(prefixes)}")

    total_area = sum(hold_area.values())
    share = 100 * total_area / cell_area
    print(f"database: {args.database}")
    print(f"standard cells: {cell_count} cells, {cell_area:.0f} um2")
    print("left out: " + ", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items())))
    print(f"hold buffers ({', '.join(prefix + '*' for prefix in prefixes)}): {sum(hold_count.values())} cells, "
          f"{total_area:.0f} um2, {share:.2f}% of the standard-cell area")
    print(f"{'master':<28} {'cells':>7} {'area_um2':>10}")
    for name, count in hold_count.most_common():
        print(f"{name:<28} {count:>7} {hold_area[name]:>10.0f}")

    if share >= args.limit:
        print(f"hold_share: FAIL: {share:.2f}% is not under {args.limit:g}%")
        sys.exit(1)
    print(f"hold_share: PASS: {share:.2f}% is under {args.limit:g}%")


if __name__ == "__main__":
    main()
