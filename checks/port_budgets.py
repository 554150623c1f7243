#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL port_budgets: cannot run: {message}")
    sys.exit(2)


def read_budgets(path, unit):
    budgets = {}
    scale = {"ns": 1000.0, "ps": 1.0}.get(unit)
    if scale is None:
        fail(f"{path}: unknown time unit '{unit}'")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        if not re.match(r"^set_(input|output)_delay\s", line):
            continue
        side = re.search(r"\s-(max|min)\b", line)
        value = re.search(r"\s(-?\d+(?:\.\d+)?)(?=\s)", line)
        port = re.search(r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]\s*$", line)
        if not (side and value and port):
            fail(f"{path}: unparsed line '{line}'")
        budgets.setdefault(port.group(1) or port.group(2), {})[side.group(1)] = float(value.group(1)) * scale
    if not budgets:
        fail(f"{path}: no port budget")
    return budgets


def read_table(path):
    rows, budgets = [], None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        if line.startswith("# budgets "):
            _, _, path, unit = line.split()
            budgets = read_budgets(path, unit)
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}: unparsed line '{line}'")
        mode, corner, level, instance, port, direction, setup, hold = fields
        value = lambda text: None if text == "none" else float(text)
        rows.append((mode, corner, instance, port, direction, value(setup), value(hold)))
    if not rows:
        fail(f"{path}: no pin")
    return rows, budgets


def port_class(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="derive partition port budgets from flat and partition slack")
    parser.add_argument("tables", nargs="+", help="pairs of flat and partition pin tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.tables) % 2:
        fail("the pin tables must come in pairs")

    # needed budget of each pin: the present one moved by the slack that the partition alone over-counts
    needed = collections.defaultdict(lambda: {"max": None, "min": None, "pins": 0})
    present = {}
    for flat_path, partition_path in zip(args.tables[0::2], args.tables[1::2]):
        flat, _ = read_table(flat_path)
        alone, budgets = read_table(partition_path)
        if budgets is None:
            fail(f"{partition_path}: names no constraint file")
        own = {row[3]: row for row in alone}
        for mode, corner, instance, port, direction, setup, hold in flat:
            if port not in own:
                fail(f"{partition_path}: no port {port}")
            name = (mode, port_class(port))
            budget = budgets.get(port, {})
            present.setdefault(name, [direction, budget.get("max"), budget.get("min")])
            entry = needed[name]
            _, _, _, _, _, own_setup, own_hold = own[port]
            if setup is not None and own_setup is not None and "max" in budget:
                value = budget["max"] + own_setup - setup
                if entry["max"] is None or value > entry["max"][0]:
                    entry["max"] = (value, f"{instance}/{port} {mode} {corner}")
                entry["pins"] += 1
            if hold is not None and own_hold is not None and "min" in budget:
                value = budget["min"] + hold - own_hold
                if entry["min"] is None or value < entry["min"][0]:
                    entry["min"] = (value, f"{instance}/{port} {mode} {corner}")
                entry["pins"] += 1

    # table by port class
    header = f"{'mode':<6} {'port':<16} {'dir':<6} {'max now':>8} {'needed':>8} {'min now':>8} {'needed':>8}  worst pins (max, min)"
    lines = [header]
    misses, unchecked = [], []
    for name in sorted(needed):
        direction, budget_max, budget_min = present[name]
        entry = needed[name]
        text = lambda value: "-" if value is None else f"{value:8.1f}"
        need_max = entry["max"][0] if entry["max"] else None
        need_min = entry["min"][0] if entry["min"] else None
        where = ", ".join(item[1] for item in (entry["max"], entry["min"]) if item)
        lines.append(f"{name[0]:<6} {name[1]:<16} {direction:<6} {text(budget_max):>8} {text(need_max):>8} {text(budget_min):>8} "
                     f"{text(need_min):>8}  {where}")
        if need_max is None and need_min is None:
            unchecked.append(" ".join(name))
            continue
        if need_max is not None and budget_max is not None and need_max > budget_max + 0.5:
            misses.append(f"{' '.join(name)} max {budget_max:.0f} < {need_max:.1f}")
        if need_min is not None and budget_min is not None and need_min < budget_min - 0.5:
            misses.append(f"{' '.join(name)} min {budget_min:.0f} > {need_min:.1f}")
    lines.append("(ps; needed is the budget at which the partition alone sees the flat top's slack)")
    report = "\n".join(lines)
    print(report)
    with open(f"{args.out}/port_budgets.rpt", "w") as handle:
        handle.write(report + "\n")
    if unchecked:
        print(f"no timed path at any corner: {', '.join(unchecked)}")
    if misses:
        print(f"FAIL port_budgets: the partition's budgets are kinder than the top: {'; '.join(misses)}")
        return 1
    print("PASS port_budgets: every partition budget covers what the top takes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
