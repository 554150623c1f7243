#!/usr/bin/env python3
"""Every n-well of a GDS, flattened through its hierarchy, must touch a tap cell."""
import argparse
import json
import os
import sys
import tempfile

try:
    import klayout.db as db
except ImportError:
    db = None

NWELL = (1, 0)
CHECK = "well_taps"


def fail(message):
    print(f"FAIL {CHECK}: cannot run: {message}")
    return 1


def untapped_wells(path, tap_prefix):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layer = layout.find_layer(*NWELL)
    if layer is None:
        raise ValueError(f"{path} has no n-well layer {NWELL[0]}/{NWELL[1]}")
    wells = db.Region(top.begin_shapes_rec(layer))
    wells.merge()
    taps = db.Region()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        cell = layout.cell(instances.inst_cell().cell_index())
        if cell.name.startswith(tap_prefix):
            taps.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
        instances.next()
    lonely = wells.not_interacting(taps)
    spots = [polygon.bbox().to_dtype(layout.dbu) for polygon in lonely.each()]
    return wells.count(), taps.count(), spots


def judge(path, tap_prefix):
    if db is None:
        return fail("the klayout Python module is missing")
    if not os.path.isfile(path):
        return fail(f"{path}: no such file")
    try:
        wells, taps, spots = untapped_wells(path, tap_prefix)
    except Exception as error:
        return fail(str(error))
    if wells == 0:
        return fail(f"{path} holds no n-well")
    if spots:
        listed = ", ".join(f"{box.left:.3f},{box.bottom:.3f}" for box in spots[:5])
        print(f"FAIL {CHECK}: {len(spots)} of {wells} n-wells touch no {tap_prefix}* cell, at {listed}")
        return 1
    print(f"PASS {CHECK}: each of {wells} n-wells touches one of {taps} {tap_prefix}* cells ({path})")
    return 0


# the self-test builds small layouts from the rectangles of a case file
def build_case(case, folder):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    well = layout.layer(*NWELL)
    for box in case["wells"]:
        top.shapes(well).insert(db.DBox(*box))
    block = layout.create_cell("BLOCK")
    block.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0, 1, 1))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, 0)))
    if case["taps"]:
        tap = layout.create_cell("TAPCELL_CASE")
        tap.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0, 0.1, 0.27))
        for x, y in case["taps"]:
            block.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(x, y)))
    path = os.path.join(folder, case["name"] + ".gds")
    layout.write(path)
    return path


def self_test(root):
    if db is None:
        return fail("the klayout Python module is missing")
    cases_file = os.path.join(root, "tests", "cases", "wells", "cases.json")
    try:
        with open(cases_file) as handle:
            cases = json.load(handle)
    except OSError as error:
        return fail(str(error))
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for case in cases:
            code = judge(build_case(case, folder), "TAPCELL")
            if code != case["expect"]:
                print(f"self-test {case['name']}: exit {code}, expected {case['expect']}")
                failed += 1
        code = judge(os.path.join(folder, "missing.gds"), "TAPCELL")
        if code != 1:
            print("self-test missing file: passed")
            failed += 1
    total = len(cases) + 1
    print(f"{'PASS' if failed == 0 else 'FAIL'} {CHECK} self-test: {total - failed} of {total} cases as expected")
    return 1 if failed else 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default="build/cluster/final.gds")
    parser.add_argument("--tap-prefix", default="TAPCELL")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args(argv)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if arguments.self_test:
        return self_test(root)
    return judge(arguments.gds, arguments.tap_prefix)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
