#!/usr/bin/env python3
import argparse
import contextlib
import io
import json
import os
import re
import sys
import tomllib

TOTAL_LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"([-+\d.eE]+) % \(at most [-+\d.eE]+\), ([-+\d.eE]+) mV at \S+")


class CannotRun(Exception):
    pass


def level_limit(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{path}: no [limits] ir_drop_pct")
    return float(value)


def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: not JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        not_run = " (listed as not run)" if "ir" in report.get("not_run", []) else ""
        raise CannotRun(f"{path}: no ir check{not_run}")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        if item.get("status") not in ("pass", "fail"):
            raise CannotRun(f"{path}: {item['name']} is {item.get('status')}: {item.get('text', '')}")
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise CannotRun(f"{path}: unparsed {item['name']}: {item.get('text', '')!r}")
        drops[rail] = (float(found[1]), float(found[2]))
    if not drops:
        raise CannotRun(f"{path}: the ir check has no drop/RAIL item")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise CannotRun(f"{path}: no figure ir_drop_pct")
    worst = max(pct for pct, _ in drops.values())
    if abs(figure - worst) > 1e-3 * max(1.0, abs(figure)):
        raise CannotRun(f"{path}: figure ir_drop_pct {figure:g} is not the worst rail's {worst:g}")
    return drops


def main(argv):
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, added per rail.")
    parser.add_argument("--partition-report", default="build/signoff/mre_partition/report.json")
    parser.add_argument("--top-report", default="build/signoff/mre_cluster/report.json")
    parser.add_argument("--partition-limits", default="signoff/mre_partition.limits.toml")
    parser.add_argument("--top-limits", default="signoff/mre_cluster.limits.toml")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()
    try:
        partition_limit = level_limit(arguments.partition_limits)
        top_limit = level_limit(arguments.top_limits)
        partition = rail_drops(arguments.partition_report)
        top = rail_drops(arguments.top_report)
    except CannotRun as error:
        print(f"FAIL ir_split: cannot run: {error}")
        return 1

    faults = []
    for rail in sorted(partition.keys() ^ top.keys()):
        faults.append(f"{rail} is analysed in the {'partition' if rail in partition else 'top'} alone")
    print(f"{'rail':6} {'partition %':>12} {'top %':>8} {'sum %':>8} {'sum mV':>8}")
    for rail in sorted(partition.keys() & top.keys()):
        (inner, inner_mv), (outer, outer_mv) = partition[rail], top[rail]
        total = inner + outer
        print(f"{rail:6} {inner:12.3f} {outer:8.3f} {total:8.3f} {inner_mv + outer_mv:8.2f}")
        if inner > partition_limit:
            faults.append(f"{rail} drops {inner:.3f}% in the partition, limit {partition_limit:g}%")
        if outer > top_limit:
            faults.append(f"{rail} drops {outer:.3f}% in the top, limit {top_limit:g}%")
        if total > TOTAL_LIMIT_PCT:
            faults.append(f"{rail} drops {total:.3f}% through both levels, limit {TOTAL_LIMIT_PCT:g}%")
    limits = f"limits {partition_limit:g}% partition, {top_limit:g}% top, {TOTAL_LIMIT_PCT:g}% in all"
    if faults:
        print(f"FAIL ir_split: {'; '.join(faults)}; {limits}")
        return 1
    worst = max(partition[rail][0] + top[rail][0] for rail in partition)
    print(f"PASS ir_split: worst rail {worst:.3f}% through both levels; {limits}")
    return 0


def self_test():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "hierarchy", "ir")
    limits = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff")

    def run(partition, top, top_limits=None):
        return ["--partition-report", os.path.join(cases, partition), "--top-report", os.path.join(cases, top),
                "--partition-limits", os.path.join(limits, "mre_partition.limits.toml"),
                "--top-limits", top_limits or os.path.join(limits, "mre_cluster.limits.toml")]

    expected = [
        (run("partition.json", "top.json"), 0, "PASS ir_split: worst rail 1.950% through both levels"),
        (run("partition.json", "top_over.json"), 1, "FAIL ir_split: VSS drops 2.400% in the top, limit 2%"),
        (run("partition.json", "top_over.json", os.path.join(cases, "loose_top.limits.toml")), 1,
         "FAIL ir_split: VSS drops 3.260% through both levels, limit 3%"),
        (run("partition.json", "top_no_vss.json"), 1, "FAIL ir_split: VSS is analysed in the partition alone"),
        (run("partition.json", "top_not_run.json"), 1, "FAIL ir_split: cannot run: ", "no ir check (listed as not run)"),
        (run("partition_error.json", "top.json"), 1, "FAIL ir_split: cannot run: ", "drop/VDD is error"),
        (run("partition_unparsed.json", "top.json"), 1, "FAIL ir_split: cannot run: ", "unparsed drop/VSS"),
        (run("partition_no_figure.json", "top.json"), 1, "FAIL ir_split: cannot run: ", "no figure ir_drop_pct"),
        (run("garbled.json", "top.json"), 1, "FAIL ir_split: cannot run: ", "not JSON"),
        (run("partition.json", "missing.json"), 1, "FAIL ir_split: cannot run: ", "No such file"),
    ]
    failed = 0
    for argv, code, *phrases in expected:
        capture = io.StringIO()
        with contextlib.redirect_stdout(capture):
            result = main(argv)
        if result != code or not all(phrase in capture.getvalue() for phrase in phrases):
            failed += 1
            print(f"self-test FAIL on {os.path.basename(argv[1])} and {os.path.basename(argv[3])}: exit {result}, "
                  f"expected {phrases}, got\n{capture.getvalue()}")
    print(f"self-test {'FAIL' if failed else 'PASS'}: {len(expected) - failed} of {len(expected)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
