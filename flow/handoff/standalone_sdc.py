#!/usr/bin/env python3
import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys

ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
VALUE = r"(-?\d+(?:\.\d+)?|\$\{?\w+\}?)"
DELAY = re.compile(r"^(\s*)(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) " + VALUE + r"(.*)$")
BUDGET_PROC = re.compile(r"^proc port_budget \{ports max min(?:ima)?\} \{\s*$")
BUDGET_CLOCK = re.compile(r"^\s*set_(?:input|output)_delay \{\*\}\$(\w+) -(?:max|min) \$(?:max|min) \$port\s*$")
BUDGET_BODY = re.compile(r"^\s*(upvar \w+ \w+(?: \w+ \w+)*|foreach port \[get_ports \$ports\] \{|"
                         r"if \{\[get_property \$port direction\] eq \"input\"\} \{|\} else \{|\}|#.*|"
                         r"if \{\[llength \$minima\] == 1\} \{|set min \$minima|set min \[dict get \$minima \$corner\]|)\s*$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]")
# a minimum is one value, or one for each corner ({SS -60 TT -50 FF -45})
MINIMA = r"(\{(?:\s*[A-Z]{2}\s+-?\d+(?:\.\d+)?)+\s*\})"
BUDGET = re.compile(r"^(\s*)port_budget (\{[^}]*\}|\S+) " + VALUE + " (?:" + VALUE + "|" + MINIMA + r")\s*$")
SIGNOFF_VARIABLE = re.compile(r"\bSIGNOFF_\w+")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace("\\*", ".*").replace("\\?", ".") + "$")


def read_directions(path):
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        return {row["pin"]: row["direction"] for row in rows}


def self_test():
    root = pathlib.Path(__file__).resolve().parent.parent.parent
    cases = root / "tests/cases/handoff"
    scratch = root / "build/handoff_self_test"
    os.chdir(root)
    scratch.mkdir(parents=True, exist_ok=True)
    failed = 0
    cases_folder = cases.relative_to(root)
    for name, sdc, effective, corner, expected in (("block", "block", "effective", "SS", "block.func.SS"),
                                                   ("corner", "corner", "effective", "FF", "corner.func.FF"),
                                                   ("bad_pin", "bad_pin", "effective", "SS", None),
                                                   ("bad_proc", "bad_proc", "effective", "SS", None),
                                                   ("bad_variable", "bad_variable", "effective", "SS", None),
                                                   ("bad_reference", "block", "bad_reference.effective", "SS", None)):
        out = scratch / f"{name}.func.{corner}.sdc"
        status = main([str(cases_folder / f"{sdc}.func.sdc"), "--mode", "func", "--corner", corner,
                       "--effective", str(cases_folder / f"{effective}.sdc"),
                       "--pins", str(cases_folder / "block.pins.csv"), "--out", str(out)])
        if expected:
            good = status == 0 and out.read_text() == (cases / f"{expected}.expected.sdc").read_text()
        else:
            good = status != 0
        print(f"self-test {'pass' if good else 'FAIL'}: {name}")
        failed += not good

    # each corner's file, read by Tcl with the timer's commands only printing, must give that corner's minimum,
    # from a minimum set by a variable and from one given for each corner in the call
    for case, corner, minimum in (("corner", "SS", "-40"), ("corner", "TT", "-45"), ("corner", "FF", "-30"),
                                  ("corner_minima", "SS", "-60"), ("corner_minima", "TT", "-50"),
                                  ("corner_minima", "FF", "-45")):
        out = scratch / f"{case}.func.{corner}.sdc"
        status = main([str(cases_folder / f"{case}.func.sdc"), "--mode", "func", "--corner", corner,
                       "--effective", str(cases_folder / "effective.sdc"),
                       "--pins", str(cases_folder / "block.pins.csv"), "--out", str(out)])
        stubs = "".join(f"proc {command} {{args}} {{ puts [list {command} {{*}}$args] }}\n"
                        for command in ("create_clock", "set_input_delay", "set_output_delay"))
        stubs += "".join(f"proc {command} {{args}} {{ list {command} {{*}}$args }}\n" for command in ("get_ports", "get_pins"))
        try:
            printed = subprocess.run(["tclsh"], input=f"{stubs}unset -nocomplain ::env(SIGNOFF_CORNER)\nsource {out}\n",
                                     capture_output=True, text=True, timeout=60).stdout
        except (OSError, subprocess.TimeoutExpired) as error:
            printed = str(error)
        good = status == 0 and f"-min {minimum} {{get_ports -filter {{direction == input}} ready}}" in printed
        print(f"self-test {'pass' if good else 'FAIL'}: {case} {corner} reads its own minimum")
        failed += not good
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="write a mode's constraints at one corner without the sign-off "
                                                 "helper, each port delay counted from the register clock pin that "
                                                 "sign-off took as the clock's mean arrival at that corner")
    parser.add_argument("sdc")
    parser.add_argument("--effective", required=True,
                        help="the sign-off run's resolved constraints of this mode and corner (effective.sdc)")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="SS, TT or FF")
    parser.add_argument("--pins", help="pin order CSV of the level, for the direction of each port_budget port")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        lines = open(arguments.sdc).read().split("\n")
        resolved = open(arguments.effective).read()
    except OSError as error:
        print(f"FAIL standalone_sdc: cannot run: {error}")
        return 1

    # sign-off resolves at_mean_arrival into a -reference_pin on one register of each clock, chosen again at each
    # corner; its late arrival counts for input setup and output hold and its early one for the others, with the
    # derates, which a delay shifted by the mean arrival would leave out (16 ps at SS on rel_ready)
    references = {}
    for clock, pin in REFERENCE.findall(resolved):
        references.setdefault(clock, set()).add(pin)

    def reference(clock):
        pins = references.get(clock, set())
        if len(pins) != 1:
            raise KeyError(f"{arguments.effective} gives {len(pins)} reference pins for {clock}")
        return next(iter(pins))

    def origin(clock):
        return f"-clock {clock} -reference_pin [get_pins {{{reference(clock)}}}]"

    clocks = {}
    budget_clock = None
    in_budget_proc = False
    directions = None
    written = [f"# written by flow/handoff/standalone_sdc.py from {arguments.sdc} and the sign-off run's resolved",
               f"# constraints of mode {arguments.mode}; for corner {arguments.corner} only, whose reference register each port delay counts from"]

    # sign-off sets these for each mode and corner before it reads the constraints, which may choose values by
    # them, so each file sets its own
    settings = {"SIGNOFF_CORNER": arguments.corner, "SIGNOFF_MODE": arguments.mode,
                "SIGNOFF_ROLE": ROLES.get(arguments.corner)}
    referenced = sorted(set(SIGNOFF_VARIABLE.findall("\n".join(lines))))
    unknown = [name for name in referenced if settings.get(name) is None]
    if unknown:
        print(f"FAIL standalone_sdc: cannot run: {arguments.sdc} reads {', '.join(unknown)}, which is not set for "
              f"corner {arguments.corner}")
        return 1
    if referenced:
        written.append("# the values that sign-off sets for this mode and corner, which these constraints read")
    for name in referenced:
        written.append(f"set ::env({name}) {settings[name]}")
        written.append(f"set ::{name} {settings[name]}")
    try:
        for number, line in enumerate(lines, 1):
            if line.strip() == "source /opt/signoff/sdc.tcl":
                continue

            # port_budget sets both bounds of each port in a class from the direction of the port, so each call
            # is written out as plain delays on the ports of each direction
            if BUDGET_PROC.match(line):
                in_budget_proc = True
                continue
            if in_budget_proc:
                found = BUDGET_CLOCK.match(line)
                if found:
                    budget_clock = found.group(1)
                elif not BUDGET_BODY.match(line):
                    raise KeyError(f"{arguments.sdc}:{number}: port_budget does more than the writer expands: "
                                   f"{line.strip()}")
                if line.rstrip() == "}":
                    in_budget_proc = False
                continue
            found = BUDGET.match(line)
            if found:
                if budget_clock not in clocks:
                    raise KeyError(f"{arguments.sdc}:{number}: port_budget comes before its proc or its clock")
                if directions is None:
                    if not arguments.pins:
                        raise KeyError(f"{arguments.sdc}:{number}: port_budget needs --pins")
                    directions = read_directions(arguments.pins)
                indent, group, maximum, minimum, minima = found.groups()
                if minima:
                    by_corner = dict(zip(*[iter(minima.strip("{}").split())] * 2))
                    if arguments.corner not in by_corner:
                        raise KeyError(f"{arguments.sdc}:{number}: port_budget gives no minimum for {arguments.corner}")
                    minimum = by_corner[arguments.corner]
                patterns = group.strip("{}").split()
                by_direction = {}
                for pattern in patterns:
                    regex = pattern_regex(pattern)
                    matched = [pin for pin in directions if regex.match(pin)]
                    if not matched:
                        raise KeyError(f"{arguments.sdc}:{number}: {pattern} matches no pin of {arguments.pins}")
                    for pin in matched:
                        by_direction.setdefault(directions[pin], set()).add(pattern)
                for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
                    if direction not in by_direction:
                        continue
                    ports = " ".join(pattern for pattern in patterns if pattern in by_direction[direction])
                    selection = f'[get_ports -filter "direction == {direction}" {{{ports}}}]'
                    for bound, value in (("max", maximum), ("min", minimum)):
                        written.append(f"{indent}{command} {origin(clocks[budget_clock])} -{bound} {value} {selection}")
                unknown = set(by_direction) - {"input", "output"}
                if unknown:
                    raise KeyError(f"{arguments.sdc}:{number}: ports of direction {', '.join(sorted(unknown))}")
                continue

            found = ARRIVAL.match(line)
            if found:
                name, clock = found.groups()
                clocks[name] = clock
                written.append(f"# {clock}: port delays count from {reference(clock)}, as sign-off chose at {arguments.corner}")
                continue
            found = DELAY.match(line)
            if found:
                indent, command, name, bound, value, rest = found.groups()
                if name not in clocks:
                    raise KeyError(f"{arguments.sdc}:{number}: ${name} is set by no at_mean_arrival line")
                written.append(f"{indent}{command} {origin(clocks[name])} -{bound} {value}{rest}")
                continue
            # a call or a clock origin that is left as it stands would name what the file no longer defines
            code = "" if line.lstrip().startswith("#") else line
            if "at_mean_arrival" in code or "mean_clock_arrival" in code or re.search(r"\bport_budget\b", code) \
                    or any(re.search(rf"\${{?{name}\b", code) for name in clocks):
                raise KeyError(f"{arguments.sdc}:{number}: unresolved line: {line.strip()}")
            written.append(line)
    except KeyError as error:
        print(f"FAIL standalone_sdc: cannot run: {error.args[0]}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(written))
    print(f"standalone_sdc: {arguments.out}, {len(clocks)} clocks referenced to their sign-off register")
    return 0


if __name__ == "__main__":
    sys.exit(self_test() if sys.argv[1:] == ["--self-test"] else main())
