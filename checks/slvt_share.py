#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys

LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam", "specify", "timescale")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def verilog_counts(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|`[^\n]*", " ", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[#(;].*?;(.*?)\bendmodule\b", text, flags=re.S):
        instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            found = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if not found:
                raise CannotRun(f"{path}: unparsed statement in {name}: {' '.join(statement.split())[:80]}")
            instances[found[1]] = instances.get(found[1], 0) + 1
        modules[name] = instances
    if not modules:
        raise CannotRun(f"{path}: no module")
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CannotRun(f"{path}: name the top among {', '.join(tops) or 'no candidate'}")
        top = tops[0]
    if top not in modules:
        raise CannotRun(f"{path}: no module {top}")

    def flatten(module, times, counts):
        for master, count in modules[module].items():
            if master in modules:
                flatten(master, times * count, counts)
            else:
                counts[master] = counts.get(master, 0) + times * count
        return counts

    return flatten(top, 1, {})


def def_counts(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    counts = {}
    for statement in section[1].split(";"):
        if not statement.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not found:
            raise CannotRun(f"{path}: unparsed component: {' '.join(statement.split())[:80]}")
        counts[found[2]] = counts.get(found[2], 0) + 1
    return counts


def main(argv):
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or a DEF.")
    parser.add_argument("design", nargs="?", help="a Verilog netlist or a DEF")
    parser.add_argument("--top", help="the netlist's top module, where it has several")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()
    if not arguments.design:
        parser.error("a netlist or DEF is needed")
    try:
        if arguments.design.endswith(".def"):
            counts = def_counts(arguments.design)
        else:
            counts = verilog_counts(arguments.design, arguments.top)
    except CannotRun as error:
        print(f"FAIL slvt_share: cannot run: {error}")
        return 1
    cells = {master: count for master, count in counts.items()
             if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)}
    left_out = sum(counts.values()) - sum(cells.values())
    total = sum(cells.values())
    if not total:
        print(f"FAIL slvt_share: no standard cell in {arguments.design}")
        return 1
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    share = 100 * slvt / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% ({slvt} of {total} standard cells end in _SL), limit {LIMIT_PCT:g}%; "
          f"{left_out} macros, blocks, tap, fill and decap cells are not counted")
    return 0 if verdict == "PASS" else 1


def self_test():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "slvt")
    expected = [
        (["within.v"], 0, "PASS slvt_share: 32.0% (8 of 25"),
        (["over.v"], 1, "FAIL slvt_share: 33.3% (3 of 9"),
        (["over.def"], 1, "FAIL slvt_share: 37.5% (3 of 8"),
        (["garbled.v"], 1, "FAIL slvt_share: cannot run: "),
        (["no_components.def"], 1, "FAIL slvt_share: cannot run: "),
        (["missing.v"], 1, "FAIL slvt_share: cannot run: "),
    ]
    failed = 0
    for names, code, phrase in expected:
        capture = io.StringIO()
        with contextlib.redirect_stdout(capture):
            result = main([os.path.join(cases, names[0])] + names[1:])
        if result != code or phrase not in capture.getvalue():
            failed += 1
            print(f"self-test FAIL on {names[0]}: exit {result}, expected {phrase!r}, got {capture.getvalue()!r}")
    print(f"self-test {'FAIL' if failed else 'PASS'}: {len(expected) - failed} of {len(expected)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
