#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
TIMING_TCL = ROOT / "flow/handoff/standalone_timing.tcl"
ANNOTATION_TCL = ROOT / "flow/scripts/parasitic_annotation.tcl"
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
RESULT = re.compile(r"^(worst setup ps|worst hold ps|unannotated loaded drivers): (\S+)$", re.M)
GATE_CONDITION = re.compile(r"(timing_type : combinational_fall;\n)\s*when : \"\(ENA\) \+ \(!ENA \* SE\)\";\n")


class CannotRun(Exception):
    pass


def expand(path):
    variables = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"), **os.environ}
    return re.sub(r"\$(\w+)", lambda found: variables.get(found[1], found[0]), path)


def read_configuration(path, seen=None):
    seen = seen or set()
    if path in seen:
        raise CannotRun(f"{path} includes itself")
    seen.add(path)
    try:
        with open(ROOT / path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"{path}: {error}")
    corners = list(table.get("corner", []))
    macros = list(table.get("macro", []))
    includes = table.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        more_corners, more_macros = read_configuration(included, seen)
        corners += more_corners
        macros += more_macros
    return corners, macros


def libraries(corner, macros, platform, handoff):
    found = []
    for pattern in corner.get("lib", []):
        matched = sorted(glob.glob(str(ROOT / expand(pattern))))
        if not matched:
            raise CannotRun(f"corner {corner['name']}: {pattern} matches no Liberty file")
        found += matched
    for macro in macros:
        # a block's own timing views are the ones that the hand-off ships, one for each corner's role
        if isinstance(macro.get("lib"), dict):
            role = ROLES.get(corner["name"])
            found.append(str(handoff / f"{macro['name']}_{role}.lib"))
        else:
            found.append(str(platform / "lib/NLDM" / f"{macro['name']}.lib"))
    for path in found:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    return found


# The kit's clock gates make their CLK to GCLK fall arc conditional on the enables. With scan_en at 1 on SE, the
# timer then keeps only the falling edge at GCLK, so in shift mode every flop behind a clock gate goes unclocked and
# its checks drop out, 14.9 ps optimistic on the partition's setup at SS. Sign-off's timer reads the gates without
# that condition, so the check times copies of the libraries that leave it out.
def gate_views(libs, folder):
    views = []
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if "clock_gating_integrated_cell" not in text:
            views.append(path)
            continue
        changed, count = GATE_CONDITION.subn(r"\1", text)
        if not count:
            raise CannotRun(f"{path}: its clock gates have no conditional fall arc")
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / os.path.basename(path).removesuffix(".gz")
        copy.write_text(changed)
        views.append(str(copy))
    return views


def signoff_figure(report, mode, corner, kind):
    key = f"{kind}_slack_{mode}_{corner}_ns"
    try:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"{report}: {error}")
    if not isinstance(figures.get(key), (int, float)):
        raise CannotRun(f"{report} has no figure {key}")
    return 1000.0 * figures[key]


def time_file(top, netlist, spef, sdc, libs, log, threads):
    for path in (netlist, spef, sdc):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    environment = dict(os.environ, TIMING_TOP=top, TIMING_NETLIST=str(netlist), TIMING_SPEF=str(spef),
                       TIMING_SDC=str(sdc), TIMING_LIBS=" ".join(libs), TIMING_ANNOTATION=str(ANNOTATION_TCL))
    command = ["sta", "-threads", str(threads), "-no_splash", "-no_init", "-exit", str(TIMING_TCL)]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
    except FileNotFoundError:
        raise CannotRun("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"time-out after 1800 s (log {log})")
    text = open(log).read()

    # a constraint of the file that matches nothing or can't be read is as bad as a wrong figure
    after_sdc = text.split(f"reading {sdc}", 1)[-1] if f"reading {sdc}" in text else ""
    problems = [line for line in after_sdc.splitlines() if re.match(r"^(Warning|Error)", line)]
    if status != 0 or problems or f"reading {sdc}" not in text:
        detail = problems[0] if problems else f"exit {status}"
        raise CannotRun(f"{detail} (log {log})")
    results = dict(RESULT.findall(text))
    if len(results) != 3:
        raise CannotRun(f"no worst slack in {log}")
    if results["unannotated loaded drivers"] != "0":
        raise CannotRun(f"{results['unannotated loaded drivers']} loaded drivers have no parasitics (log {log})")
    try:
        return float(results["worst setup ps"]), float(results["worst hold ps"])
    except ValueError:
        raise CannotRun(f"unparsed slack in {log}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="time each standalone SDC of the hand-off on the hand-off's own "
                                                 "netlist and parasitics, and hold its worst slack to sign-off's")
    parser.add_argument("--handoff", default="build/handoff", help="netlists, SPEF and timing views")
    parser.add_argument("--constraints", help="folder of the standalone SDC files (default: --handoff)")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off runs, LEVEL_eco/report.json")
    parser.add_argument("--config", default="signoff", help="folder of LEVEL_eco.toml, for corners and libraries")
    parser.add_argument("--platform", default="build/kit", help="kit of the macros' timing views")
    parser.add_argument("--levels", nargs="+", default=["mre_partition", "mre_cluster"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", help="default: every corner of the sign-off configuration")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit-gates", action="store_true",
                        help="read the clock gates with the kit's own conditional arcs, as an integrator's timer would")
    parser.add_argument("--out", default="build/handoff_timing")
    arguments = parser.parse_args(argv)

    handoff = ROOT / arguments.handoff
    constraints = ROOT / (arguments.constraints or arguments.handoff)
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for level in arguments.levels:
        try:
            corners, macros = read_configuration(f"{arguments.config}/{level}_eco.toml")
        except CannotRun as error:
            rows.append((level, "", "", "", None, None, None, None, f"cannot run: {error}"))
            continue
        by_name = {corner["name"]: corner for corner in corners}
        for mode in arguments.modes:
            for name in arguments.corners or list(by_name):
                sdc = constraints / f"{level}.{mode}.{name}.sdc"
                figures = [None] * 4
                try:
                    if name not in by_name:
                        raise CannotRun(f"sign-off times no corner {name} of {level}")
                    report = ROOT / arguments.signoff / f"{level}_eco/report.json"
                    figures[1] = signoff_figure(report, mode, name, "setup")
                    figures[3] = signoff_figure(report, mode, name, "hold")
                    libs = libraries(by_name[name], macros, ROOT / arguments.platform, handoff)
                    if not arguments.kit_gates:
                        libs = gate_views(libs, out / "liberty" / name)
                    figures[0], figures[2] = time_file(level, handoff / f"{level}.v", handoff / f"{level}_{name}.spef",
                                                       sdc, libs, out / f"{level}.{mode}.{name}.log", arguments.threads)
                    difference = max(abs(figures[0] - figures[1]), abs(figures[2] - figures[3]))
                    verdict = "PASS" if difference <= arguments.tolerance else "FAIL"
                except CannotRun as error:
                    difference = None
                    verdict = f"cannot run: {error}"
                rows.append((level, mode, name, sdc.name, *figures, difference, verdict))
                print(f"standalone_timing: {level} {mode} {name}: {verdict}", flush=True)

    def number(value, sign=True):
        return "" if value is None else (f"{value:+.3f}" if sign else f"{value:.3f}")

    header = ("level", "mode", "corner", "file", "setup standalone", "setup sign-off", "hold standalone",
              "hold sign-off", "difference", "verdict")
    table = [header] + [(level, mode, corner, name, *(number(value) for value in row[:4]), number(row[4], False),
                         row[5]) for level, mode, corner, name, *row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header) - 1)]
    print(f"standalone constraints against sign-off, worst slack in ps, limit {arguments.tolerance} ps")
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])
    with open(out / "table.tsv", "w") as handle:
        handle.write("".join("\t".join(line) + "\n" for line in table))

    failed = [row for row in rows if row[-1] != "PASS"]
    if failed or not rows:
        print(f"FAIL standalone_timing: {len(failed)} of {len(rows)} files beyond {arguments.tolerance} ps or not timed")
        return 1
    print(f"PASS standalone_timing: {len(rows)} files within {arguments.tolerance} ps of sign-off")
    return 0


def self_test():
    cases = "tests/cases/handoff/timing"
    common = ["--handoff", cases, "--config", cases, "--platform", cases, "--levels", "block", "--modes", "func",
              "--out", "build/handoff_timing_self_test"]
    expected = (("good", 0, "PASS standalone_timing: 1 files", []),
                ("uncertainty", 1, "FAIL standalone_timing", ["--constraints", f"{cases}/uncertainty"]),
                ("unmatched", 1, "cannot run: Warning", ["--constraints", f"{cases}/unmatched"]),
                ("changed_figure", 1, "FAIL standalone_timing", ["--signoff", f"{cases}/changed_figure"]),
                ("missing_figure", 1, "has no figure hold_slack_func_SS_ns", ["--signoff", f"{cases}/missing_figure"]),
                ("missing_netlist", 1, "block.v is missing", ["--handoff", f"{cases}/uncertainty",
                                                             "--constraints", cases]))
    failed = 0
    for name, status, phrase, extra in expected:
        arguments = common + ["--signoff", f"{cases}/signoff"] + extra
        result = subprocess.run([sys.executable, __file__, *arguments], cwd=ROOT, capture_output=True, text=True)
        good = result.returncode == status and phrase in result.stdout
        print(f"self-test {'pass' if good else 'FAIL'}: {name}")
        if not good:
            print("  " + result.stdout.replace("\n", "\n  "))
        failed += not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(self_test() if sys.argv[1:] == ["--self-test"] else main())
