#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys

CHANNEL_LIMIT_UM = 12.0
PARTITIONS = 8
ROWS = 2
ROTATED = ("E", "W", "FE", "FW")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return re.sub(r"#[^\n]*", "", handle.read())
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def macro_size(path, master):
    text = read_text(path)
    block = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text,
                      flags=re.S | re.M)
    if not block:
        raise CannotRun(f"{path}: no MACRO {master}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block[1])
    if not size:
        raise CannotRun(f"{path}: MACRO {master} has no SIZE")
    return float(size[1]), float(size[2])


def placed_instances(path, master):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS statement")
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    scale = float(units[1])
    found = {}
    for statement in section[1].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: unparsed component: {' '.join(words[:8])}")
        if words[2] != master:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)", statement)
        if not place:
            raise CannotRun(f"{path}: {words[1]} is not placed")
        found[words[1]] = (float(place[1]) / scale, float(place[2]) / scale, place[3])
    return found


def measure(instances, size):
    boxes = {}
    for name, (x, y, orientation) in instances.items():
        width, height = size[::-1] if orientation in ROTATED else size
        boxes[name] = (x, y, x + width, y + height)
    rows = []
    for name in sorted(boxes, key=lambda one: boxes[one][1]):
        box = boxes[name]
        row = next((row for row in rows if box[1] < row["top"] and box[3] > row["bottom"]), None)
        if row is None:
            rows.append({"bottom": box[1], "top": box[3], "names": [name]})
        else:
            row["names"].append(name)
            row["bottom"], row["top"] = min(row["bottom"], box[1]), max(row["top"], box[3])
    channels = []
    for row in rows:
        ordered = sorted(row["names"], key=lambda one: boxes[one][0])
        for left, right in zip(ordered, ordered[1:]):
            channels.append((left, right, boxes[right][0] - boxes[left][2]))
    return boxes, rows, channels


def main(argv):
    parser = argparse.ArgumentParser(description="Channels between the partitions of the top and the spine height.")
    parser.add_argument("def_file", nargs="?", default="build/cluster/final.def", help="placed or final DEF of the top")
    parser.add_argument("--lef", default="build/partition/mre_partition.lef", help="abstract of the partition")
    parser.add_argument("--master", default="mre_partition")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()
    try:
        size = macro_size(arguments.lef, arguments.master)
        instances = placed_instances(arguments.def_file, arguments.master)
    except CannotRun as error:
        print(f"FAIL channels: cannot run: {error}")
        return 1

    faults = []
    if len(instances) != PARTITIONS:
        faults.append(f"{len(instances)} instances of {arguments.master}, the floorplan has {PARTITIONS}")
    if not instances:
        print(f"FAIL channels: {faults[0]}")
        return 1
    boxes, rows, channels = measure(instances, size)

    print(f"{arguments.master} is {size[0]:.3f} x {size[1]:.3f} um")
    print(f"{'instance':10} {'x':>9} {'y':>9} {'orient':>6}")
    for name in sorted(boxes, key=lambda one: (boxes[one][1], boxes[one][0])):
        print(f"{name:10} {boxes[name][0]:9.3f} {boxes[name][1]:9.3f} {instances[name][2]:>6}")
    print(f"\n{'channel':22} {'width um':>9}")
    for left, right, width in channels:
        print(f"{left + ' | ' + right:22} {width:9.3f}")
        if width <= 0:
            faults.append(f"{left} and {right} overlap by {-width:.3f} um")
        elif width > CHANNEL_LIMIT_UM:
            faults.append(f"channel {left} | {right} is {width:.3f} um")
    if len(rows) != ROWS:
        faults.append(f"the partitions stand in {len(rows)} rows, the floorplan has {ROWS}")
        spine = None
    else:
        spine = rows[1]["bottom"] - rows[0]["top"]
        print(f"\nspine height {spine:.3f} um, from y {rows[0]['top']:.3f} to {rows[1]['bottom']:.3f}")
        if spine <= 0:
            faults.append(f"the rows overlap by {-spine:.3f} um")
    if not channels:
        faults.append("no two partitions stand side by side")

    widths = [width for _, _, width in channels]
    summary = f"{len(channels)} channels" + (f" of {min(widths):.3f} to {max(widths):.3f} um" if widths else "") + \
        f", limit {CHANNEL_LIMIT_UM:g} um" + (f"; spine {spine:.3f} um" if spine is not None else "")
    if faults:
        print(f"FAIL channels: {'; '.join(faults)}; {summary}")
        return 1
    print(f"PASS channels: {summary}")
    return 0


def self_test():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "hierarchy", "channels")
    lef = ["--lef", os.path.join(cases, "partition.lef")]
    expected = [
        (["good.def"] + lef, 0, "PASS channels: 6 channels of 8.000 to 8.000 um, limit 12 um; spine 32.000 um"),
        (["wide.def"] + lef, 1, "FAIL channels: channel u_part2 | u_part3 is 13.000 um"),
        (["seven.def"] + lef, 1, "FAIL channels: 7 instances of mre_partition, the floorplan has 8"),
        (["unplaced.def"] + lef, 1, "FAIL channels: cannot run: "),
        (["garbled.def"] + lef, 1, "FAIL channels: cannot run: "),
        (["good.def", "--lef", os.path.join(cases, "no_size.lef")], 1, "FAIL channels: cannot run: "),
        (["missing.def"] + lef, 1, "FAIL channels: cannot run: "),
    ]
    failed = 0
    for names, code, phrase in expected:
        capture = io.StringIO()
        with contextlib.redirect_stdout(capture):
            result = main([os.path.join(cases, names[0])] + names[1:])
        if result != code or phrase not in capture.getvalue():
            failed += 1
            print(f"self-test FAIL on {names[0]}: exit {result}, expected {phrase!r}, got\n{capture.getvalue()}")
    print(f"self-test {'FAIL' if failed else 'PASS'}: {len(expected) - failed} of {len(expected)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
