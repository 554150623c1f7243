#!/usr/bin/env python3
import argparse
import filecmp
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal, InvalidOperation
from pathlib import Path

SCALE = Decimal("1.10")
RAISED = {"M1", "M2", "M3", "M4"}
HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases" / "kit"
CHANGED = {"config.mk", "setRC.tcl", "rcx_patterns.rules", "KLayout/asap7.lyt"}


def text_of(path):
    data = path.read_bytes()
    return (gzip.decompress(data) if path.name.endswith(".gz") else data).decode()


def liberty_cells(path):
    return path, re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text_of(path), re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise SystemExit(f"{where}: '{text}' is not a number")


def check_views(kit, copy, banned, faults):
    libraries = sorted(p for p in (kit / "lib").rglob("*") if re.search(r"\.lib(\.gz)?$", p.name))
    if not libraries:
        faults.append(f"{kit}: no Liberty files")
    with ProcessPoolExecutor(min(8, os.cpu_count() or 1)) as pool:
        installed = dict(pool.map(liberty_cells, libraries))
        copied = dict(pool.map(liberty_cells, [copy / p.relative_to(kit) for p in libraries if (copy / p.relative_to(kit)).exists()]))
    known = set()
    for path in libraries:
        target = copy / path.relative_to(kit)
        if target not in copied:
            faults.append(f"{target}: missing")
            continue
        known |= set(installed[path])
        compare_cells(target, installed[path], copied[target], banned, faults)
    for name in sorted(banned - known):
        faults.append(f"banned_cells.txt: {name} is in no Liberty file of the kit")

    for path in sorted((kit / "lef").glob("*.lef")):
        target = copy / path.relative_to(kit)
        if not target.exists():
            faults.append(f"{target}: missing")
            continue
        compare_cells(target, lef_macros(path), lef_macros(target), banned, faults)


def compare_cells(target, installed, copied, banned, faults):
    for name in sorted(set(copied) & banned):
        faults.append(f"{target.name}: banned cell {name} is still there")
    for name in sorted(set(installed) - banned - set(copied)):
        faults.append(f"{target.name}: allowed cell {name} is missing")
    for name in sorted(set(copied) - set(installed)):
        faults.append(f"{target.name}: cell {name} is not the kit's")


def check_dont_use(copy, banned, faults):
    text = (copy / "config.mk").read_text().replace("\\\n", " ")
    listed = set()
    for match in re.finditer(r"^export\s+DONT_USE_CELLS\s*(\+?=)(.*)$", text, re.M):
        if match[1] == "=":
            listed = set()
        listed |= set(match[2].split())
    for name in sorted(banned - listed):
        faults.append(f"config.mk: banned cell {name} is not in DONT_USE_CELLS")


def options(line, where):
    words = line.split()
    found = {"command": words[0]}
    index = 1
    while index < len(words):
        if not words[index].startswith("-"):
            raise SystemExit(f"{where}: cannot read '{line.strip()}'")
        if index + 1 < len(words) and not words[index + 1].startswith("-"):
            found[words[index]] = words[index + 1]
            index += 2
        else:
            found[words[index]] = ""
            index += 1
    return found


def check_set_rc(kit, copy, faults):
    before = (kit / "setRC.tcl").read_text().splitlines()
    after = (copy / "setRC.tcl").read_text().splitlines()
    if len(before) != len(after):
        faults.append("setRC.tcl: the number of lines changed")
        return
    raised = 0
    for number_, (old, new) in enumerate(zip(before, after), 1):
        where = f"setRC.tcl line {number_}"
        if not old.startswith(("set_layer_rc", "set_wire_rc")):
            if old != new:
                faults.append(f"{where}: changed")
            continue
        old_options, new_options = options(old, where), options(new, where)
        name = old_options.get("-layer") or old_options.get("-via") or "wire " + " ".join(k for k in old_options if k in ("-signal", "-clock"))
        if old_options.keys() != new_options.keys():
            faults.append(f"{where}: options of {name} changed")
            continue
        is_raised = old_options["command"] == "set_wire_rc" or old_options.get("-layer") in RAISED
        for key in old_options:
            if key == "-capacitance" and is_raised:
                raised += 1
                if number(new_options[key], where) != number(old_options[key], where) * SCALE:
                    faults.append(f"{where}: {name} capacitance is {new_options[key]}, not {SCALE} times {old_options[key]}")
            elif key in ("-capacitance", "-resistance"):
                if number(new_options[key], where) != number(old_options[key], where):
                    faults.append(f"{where}: {name} {key[1:]} changed from {old_options[key]} to {new_options[key]}")
            elif new_options[key] != old_options[key]:
                faults.append(f"{where}: {name} {key} changed")
    if raised < len(RAISED):
        faults.append(f"setRC.tcl: only {raised} capacitances of M1 to M4 found")


def check_rules(kit, copy, faults):
    before = (kit / "rcx_patterns.rules").read_text().splitlines()
    after = (copy / "rcx_patterns.rules").read_text().splitlines()
    if len(before) != len(after):
        faults.append("rcx_patterns.rules: the number of lines changed")
        return
    metal = kind = None
    in_table = False
    raised = 0
    for number_, (old, new) in enumerate(zip(before, after), 1):
        where = f"rcx_patterns.rules line {number_}"
        words = old.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            metal, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            old_fields, new_fields = old.split(), new.split()
            if len(old_fields) != 4 or len(new_fields) != 4:
                faults.append(f"{where}: not four columns")
                continue
            old_values = [number(f, where) for f in old_fields]
            new_values = [number(f, where) for f in new_fields]
            scale = SCALE if metal in (1, 2, 3, 4) and kind != "RESOVER" else 1
            expected = [old_values[0], old_values[1] * scale, old_values[2] * scale, old_values[3]]
            raised += scale != 1
            for column, (value, wanted) in enumerate(zip(new_values, expected)):
                if value != wanted:
                    what = ("distance", "coupling", "fringe", "resistance")[column]
                    faults.append(f"{where}: Metal {metal} {kind} {what} is {new_fields[column]}, expected {wanted}")
            continue
        if old.strip() != new.strip():
            faults.append(f"{where}: changed")
    if raised == 0:
        faults.append("rcx_patterns.rules: no row of M1 to M4 found")


def check_rest(kit, copy, faults):
    for path in sorted(kit.rglob("*")):
        relative = path.relative_to(kit)
        target = copy / relative
        if path.is_dir() or str(relative) in CHANGED or relative.parts[0] in ("lib", "lef", "yoSys"):
            continue
        if not target.exists():
            faults.append(f"{relative}: missing from the copy")
        elif not filecmp.cmp(path, target, shallow=False):
            faults.append(f"{relative}: differs from the kit")


def check(kit, copy):
    faults = []
    listing = copy / "banned_cells.txt"
    if not listing.exists():
        return [f"{listing}: missing"]
    names = listing.read_text().split()
    if not names:
        faults.append("banned_cells.txt: empty")
    if names != sorted(set(names)):
        faults.append("banned_cells.txt: not sorted or has repeats")
    banned = set(names)
    check_views(kit, copy, banned, faults)
    check_dont_use(copy, banned, faults)
    check_set_rc(kit, copy, faults)
    check_rules(kit, copy, faults)
    check_rest(kit, copy, faults)
    return faults


# self-test on the small kit and its broken copies

def apply_case(case, copy):
    target = expect = None
    pairs = []
    for line in case.read_text().splitlines():
        key, _, value = line.partition(" ")
        value = value.replace("\\n", "\n")
        if key == "file":
            target = copy / value
        elif key == "replace":
            pairs.append([value, None])
        elif key == "with":
            pairs[-1][1] = value
        elif key == "expect":
            expect = value
        elif key and not key.startswith("#"):
            raise SystemExit(f"{case}: cannot read '{line}'")
    if target is None or not pairs or expect is None:
        raise SystemExit(f"{case}: needs file, replace, with and expect")
    text = text_of(target)
    for old, new in pairs:
        if old not in text:
            raise SystemExit(f"{case}: '{old}' is not in {target.name}")
        text = text.replace(old, new, 1)
    target.unlink()
    target.write_text(text)
    return expect


def self_test():
    kit = CASES / "kit"
    failed = False
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good"
        run = subprocess.run([sys.executable, str(HERE / "kit_update.py"), "--kit", str(kit), "--out", str(good), "--jobs", "1"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            print(run.stdout + run.stderr)
            return 1
        faults = check(kit, good)
        print(f"{'good copy':24} {'PASS' if not faults else 'FAIL'}")
        for fault in faults:
            print("  " + fault)
        failed |= bool(faults)
        for case in sorted(CASES.glob("*.case")):
            copy = Path(folder) / case.stem
            shutil.copytree(good, copy, symlinks=True)
            expect = apply_case(case, copy)
            faults = check(kit, copy)
            seen = any(expect in fault for fault in faults)
            print(f"{case.stem:24} {'fails as expected' if seen else 'NOT CAUGHT'}: {faults[0] if faults else 'no fault'}")
            failed |= not seen
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check a built copy of the updated ASAP7 platform.")
    parser.add_argument("--copy", type=Path)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    if not args.copy:
        parser.error("--copy or --self-test is needed")
    faults = check(args.kit.resolve(), args.copy)
    for fault in faults:
        print(fault)
    print(f"kit copy {args.copy}: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
