"""TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR), on a GDS.

The rule: TopMetal2 lines stand at least 5.0 um apart where at least one of them is wider than
5.0 um and they run side by side for more than 50.0 um. The kit's deck takes the wide lines as
TopMetal2 less the inductor layer, shrunk and grown by 2.5 um, and measures them against all
TopMetal2 with a separation check between the two layers. Run by the kit's run_drc.py with its
recommended rules on (table topmetal2, deep and flat), it gave no marker on two 15 um TopMetal2
ring sides 4 um apart over 1,865 um, and KLayout's separation check between those two layers
found no pair there either, where a space check on TopMetal2 alone did. This check takes the wide
lines as the deck does, measures the space between merged TopMetal2 polygons with the same
distance and run-length limits, and keeps each pair of edges of which at least one lies on a wide
line.

usage: tm2_wide_space.py GDS TOPCELL REPORT
The exit status is 0 only when no pair is found.
"""
import sys

import klayout.db as db

SPACE_UM = 5.0
HALF_WIDTH_UM = 2.5
RUN_UM = 50.0


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    gds, top_name, report_path = sys.argv[1:]
    lines = [f"TopMetal2 space beside wide lines (TM2.bR: {SPACE_UM} um beside a line wider than "
             f"{2 * HALF_WIDTH_UM} um over a run of more than {RUN_UM} um) on {gds}, top cell {top_name}"]
    status = 0
    try:
        layout = db.Layout()
        layout.read(gds)
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"no cell {top_name}")
        dbu = layout.dbu
        metal = db.Region(top.begin_shapes_rec(layout.layer(134, 0)))
        inductor = db.Region(top.begin_shapes_rec(layout.layer(27, 0)))
        if metal.is_empty():
            raise RuntimeError("no TopMetal2 (134/0) shapes")
        metal = (metal - inductor).merged()
        half = round(HALF_WIDTH_UM / dbu)
        wide = metal.sized(-half).sized(half)
        pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
                                  round(RUN_UM / dbu) + 1, None)
        wide_edges = wide.edges()
        found = 0
        for pair in pairs.each():
            first = db.Edges([pair.first])
            second = db.Edges([pair.second])
            if first.interacting(wide_edges).is_empty() and second.interacting(wide_edges).is_empty():
                continue
            found += 1
            box = pair.bbox()
            lines.append(f"FAIL TM2.bR at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}): "
                         f"space {pair.distance() * dbu:.3f} um over {box.width() * dbu:.2f} x "
                         f"{box.height() * dbu:.2f} um")
        lines.append(f"TopMetal2 polygons {metal.count()}, wide {wide.count()}; pairs under {SPACE_UM} um "
                     f"over more than {RUN_UM} um: {pairs.count()}, beside a wide line: {found}")
        if found:
            lines.append(f"FAIL: {found} places break TM2.bR")
            status = 1
        else:
            lines.append("PASS: no TopMetal2 space under 5.0 um beside a wide line")
    except Exception as error:  # a check that can't run fails
        lines.append(f"FAIL: {error}")
        status = 1
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-20:]))
    sys.exit(status)


if __name__ == "__main__":
    main()
