#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# the scan outputs are held low by scan_en outside shift, so in the functional mode they must have no timed path
CLASSES = ("descriptor=desc_* release=rel_* ahb=ahb_* scan=scan_in*,scan_fab_in held=scan_out*,scan_fab_out "
           "reset=core_rst_n,fab_rst_n skip=core_clk,fab_clk,scan_en,scan_mode")
INSTANCE = "u_cluster"
UNTIMED = 1e29


class CannotRun(Exception):
    pass


def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(error)
    number = 0
    pending, first = "", 0
    for line in text.split("\n"):
        number += 1
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield first, (pending + line).strip()
        pending = ""


# wrapper: the top's ports around one instance of the view, so that the top's constraints name the same ports
def wrapper(arguments):
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        raise CannotRun(error)
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise CannotRun(f"{arguments.netlist}: no module {arguments.top} with port declarations")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", header.group(2), re.M)
    declared = [re.sub(r"^(input|output|inout)\s*(\[[^]]*\])?\s*", "", line).rstrip(";").strip()
                for line in declarations]
    if not ports or sorted(ports) != sorted(declared):
        raise CannotRun(f"{arguments.netlist}: the ports of {arguments.top} and their declarations differ")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    with open(arguments.out, "w") as handle:
        handle.write(f"module {arguments.top}_view ({', '.join(ports)});\n")
        for line in declarations:
            handle.write(f"  {line.strip()}\n")
        handle.write(f"  {arguments.top} {INSTANCE} (\n    {connections});\nendmodule\n")
    print(f"port_gap: {arguments.out}, {len(ports)} ports around {INSTANCE}")


# the resolved constraints with each reference register's arrival folded into the port delays, since a timing
# view has no register to refer to. A view can't carry a bound that ignores clock latency, because its arcs into a
# register count from its clock pin and a folded output delay counts that latency in. Such bounds become false paths
# in both sessions, and the outputs behind one that starts at a port and names no end are compared by arrival.
def translate(sdc, arrivals):
    measured = bool(arrivals)
    kept = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_case_analysis",
            "set_driving_cell", "set_load", "set_input_transition"}
    exceptions = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
    reference = re.compile(r"\s-reference_pin \[get_pins \{([^}]*)\}\]")
    written, flat_bounds, view_bounds, bounded = [], [], [], []
    folded = moved = 0
    for number, statement in statements(sdc):
        if not statement or statement.startswith("#"):
            continue
        words = statement.split()
        head = words[0]
        where = f"{sdc}:{number}"
        if head == "current_design":
            continue
        objects = set(re.findall(r"\[get_(\w+)", statement))
        if head in kept and objects <= {"ports", "clocks"}:
            written.append(statement)
            continue
        if head in ("set_input_delay", "set_output_delay"):
            found = reference.search(statement)
            if found:
                pin = found.group(1)
                if pin not in arrivals and measured:
                    raise CannotRun(f"{where}: no arrival measured at reference pin {pin}")
                bound = "-max" if "-max" in words else "-min" if "-min" in words else None
                if bound is None:
                    raise CannotRun(f"{where}: a delay to a reference pin without -max or -min")
                # the timer takes the latest arrival at the reference for a maximum delay, the earliest for a minimum
                arrival = arrivals.get(pin, (0.0, 0.0))[0 if bound == "-max" else 1] / 1000.0
                statement = reference.sub("", statement)
                value = float(statement.split()[1])
                value += arrival if head == "set_input_delay" else -arrival
                statement = " ".join([head, f"{value:.6f}"] + statement.split()[2:])
                folded += 1
            if set(re.findall(r"\[get_(\w+)", statement)) <= {"ports", "clocks"}:
                written.append(statement)
                continue
        if head in exceptions:
            original = statement
            # an exception from ports to registers inside ends, in the view, at the check on those ports' own pins
            ends = re.search(r"\s-to (\[list .*\]|\[get_pins \{[^}]*\}\])(?=\s|$)", statement)
            starts = re.search(r"\s-from \[get_ports \{([^}]*)\}\]", statement)
            if ends and starts and set(re.findall(r"\[get_(\w+)", ends.group(1))) == {"pins"}:
                pins = " ".join(f"{INSTANCE}/{port}" for port in starts.group(1).split())
                statement = statement.replace(ends.group(0), f" -to [get_pins {{{pins}}}]")
                moved += 1
            pins = [pin for group in re.findall(r"\[get_pins \{([^}]*)\}\]", statement) for pin in group.split()]
            if set(re.findall(r"\[get_(\w+)", statement)) <= {"ports", "clocks", "pins"} and \
                    all(pin.startswith(INSTANCE + "/") for pin in pins):
                written.append(statement)
                if head in ("set_max_delay", "set_min_delay") and "-ignore_clock_latency" in words:
                    check = "-setup" if head == "set_max_delay" else "-hold"
                    for source, bounds in ((original, flat_bounds), (statement, view_bounds)):
                        clauses = " ".join(word for word in source.split()[1:] if word != "-ignore_clock_latency")
                        clauses = re.sub(r"\s+-?[\d.]+$", "", clauses)
                        bounds.append(f"set_false_path {check} {clauses}")
                    if starts and "-to" not in words:
                        bounded.extend(starts.group(1).split())
                continue
        raise CannotRun(f"{where}: unparsed line: {statement[:160]}")
    if not folded:
        raise CannotRun(f"{sdc}: no port delay counts from a reference pin")
    return written, flat_bounds, view_bounds, bounded, folded, moved


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def bounds(arguments):
    _, flat_bounds, view_bounds, bounded, _, _ = translate(arguments.sdc, {})
    write_lines(arguments.flat, flat_bounds)
    write_lines(arguments.view, view_bounds)
    write_lines(arguments.bounded, bounded)
    print(f"port_gap: {len(flat_bounds)} bounds that ignore clock latency left out, {len(bounded)} ports compared "
          f"through them")


def budgets(arguments):
    arrivals = {}
    try:
        for line in open(arguments.arrivals):
            fields = line.split("\t")
            if len(fields) != 3:
                raise CannotRun(f"{arguments.arrivals}: unparsed line: {line.strip()}")
            arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
    except (OSError, ValueError) as error:
        raise CannotRun(error)
    if not arrivals:
        raise CannotRun(f"{arguments.arrivals}: no arrival")
    written, _, _, _, folded, moved = translate(arguments.sdc, arrivals)
    write_lines(arguments.out, written)
    print(f"port_gap: {arguments.out}, {folded} port delays with the reference arrival folded in, "
          f"{moved} exceptions moved to the view's pins")


def read_slacks(path):
    slacks = {}
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CannotRun(f"{path}: unparsed line: {line.strip()}")
            slacks[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    except (OSError, ValueError) as error:
        raise CannotRun(error)
    if not slacks:
        raise CannotRun(f"{path}: no port")
    return slacks


def read_arcs(path):
    arcs = {}
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CannotRun(f"{path}: unparsed line: {line.strip()}")
            arcs[(fields[0], fields[1])] = float(fields[2])
    except (OSError, ValueError) as error:
        raise CannotRun(error)
    return arcs


def classify(port, classes):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, patterns in classes:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


# compare: per class, side and check, the worst ports by flat slack, each with its view slack
def compare(arguments):
    classes = []
    for entry in arguments.classes.split():
        name, _, patterns = entry.partition("=")
        classes.append((name, patterns.split(",")))
    rows, failures, missing, notes = [], [], [], []
    held, held_timed, held_in_view = set(), [], set()
    for corner in arguments.corners.split():
        flat = read_slacks(f"{arguments.out}/{corner}.flat.tsv")
        view = read_slacks(f"{arguments.out}/{corner}.view.tsv")
        if set(flat) != set(view):
            different = sorted(set(flat) ^ set(view))
            raise CannotRun(f"the flat top and the view have different ports at {corner}, first {different[0]}")
        groups = {}
        for port, (direction, _, _) in flat.items():
            name = classify(port, classes)
            if name is None:
                raise CannotRun(f"port {port} is in no class")
            if name == "skip":
                continue
            if name == "held":
                timed = [kind for kind, column in (("setup", 1), ("hold", 2)) if flat[port][column] < UNTIMED]
                if timed:
                    held_timed.append(f"{port} {timed[0]} at {corner}")
                else:
                    held.add(port)
                if any(view[port][column] < UNTIMED for column in (1, 2)):
                    held_in_view.add(port)
                continue
            side = {"input": "in", "output": "out"}.get(direction)
            if side is None:
                raise CannotRun(f"port {port} has direction {direction}")
            for check, column in (("setup", 1), ("hold", 2)):
                groups.setdefault((check, name, side), []).append(port)
        for (check, name, side), ports in sorted(groups.items()):
            column = 1 if check == "setup" else 2
            timed = [port for port in ports if flat[port][column] < UNTIMED]
            if not timed:
                raise CannotRun(f"class {name} {side} has no {check} path at {corner}")
            untimed = [port for port in timed if view[port][column] >= UNTIMED]
            if untimed:
                missing.append(f"{check} {name} {side}: {len(untimed)} ports at {corner}, first {untimed[0]}")
            only = [port for port in ports if flat[port][column] >= UNTIMED and view[port][column] < UNTIMED]
            if only:
                notes.append(f"{corner} {check} {name} {side}: {len(only)} ports timed only in the view, "
                             f"first {only[0]} ({view[only[0]][column]:.1f} ps)")
            worst = sorted((port for port in timed if port not in untimed), key=lambda port: flat[port][column])
            worst = worst[:arguments.count]
            if not worst:
                continue
            largest = max(abs(view[port][column] - flat[port][column]) for port in worst)
            first = worst[0]
            rows.append((corner, check, name, side, flat[first][column], view[first][column], largest, first))
            if largest > arguments.limit:
                failures.append(f"{check} {name} {side} {largest:.1f} ps at {corner}")

        # outputs behind a bound that ignores clock latency, by arrival
        flat_arcs = read_arcs(f"{arguments.out}/{corner}.flat.arcs.tsv")
        view_arcs = read_arcs(f"{arguments.out}/{corner}.view.arcs.tsv")
        groups = {}
        for start, end in flat_arcs:
            groups.setdefault(classify(start, classes) or "none", []).append((start, end))
        for name, arcs in sorted(groups.items()):
            absent = [arc for arc in arcs if arc not in view_arcs]
            if absent:
                missing.append(f"bound {name}: {len(absent)} outputs at {corner}, first {absent[0][1]}")
            longest = sorted((arc for arc in arcs if arc in view_arcs), key=lambda arc: -flat_arcs[arc])
            longest = longest[:arguments.count]
            if not longest:
                continue
            largest = max(abs(view_arcs[arc] - flat_arcs[arc]) for arc in longest)
            first = longest[0]
            rows.append((corner, "bound", name, "out", flat_arcs[first], view_arcs[first], largest,
                         f"{first[0]} to {first[1]}"))
            if largest > arguments.limit:
                failures.append(f"bound {name} out {largest:.1f} ps at {corner}")

    print(f"\n{'corner':<6} {'check':<5} {'class':<10} {'side':<4} {'flat':>9} {'view':>9} {'diff':>7} "
          f"{'max |d|':>8}  worst port")
    for corner, check, name, side, flat_slack, view_slack, largest, port in rows:
        print(f"{corner:<6} {check:<5} {name:<10} {side:<4} {flat_slack:9.1f} {view_slack:9.1f} "
              f"{view_slack - flat_slack:7.1f} {largest:8.1f}  {port}")
    print(f"(ps; slack, or arrival at the outputs on rows of a bound that ignores clock latency; diff is view minus "
          f"flat at the worst port, max |d| the largest difference over the {arguments.count} worst ports)")
    for note in notes:
        print(f"note: {note}")
    if held:
        print(f"held outputs: {len(held)} ports with no timed path in flat timing, first {sorted(held)[0]}")
    if held_in_view:
        # a timing model's clock-to-output arc does not see the constant on the gate's other input
        print(f"note: {len(held_in_view)} held outputs keep a timed path in the view, first {sorted(held_in_view)[0]}")
    print()
    if held_timed:
        print(f"FAIL port_gap: held outputs with a timed path: {', '.join(held_timed)}")
    if failures:
        print(f"FAIL port_gap: difference over {arguments.limit:g} ps: {', '.join(failures)}")
    if missing:
        print(f"FAIL port_gap: timed flat and not in the view: {', '.join(missing)}")
    if failures or missing or held_timed:
        if arguments.report_only:
            print("(report only, exit 0)")
            return 0
        return 1
    print(f"PASS port_gap: view and flat timing within {arguments.limit:g} ps on the {arguments.count} worst ports of "
          f"every class at {arguments.corners}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="compare a top's timing view with its flat timing at its own ports")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("bounds")
    command.add_argument("sdc")
    command.add_argument("--flat", required=True)
    command.add_argument("--view", required=True)
    command.add_argument("--bounded", required=True)
    command = commands.add_parser("budgets")
    command.add_argument("sdc")
    command.add_argument("--arrivals", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--out", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--classes", default=CLASSES)
    command.add_argument("--limit", type=float, default=5.0)
    command.add_argument("--count", type=int, default=10)
    command.add_argument("--report-only", action="store_true")
    arguments = parser.parse_args(argv)
    try:
        return {"wrapper": wrapper, "bounds": bounds, "budgets": budgets, "compare": compare}[arguments.command](
            arguments) or 0
    except CannotRun as error:
        print(f"FAIL port_gap: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
