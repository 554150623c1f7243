#!/usr/bin/env python3
import argparse
import json
import re
import sys

ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
DELAY = re.compile(r"^(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) (\d+(?:\.\d+)?)(.*)$")


def main(argv=None):
    parser = argparse.ArgumentParser(description="write a mode's constraints at one corner without the sign-off "
                                                 "helper, with that corner's mean register arrival of each clock "
                                                 "resolved into the port delays")
    parser.add_argument("sdc")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="SS, TT or FF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        figures = json.load(open(arguments.report))["figures"]
        lines = open(arguments.sdc).read().split("\n")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL standalone_sdc: cannot run: {error}")
        return 1

    # the budgets count from the arrival at the same corner, so both bounds of a port take that corner's arrival;
    # a file for the slow and fast corners at once would shift setup at FF and hold at SS by the difference
    def arrival_ps(clock):
        key = f"clock_arrival_{clock}_{arguments.mode}_{arguments.corner}_ns"
        if key not in figures:
            raise KeyError(f"{arguments.report} has no figure {key}")
        return 1000.0 * figures[key]

    clocks = {}
    written = [f"# written by flow/handoff/standalone_sdc.py from {arguments.sdc} and the sign-off run's clock arrivals;",
               f"# for corner {arguments.corner} only, whose arrival every port delay carries"]
    try:
        for number, line in enumerate(lines, 1):
            if line.strip() == "source /opt/signoff/sdc.tcl":
                continue
            found = ARRIVAL.match(line)
            if found:
                name, clock = found.groups()
                clocks[name] = clock
                written.append(f"# {clock}: mean register arrival {arrival_ps(clock):.1f} ps at {arguments.corner}")
                continue
            found = DELAY.match(line)
            if found:
                command, name, bound, value, rest = found.groups()
                if name not in clocks:
                    raise KeyError(f"{arguments.sdc}:{number}: ${name} is set by no at_mean_arrival line")
                shift = arrival_ps(clocks[name])
                # an input delay counts from the clock's arrival and an output delay back from it
                delay = float(value) + shift if command == "set_input_delay" else float(value) - shift
                written.append(f"{command} -clock {clocks[name]} -{bound} {delay:.1f}{rest}")
                continue
            if "at_mean_arrival" in line or "mean_clock_arrival" in line or "$outside" in line:
                raise KeyError(f"{arguments.sdc}:{number}: unresolved line: {line.strip()}")
            written.append(line)
    except KeyError as error:
        print(f"FAIL standalone_sdc: cannot run: {error.args[0]}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(written))
    print(f"standalone_sdc: {arguments.out}, {len(clocks)} clock arrivals resolved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
