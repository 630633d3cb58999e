import argparse
import sys
from pathlib import Path

# Macro pins (no Liberty limit) are read in the macro's own measure, 20% to 80% of the swing, the
# cells' and the ports' in 10% to 90%.
MACRO_MEASURE = 0.75


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="worst data-pin transitions, as flow/slew_pins.tcl writes them")
    parser.add_argument("--limit", type=float, default=320.0, help="ps, in the cells' measure")
    args = parser.parse_args()

    lines = Path(args.table).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        sys.exit(f"FAIL {args.table}: no header line")
    header = lines[0][2:].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    if not rows or any(len(row) != len(header) for row in rows):
        sys.exit(f"FAIL {args.table}: no pins, or a row that does not match the header")

    # A macro pin is over at 0.75 of the limit in its own measure, so the table must reach that low.
    lowest = min(float(row["pin_slew_ps"]) for row in rows)
    if lowest > MACRO_MEASURE * args.limit:
        sys.exit(f"FAIL table: every listed pin is over {MACRO_MEASURE * args.limit:.0f} ps, so more may be over; "
                 "list more pins")
    over = 0
    for row in rows:
        slew = float(row["pin_slew_ps"])
        macro = row["limit_ps"] == "none" and "/" in row["pin"]
        measured = slew / MACRO_MEASURE if macro else slew
        if measured > args.limit:
            over += 1
            note = f" ({slew:.1f} ps in the macro's measure)" if macro else ""
            print(f"FAIL transition {row['pin']} {measured:.1f} ps{note}, driven by {row['driver_cell']}")
    worst = max(float(row["pin_slew_ps"]) / (MACRO_MEASURE if row["limit_ps"] == "none" and "/" in row["pin"] else 1)
                for row in rows)
    if over:
        sys.exit(f"FAIL transitions: {over} data pins over {args.limit:.0f} ps at the corner of {args.table}")
    print(f"pass transitions: worst data pin {worst:.1f} ps, limit {args.limit:.0f} ps ({len(rows)} worst pins read)")


if __name__ == "__main__":
    main()
