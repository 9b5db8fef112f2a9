#!/usr/bin/env python3
"""Stage-by-stage comparison of two build folders.

    $PYTHON_EXE scripts/compare_builds.py BUILD_A BUILD_B [--chip-only] [--from STAGE]

Each stage's output (netlist, database, DEF, GDS), in flow order, is compared by sha256. A GDS
whose bytes differ is compared again by content with KLayout's LayoutDiff, which ignores the
order of shapes and the writer's time stamps. Prints one row a file, the first stage that differs
(or 'none') and the hashes of the final databases, DEF and GDS; exits 1 if any file differs or is
missing from either folder. --from starts the table at a stage (for two builds that share their
earlier stages by copy).
"""
import argparse
import hashlib
import os
import sys

FLOW = ["1_synth.v", "2_1_floorplan.odb", "2_2_scan.odb", "2_3_pdn.odb", "3_1_gpl.odb", "3_2_stitch.odb",
        "3_3_spares.odb", "3_4_place.odb", "4_1_cts.odb", "4_2_func_slow.odb", "4_3_func_fast.odb",
        "4_4_capture_slow.odb", "4_5_capture_fast.odb", "4_6_shift_slow.odb", "4_7_shift_fast.odb",
        "4_8_mbist_slow.odb", "4_9_mbist_fast.odb", "5_1_grt.odb", "5_2_route.odb", "5_3_eco_slow.odb",
        "5_4_eco_typ.odb", "5_5_eco_fast.odb", "5_6_eco_route.odb", "5_7_eco2_slow.odb", "5_8_eco2_typ.odb",
        "5_9_eco2_fast.odb", "5_10_eco2_route.odb", "5_11_antenna.odb", "6_final.odb", "6_final.def",
        "6_final.v", "6_stream.gds", "6_final.gds"]
ECO = ["1_synth.v", "nets.tcl", "fault_nets.tcl", "rx_reset_nets.tcl", "7_1_connect.odb", "7_2_fifo_error.odb",
       "7_3_rx_reset.odb", "7_4_antenna.odb", "7_final.odb", "7_final.def", "7_final.v", "7_stream.gds",
       "7_final.gds"]
FINAL = {"flow/6_final.odb", "flow/6_final.def", "flow/6_final.gds", "eco/7_final.odb", "eco/7_final.def",
         "eco/7_final.gds"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_gds_content(path_a, path_b):
    import klayout.db as db
    layout_a, layout_b = db.Layout(), db.Layout()
    layout_a.read(path_a)
    layout_b.read(path_b)
    flags = db.LayoutDiff.SmartCellMapping
    return db.LayoutDiff().compare(layout_a, layout_b, flags)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--chip-only", action="store_true")
    parser.add_argument("--from", dest="start", default=None)
    args = parser.parse_args()

    files = [f"flow/{name}" for name in FLOW]
    if not args.chip_only:
        files += [f"eco/{name}" for name in ECO]
    if args.start:
        matches = [index for index, name in enumerate(files) if os.path.basename(name).startswith(args.start)]
        if not matches:
            sys.exit(f"no stage {args.start}")
        files = files[matches[0]:]

    failed = 0
    first = None
    finals = []
    print(f"{'file':28} {'result':18} sha256 in {args.build_a} / {args.build_b}")
    for name in files:
        path_a = os.path.join(args.build_a, name)
        path_b = os.path.join(args.build_b, name)
        missing = [path for path in (path_a, path_b) if not os.path.isfile(path)]
        if missing:
            print(f"{name:28} {'MISSING':18} {' '.join(missing)}")
            failed += 1
            first = first or name
            continue
        hash_a, hash_b = sha256(path_a), sha256(path_b)
        if hash_a == hash_b:
            result = "equal"
        elif name.endswith(".gds") and same_gds_content(path_a, path_b):
            result = "equal content"
        else:
            result = "DIFFERS"
            failed += 1
            first = first or name
        print(f"{name:28} {result:18} {hash_a[:16]} / {hash_b[:16]}")
        if name in FINAL:
            finals.append((name, hash_a, hash_b))
    print(f"first stage that differs: {first or 'none'}")
    for name, hash_a, hash_b in finals:
        print(f"sha256 {name}: {hash_a}" + ("" if hash_a == hash_b else f" / {hash_b}"))
    print(f"COMPARE {'FAIL' if failed else 'PASS'}: {len(files) - failed} of {len(files)} files equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
