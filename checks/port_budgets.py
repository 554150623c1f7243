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

    # needed budget of each pin: the present one moved by the slack that the partition alone over-counts. Each
    # corner's minimum is judged against that corner's own figure, and the maxima at SS.
    needed = collections.defaultdict(lambda: {"max": None, "min": None})
    present = {}
    corners = []
    for flat_path, partition_path in zip(args.tables[0::2], args.tables[1::2]):
        flat, _ = read_table(flat_path)
        alone, budgets = read_table(partition_path)
        if budgets is None:
            fail(f"{partition_path}: names no constraint file")
        own = {row[3]: row for row in alone}
        for mode, corner, instance, port, direction, setup, hold in flat:
            if port not in own:
                fail(f"{partition_path}: no port {port}")
            if corner not in corners:
                corners.append(corner)
            name = (mode, port_class(port))
            budget = budgets.get(port, {})
            present.setdefault(name, {"direction": direction})
            present[name].setdefault(("max", corner), budget.get("max"))
            present[name].setdefault(("min", corner), budget.get("min"))
            _, _, _, _, _, own_setup, own_hold = own[port]
            if corner == "SS" and setup is not None and own_setup is not None and "max" in budget:
                value = budget["max"] + own_setup - setup
                entry = needed[name + ("SS",)]
                if entry["max"] is None or value > entry["max"][0]:
                    entry["max"] = (value, f"{instance}/{port}")
            if hold is not None and own_hold is not None and "min" in budget:
                value = budget["min"] + hold - own_hold
                entry = needed[name + (corner,)]
                if entry["min"] is None or value < entry["min"][0]:
                    entry["min"] = (value, f"{instance}/{port}")
    if "SS" not in corners:
        fail("the maxima are judged at SS, and no SS table was given")

    # table by port class, the maximum at SS and the minimum at each corner
    text = lambda value: "-" if value is None else f"{value:.1f}"
    header = f"{'mode':<6} {'port':<16} {'dir':<6} {'max now':>8} {'needed':>8}"
    for corner in corners:
        header += f" {'min ' + corner:>8} {'needed':>8}"
    lines = [header + "  worst pin (max; min by corner)"]
    misses, unchecked = [], []
    for name in sorted(present):
        row = present[name]
        entry = needed[name + ("SS",)]
        budget_max = row[("max", "SS")]
        need_max = entry["max"][0] if entry["max"] else None
        line = f"{name[0]:<6} {name[1]:<16} {row['direction']:<6} {text(budget_max):>8} {text(need_max):>8}"
        where = [entry["max"][1] if entry["max"] else "-"]
        timed = need_max is not None
        if need_max is not None and budget_max is not None and need_max > budget_max + 0.5:
            misses.append(f"{' '.join(name)} max {budget_max:.0f} < {need_max:.1f}")
        for corner in corners:
            budget_min = row.get(("min", corner))
            entry = needed[name + (corner,)]
            need_min = entry["min"][0] if entry["min"] else None
            line += f" {text(budget_min):>8} {text(need_min):>8}"
            where.append(entry["min"][1] if entry["min"] else "-")
            timed = timed or need_min is not None
            if need_min is not None and budget_min is not None and need_min < budget_min - 0.5:
                misses.append(f"{' '.join(name)} min {budget_min:.0f} > {need_min:.1f} at {corner}")
        lines.append(f"{line}  {'; '.join(where)}")
        if not timed:
            unchecked.append(" ".join(name))
    lines.append("(ps; needed is the budget at which the partition alone sees the flat top's slack, maxima at SS)")
    report = "\n".join(lines)
    print(report)
    with open(f"{args.out}/port_budgets.rpt", "w") as handle:
        handle.write(report + "\n")
    if unchecked:
        print(f"no timed path at any corner: {', '.join(unchecked)}")
    if misses:
        print(f"FAIL port_budgets: the partition's budgets are kinder than the top: {'; '.join(misses)}")
        return 1
    print(f"PASS port_budgets: every partition budget covers what the top takes, maxima at SS, minima at {' '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
