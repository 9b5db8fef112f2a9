"""Antenna check of a GDS by a stricter copy of the kit's antenna deck, made at run time.

The kit's antenna deck gives a net full protection once any diode or driver joins it on any
layer, so it passes a gate that sees a long run of lower metal before the diode's layer is made.
The copy written here counts each layer's ratio only while no diode (over 0.16 um2 of diffusion,
drivers included) is joined to the gate through that layer and the layers below, and takes no
net as protected as a whole. The metal and gates inside the SRAMs are in the GDS, so this sees
what OpenROAD's check_antennas, which reads only the macros' views, does not.

The deck's cumulative ratio rules (Ant.b, Ant.d) mark a ratio of 200. The sign-off tool's notes
on closing (ihp-sg13g2) let a ratio up to 220 stand on this copy; each such marker is listed. Any
higher ratio fails, and so does a marker of any other rule, an item whose ratio can't be read, a
missing report or a deck that doesn't run.

usage: antenna_strict.py GDS TOPCELL OUT_DIR THREADS [TIMEOUT_S]
The report goes to OUT_DIR/antenna_strict.rpt; the exit status is 0 only when the check passes.
"""
import os
import re
import subprocess
import sys
import time

STAND_LIMIT = 220.0
RATIO_RULES = re.compile(r"^Ant\.[bd]_")

# The substitutions that make the copy strict, each of which must match exactly once
SUBSTITUTIONS = [
    # no net is protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each layer's evaluation also sees the diodes joined so far
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # and counts its layer's ratio only while none is joined
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(report, lines, message):
    lines.append(f"FAIL: {message}")
    report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-20:]))
    sys.exit(1)


def make_deck(deck_dir, out_path):
    text = open(os.path.join(deck_dir, "antenna.drc")).read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise RuntimeError(f"the kit's antenna deck has {count} places for '{pattern}', 1 expected")
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text)
    if count != 1:
        raise RuntimeError(f"the kit's antenna deck has {count} script_dir lines, 1 expected")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_markers(lyrdb):
    import klayout.db  # noqa: F401, binds the geometry types that rdb values return
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    database.load(lyrdb)
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        box = None
        values = []
        for value in item.each_value():
            if value.is_string():
                values.append(value.string())
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            else:
                values.append(str(value))
        markers.append((category, box, values))
    return markers


def ratio_of(values):
    """The largest ratio that a marker carries, or None.

    The deck's markers carry every layer's own ratio and the cumulative ratios up to their rule's
    layer as unnamed numbers. Every ratio is at most the gate's cumulative ratio up to TopMetal2,
    which is marked too once it reaches 200, so judging each marker by its largest number fails the
    check exactly when some gate's cumulative ratio is over the limit."""
    numbers = []
    for value in values:
        match = re.fullmatch(r"float: ([0-9.eE+-]+)", value.strip())
        if match is None:
            return None
        numbers.append(float(match.group(1)))
    return max(numbers) if numbers else None


def cell_at(layout, top, point):
    """Name and origin of the top cell's instance that holds a point, or the top cell."""
    for instance in top.each_inst():
        if instance.bbox().contains(point):
            origin = instance.trans.disp
            return (f"{layout.cell(instance.cell_index).name} at "
                    f"({origin.x * layout.dbu:.2f}, {origin.y * layout.dbu:.2f})")
    return top.name


def main():
    if len(sys.argv) not in (5, 6):
        print(__doc__)
        sys.exit(2)
    gds, top, out_dir, threads = sys.argv[1:5]
    # KLayout takes a relative report path from the input's folder, so every path is made absolute
    gds = os.path.abspath(gds)
    out_dir = os.path.abspath(out_dir)
    timeout = int(sys.argv[5]) if len(sys.argv) == 6 else 7200
    os.makedirs(out_dir, exist_ok=True)
    report_path = os.path.join(out_dir, "antenna_strict.rpt")
    lines = [f"Strict antenna check of {gds} (top cell {top})"]
    with open(report_path, "w") as report:
        deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
        deck = os.path.join(out_dir, "antenna_strict.drc")
        lyrdb = os.path.join(out_dir, "antenna_strict.lyrdb")
        log = os.path.join(out_dir, "antenna_strict.log")
        if not os.path.isfile(gds):
            fail(report, lines, f"no GDS {gds}")
        try:
            make_deck(deck_dir, deck)
        except (OSError, RuntimeError) as error:
            fail(report, lines, str(error))
        if os.path.exists(lyrdb):
            os.remove(lyrdb)
        start = time.time()
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                   "-rd", f"report={lyrdb}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
        lines.append("Command: " + " ".join(command))
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(report, lines, f"the deck did not finish in {timeout} s")
        lines.append(f"Deck run: exit {result.returncode} in {time.time() - start:.0f} s")
        if result.returncode != 0:
            fail(report, lines, f"klayout exited {result.returncode}, see {log}")
        if not os.path.isfile(lyrdb):
            fail(report, lines, f"the deck wrote no report {lyrdb}")
        try:
            markers = read_markers(lyrdb)
        except Exception as error:  # a report that can't be read is a failed check
            fail(report, lines, f"report {lyrdb} can't be read: {error}")

        import klayout.db as db

        layout = db.Layout()
        layout.read(gds)
        top_cell = layout.cell(top)
        failed = 0
        standing = 0
        failed_places = set()
        for category, box, values in sorted(markers, key=lambda m: (m[0], str(m[1]))):
            if box:
                center = box.center()
                where = f"({center.x:.2f}, {center.y:.2f}) in " + cell_at(
                    layout, top_cell, db.Point(round(center.x / layout.dbu), round(center.y / layout.dbu)))
            else:
                where = "(no place)"
            if RATIO_RULES.match(category):
                ratio = ratio_of(values)
                if ratio is None:
                    failed += 1
                    lines.append(f"FAIL {category} at {where}: no ratio in {values}")
                elif ratio > STAND_LIMIT:
                    failed += 1
                    failed_places.add(where)
                    lines.append(f"FAIL {category} at {where}: ratio {ratio:.1f} over {STAND_LIMIT:.0f}")
                else:
                    standing += 1
                    lines.append(f"stands {category} at {where}: ratio {ratio:.1f}, up to {STAND_LIMIT:.0f}")
            else:
                failed += 1
                lines.append(f"FAIL {category} at {where}: {values}")
        lines.append(f"Markers: {len(markers)}; over {STAND_LIMIT:.0f} or of another rule: {failed} "
                     f"(at {len(failed_places)} places); standing at {STAND_LIMIT:.0f} or less: {standing}")
        if failed:
            fail(report, lines, f"{failed} antenna markers")
        lines.append("PASS: no antenna ratio over 220 and no other antenna marker")
        report.write("\n".join(lines) + "\n")
        print("\n".join(lines[-30:]))


if __name__ == "__main__":
    main()
