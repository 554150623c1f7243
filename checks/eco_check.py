#!/usr/bin/env python3
import argparse
import contextlib
import io
import math
import os
import re
import sys

CHECK = "eco_check"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# ASAP7 has no end-cap cell of its own: the flow places TAPCELL_ASAP7_75t_* at row ends too
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DRIVE = re.compile(r"^(.+?)x(p?\d+(p\d+)?)[A-Za-z]*$")
STATUSES = ("PLACED", "FIXED", "COVER")
PIN_GEOMETRY = ("PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")
LISTED = 10


class CannotRun(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}


def statements(lines, path, section):
    tokens = []
    for number, line in lines:
        if line.lstrip().startswith("#"):
            continue
        if ";" in line:
            line = line.replace(";", " ; ")
        for token in line.split():
            if token == ";":
                if not tokens:
                    raise CannotRun(f"{path}:{number}: empty statement in {section}")
                yield number, tokens
                tokens = []
            elif not tokens and token == "END":
                return
            else:
                tokens.append(token)
    raise CannotRun(f"{path}: {section} section has no END")


def read_point(tokens, at, path, number):
    if at + 3 >= len(tokens) or tokens[at] != "(" or tokens[at + 3] != ")":
        raise CannotRun(f"{path}:{number}: expected a point ( x y ), got {' '.join(tokens[at:at + 4])}")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2])
    except ValueError:
        raise CannotRun(f"{path}:{number}: coordinates are not integers: {' '.join(tokens[at:at + 4])}")


def component(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CannotRun(f"{path}:{number}: unparsed component: {' '.join(tokens)[:80]}")
    name, master = tokens[1], tokens[2]
    status, place, orient = "UNPLACED", None, None
    at = 3
    while at < len(tokens):
        if tokens[at] == "+" and at + 1 < len(tokens):
            keyword = tokens[at + 1]
            if keyword in STATUSES:
                if at + 6 >= len(tokens):
                    raise CannotRun(f"{path}:{number}: {name} has {keyword} without a point and orientation")
                status = keyword
                place = read_point(tokens, at + 2, path, number)
                orient = tokens[at + 6]
                at += 7
                continue
            if keyword == "UNPLACED":
                status = keyword
        at += 1
    return name, (master, status, place, orient)


def pin(tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CannotRun(f"{path}:{number}: unparsed pin: {' '.join(tokens)[:80]}")
    clauses = []
    for token in tokens[2:]:
        if token == "+":
            clauses.append([])
        elif clauses:
            clauses[-1].append(token)
        else:
            raise CannotRun(f"{path}:{number}: unparsed pin: {' '.join(tokens)[:80]}")
    geometry = tuple(tuple(clause) for clause in clauses if clause and clause[0] in PIN_GEOMETRY)
    if not any(clause[0] in ("LAYER", "POLYGON", "VIA") for clause in geometry):
        raise CannotRun(f"{path}:{number}: pin {tokens[1]} has no shape")
    return tokens[1], geometry


def section_body(lines, path, section, header, parse, into):
    if len(header) != 3 or header[2] != ";" or not header[1].isdigit():
        raise CannotRun(f"{path}: unparsed {section} header: {' '.join(header)}")
    for number, tokens in statements(lines, path, section):
        name, value = parse(tokens, path, number)
        if name in into:
            raise CannotRun(f"{path}:{number}: {section} lists {name} twice")
        into[name] = value
    if len(into) != int(header[1]):
        raise CannotRun(f"{path}: {section} header gives {header[1]}, the section holds {len(into)}")


def read_def(path):
    layout = Layout(path)
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    seen = set()
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            head = line.replace(";", " ; ").split()
            if not head:
                continue
            keyword = head[0]
            if keyword == "DESIGN" and len(head) >= 2:
                layout.design = head[1]
            elif keyword == "UNITS":
                if head[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(head) < 4 or not head[3].isdigit():
                    raise CannotRun(f"{path}:{number}: unparsed UNITS line")
                layout.units = int(head[3])
            elif keyword == "DIEAREA":
                text = line
                while ";" not in text:
                    number, more = next(lines, (number, None))
                    if more is None:
                        raise CannotRun(f"{path}: DIEAREA has no ';'")
                    text += more
                words = text.split(";")[0].split()[1:]
                if len(words) % 4 or len(words) < 8:
                    raise CannotRun(f"{path}:{number}: unparsed DIEAREA")
                layout.die = tuple(read_point(words, at, path, number) for at in range(0, len(words), 4))
            elif keyword == "COMPONENTS":
                section_body(lines, path, keyword, head, component, layout.components)
                seen.add(keyword)
            elif keyword == "PINS":
                section_body(lines, path, keyword, head, pin, layout.pins)
                seen.add(keyword)

            # stop here so that the nets and their routing, most of a routed DEF, are never read
            if len(seen) == 2:
                break

    for needed, value in (("UNITS DISTANCE", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise CannotRun(f"{path}: no {needed}")
    for section in ("COMPONENTS", "PINS"):
        if section not in seen:
            raise CannotRun(f"{path}: no {section} section")
    return layout


def read_names(path, columns):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    rows = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != columns:
            raise CannotRun(f"{path}:{number}: expected {columns} column{'s' if columns > 1 else ''}, "
                            f"got {line.strip()!r}")
        rows.append(fields)
    if not rows:
        raise CannotRun(f"{path}: lists no master")
    return rows


def kind(master):
    if not STANDARD_CELL.search(master):
        return "block"
    if PHYSICAL_ONLY.match(master):
        return "physical"
    return "cell"


def stem(master):
    found = DRIVE.match(STANDARD_CELL.sub("", master))
    return found[1] if found else None


def rescale(layout, factor):
    if factor == 1:
        return
    for name, (master, status, place, orient) in layout.components.items():
        if place:
            layout.components[name] = (master, status, (place[0] * factor, place[1] * factor), orient)
    layout.die = tuple((x * factor, y * factor) for x, y in layout.die)
    for name, geometry in layout.pins.items():
        scaled = []
        for clause in geometry:
            words = list(clause)
            for at, word in enumerate(words):
                if re.fullmatch(r"-?\d+", word) and (at == 0 or words[at - 1] != "MASK"):
                    words[at] = str(int(word) * factor)
            scaled.append(tuple(words))
        layout.pins[name] = tuple(scaled)
    layout.units *= factor


def microns(place, units):
    if place is None:
        return "unplaced"
    return f"({place[0] / units:g}, {place[1] / units:g})"


def where(value, units):
    master, _, place, orient = value
    return f"{master} {microns(place, units)}" + (f" {orient}" if orient else "")


def shape(geometry, units):
    text = " ".join(" ".join(clause) for clause in geometry)
    return re.sub(r"\( (-?\d+) (-?\d+) \)", lambda point: microns((int(point[1]), int(point[2])), units), text)


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))


def print_some(title, names, describe):
    if not names:
        return
    print(f"{title} ({len(names)}):")
    for name in sorted(names)[:LISTED]:
        print(f"  {name} {describe(name)}")
    if len(names) > LISTED:
        print(f"  and {len(names) - LISTED} more")


def banned_check(start, final, banned):
    counts = {}
    for column, layout in enumerate((start, final)):
        for master, _, _, _ in layout.components.values():
            if master in banned:
                counts.setdefault(master, [0, 0])[column] += 1
    left = sum(final_count for _, final_count in counts.values())
    print(f"banned masters listed: {len(banned)}")
    if counts:
        print_table(("banned master", "start", "final"),
                    [(master, *counts[master]) for master in sorted(counts)])
    else:
        print("  none placed in the start or the final")
    return left


def change_check(start, final, banned, swaps, limit):
    units = start.units
    before = {name: value for name, value in start.components.items() if kind(value[0]) == "cell"}
    after = {name: value for name, value in final.components.items() if kind(value[0]) == "cell"}
    physical = sum(1 for value in start.components.values() if kind(value[0]) == "physical")
    blocks = sum(1 for value in start.components.values() if kind(value[0]) == "block")
    if not before:
        raise CannotRun(f"{start.path}: no standard-cell instance")

    def allowed(old, new):
        if old not in banned or new in banned:
            return False
        if swaps is not None:
            return new in swaps.get(old, ())
        return stem(old) is not None and stem(old) == stem(new)

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized, moved, swapped = [], [], []
    for name in set(before) & set(after):
        old_master, _, old_place, old_orient = before[name]
        new_master, _, new_place, new_orient = after[name]
        shifted = old_place is None or (old_place, old_orient) != (new_place, new_orient)
        if old_master != new_master and not allowed(old_master, new_master):
            resized.append(name)
        elif shifted:
            moved.append(name)
        elif old_master != new_master:
            swapped.append(name)

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = changed / len(before)
    rule = "the swap list" if swaps is not None else "the same function stem"
    print(f"standard-cell instances in the start: {len(before)} "
          f"({blocks} macros and blocks, {physical} tap, fill and decap cells not counted)")
    print(f"swapped one for one by {rule}, in place: {len(swapped)}")
    print(f"changed: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, "
          f"total {changed} ({100 * share:.2f}%), limit {100 * limit:g}%")
    print_some("added", added, lambda name: f"{after[name][0]} at {microns(after[name][2], units)}")
    print_some("removed", removed, lambda name: f"{before[name][0]} at {microns(before[name][2], units)}")
    print_some("resized", resized, lambda name: f"{before[name][0]} -> {after[name][0]}")
    print_some("moved", moved, lambda name: f"{where(before[name], units)} -> {where(after[name], units)}")
    return changed, share


def position_check(start, final):
    units = start.units
    differences = []
    if start.die != final.die:
        differences.append("DIEAREA " + " ".join(microns(point, units) for point in start.die) + " -> "
                           + " ".join(microns(point, units) for point in final.die))

    blocks = {name: value for name, value in start.components.items() if kind(value[0]) == "block"}
    for name, (master, status, place, orient) in sorted(blocks.items()):
        now = final.components.get(name)
        if now is None:
            differences.append(f"macro {name} ({master}) is missing")
        elif now != (master, status, place, orient):
            differences.append(f"macro {name} {status} {where((master, status, place, orient), units)} -> "
                               f"{now[1]} {where(now, units)}")
    for name, (master, _, place, _) in sorted(final.components.items()):
        if kind(master) == "block" and name not in blocks:
            differences.append(f"macro {name} {master} at {microns(place, units)} is not in the start")

    for name, geometry in sorted(start.pins.items()):
        now = final.pins.get(name)
        if now is None:
            differences.append(f"pin {name} is missing")
        elif now != geometry:
            differences.append(f"pin {name}: {shape(geometry, units)} -> {shape(now, units)}")
    for name in sorted(set(final.pins) - set(start.pins)):
        differences.append(f"pin {name} is not in the start")

    print(f"positions: DIEAREA, {len(blocks)} macros and blocks and {len(start.pins)} pins compared, "
          f"{len(differences)} differ")
    for line in differences[:5 * LISTED]:
        print(f"  {line}")
    if len(differences) > 5 * LISTED:
        print(f"  and {len(differences) - 5 * LISTED} more")
    return len(differences)


def run(arguments):
    banned = {row[0] for row in read_names(arguments.banned, 1)}
    swaps = None
    if arguments.swaps:
        swaps = {}
        for old, new in read_names(arguments.swaps, 2):
            swaps.setdefault(old, set()).add(new)
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    level = arguments.level or final.design or "design"

    common = start.units * final.units // math.gcd(start.units, final.units)
    units_note = (f"UNITS DISTANCE MICRONS {start.units} in both" if start.units == final.units else
                  f"UNITS DISTANCE MICRONS {start.units} and {final.units}, compared at {common}")
    rescale(start, common // start.units)
    rescale(final, common // final.units)
    print(f"{CHECK} {level}: start {start.path} ({len(start.components)} components, {len(start.pins)} pins), "
          f"final {final.path} ({len(final.components)} components, {len(final.pins)} pins), {units_note}")

    left = banned_check(start, final, banned)
    changed, share = change_check(start, final, banned, swaps, arguments.limit)
    differences = position_check(start, final)

    faults = []
    if left:
        faults.append(f"{left} banned cell{'s' if left > 1 else ''} left")
    if share > arguments.limit:
        faults.append(f"{100 * share:.2f}% changed, above {100 * arguments.limit:g}%")
    if differences:
        faults.append(f"{differences} position{'s differ' if differences > 1 else ' differs'}")
    if faults:
        print(f"FAIL {CHECK} {level}: " + ", ".join(faults))
        return 1
    print(f"PASS {CHECK} {level}: no banned cell, {changed} changed ({100 * share:.2f}%), positions unchanged")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(
        description="Checks a kit-update ECO at one level: no banned cell left, few standard cells changed "
                    "beyond one-for-one swaps, and no macro, block, pin or die edge moved.",
        epilog="Standard cells are the masters ending in _ASAP7_75t_R, _L, _SL or _SRAM. Those starting with "
               "TAPCELL, FILLER or DECAP are physical-only and not counted, and every other master is a macro "
               "or hardened block. Without --swaps, a swap is a banned start master replaced in place by a "
               "master that is not banned and has the same function stem, the name before the drive "
               "strength (XOR2xp5_ASAP7_75t_SL may become XOR2x1_ASAP7_75t_SL or XOR2xp5_ASAP7_75t_L).")
    parser.add_argument("--start", help="the DEF before the ECO")
    parser.add_argument("--final", help="the DEF after the ECO")
    parser.add_argument("--banned", help="banned masters, one a line")
    parser.add_argument("--swaps", help="banned master and its replacement, two columns a line")
    parser.add_argument("--limit", type=float, default=0.10, help="largest share of changed standard cells")
    parser.add_argument("--level", help="the name to report, by default the final DEF's design")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()
    if not (arguments.start and arguments.final and arguments.banned):
        parser.error("--start, --final and --banned are needed")
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 1


def self_test():
    cases = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "eco"))
    names = sorted(name for name in os.listdir(cases) if name.endswith(".def") and name != "start.def")
    failed = 0
    for name in names:
        expected, arguments = None, []
        with open(os.path.join(cases, name)) as handle:
            for line in handle:
                if line.startswith("# expect "):
                    expected = line[len("# expect "):].strip()
                elif line.startswith("# arguments "):
                    arguments = line.split()[2:]
        arguments = [os.path.join(cases, word) if os.path.exists(os.path.join(cases, word)) else word
                     for word in arguments]
        if "--banned" not in arguments:
            arguments += ["--banned", os.path.join(cases, "banned_cells.txt")]
        capture = io.StringIO()
        with contextlib.redirect_stdout(capture):
            result = main(["--start", os.path.join(cases, "start.def"), "--final", os.path.join(cases, name)]
                          + arguments)
        last = capture.getvalue().strip().splitlines()[-1:] or [""]
        if expected is None or not last[0].startswith(expected) or result != (0 if expected.startswith("PASS") else 1):
            failed += 1
            print(f"self-test FAIL on {name}: exit {result}, expected {expected!r}, got {last[0]!r}")
    if not names:
        failed += 1
        print(f"self-test FAIL: no case in {cases}")
    print(f"self-test {'FAIL' if failed else 'PASS'}: {len(names) - failed} of {len(names)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
