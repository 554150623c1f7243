#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys

import numpy

LENGTH_BINS = [(0, 10), (10, 50), (50, 200), (200, math.inf)]


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = None
    section = None
    with opener(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = plain(names.get(key, key))
                nets[net] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_scale
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif net is None and line[:1] == "*" and line[1:2].isdigit():
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
    if cap_scale is None or res_scale is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def scale_spef(source, factor, target):
    """Copy of a SPEF with every capacitance multiplied by factor."""
    section = None
    with opener(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) >= 3:
                    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
            writing.write(line)


def read_def_routes(path):
    """Routed length per metal layer (um), via count and use of every net of the NETS section."""
    routes = {}
    units = None
    inside = False
    statement = []
    with opener(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net(" ".join(statement), units)
                if net:
                    routes[net[0]] = net[1]
                statement = []
    if units is None or not routes:
        raise ValueError(f"{path}: no UNITS or no NETS")
    return routes


def parse_net(text, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        return None
    name = plain(tokens[1])
    lengths = {}
    vias = 0
    use = "SIGNAL"
    layer = None
    last = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "USE":
            use = tokens[index + 2]
            index += 3
            continue
        if token == "+":
            layer = None
            index += 1
            continue
        if token in ("RECT", "VIRTUAL"):
            closing = tokens.index(")", index)
            index = closing + 1
            last = None if token == "VIRTUAL" else last
            continue
        if token == "(" and layer is not None:
            closing = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = float(x) if x != "*" else last[0]
            y = float(y) if y != "*" else last[1]
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = closing + 1
            continue
        if layer is not None and last is not None and token not in ("MASK",) and not token.isdigit() \
                and token != ";" and token != "(":
            vias += 1
        index += 1
    return name, {"lengths": lengths, "vias": vias, "use": use}


def read_endpoints(path):
    ends = {}
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif len(fields) >= 7:
                side, role, slack, arrival, required, pin = fields[:6]
                ends[(side, role, pin)] = (float(slack), float(arrival), float(required))
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no worst slack of both sides")
    return ends, worst


def read_layer_rc(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0]
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)(.*)", line)
            if match:
                entry = values.setdefault(match.group(1), {})
                for key, value in re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(2)):
                    entry[key] = float(value)
    return values


def percentiles(values):
    if not values:
        return "no nets"
    array = numpy.array(values)
    p10, p50, p90 = numpy.percentile(array, [10, 50, 90])
    return f"{len(values):6d} nets  p10 {p10:6.3f}  median {p50:6.3f}  p90 {p90:6.3f}"


def fit_layers(routes, nets, layers, column):
    """Per-layer value per um, and per via, by least squares over nets routed on known layers."""
    rows = []
    targets = []
    for name, route in routes.items():
        if name not in nets or sum(route["lengths"].values()) < 2.0:
            continue
        rows.append([route["lengths"].get(layer, 0.0) for layer in layers] + [route["vias"], 1.0])
        targets.append(nets[name][column])
    if len(rows) < len(layers) + 2:
        return None
    matrix = numpy.array(rows)
    used = matrix[:, :len(layers)].sum(axis=0) > 50.0
    keep = list(numpy.nonzero(used)[0]) + [len(layers), len(layers) + 1]
    solution, *_ = numpy.linalg.lstsq(matrix[:, keep], numpy.array(targets), rcond=None)
    result = {}
    for position, index in enumerate(keep):
        label = layers[index] if index < len(layers) else ("via" if index == len(layers) else "net")
        result[label] = solution[position]
    return result


def compare(arguments):
    corners = arguments.corners.split()
    report = []
    say = report.append
    failures = []

    # nets
    routes = read_def_routes(arguments.def_file)
    sources = {"signoff": read_spef(arguments.signoff_spef), "estimate": read_spef(arguments.estimate_spef)}
    if arguments.flow_spef:
        sources["flow"] = read_spef(arguments.flow_spef)
    layers = sorted({layer for route in routes.values() for layer in route["lengths"]},
                    key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    reference = sources["signoff"]
    say(f"rc correlation of {arguments.name}, mode {arguments.mode}")
    say(f"nets: {len(reference)} in sign-off's extraction, {len(routes)} routed")
    for source in [name for name in sources if name != "signoff"]:
        nets = sources[source]
        for column, label in ((0, "capacitance"), (1, "resistance")):
            say(f"{source}/signoff {label} per net:")
            groups = {}
            for name, route in routes.items():
                if name not in nets or name not in reference or reference[name][column] <= 0.01:
                    continue
                ratio = nets[name][column] / reference[name][column]
                length = sum(route["lengths"].values())
                dominant = max(route["lengths"], key=route["lengths"].get) if route["lengths"] else "none"
                kind = "clock" if route["use"] == "CLOCK" else "signal"
                groups.setdefault(("all", ""), []).append(ratio)
                groups.setdefault(("use", kind), []).append(ratio)
                groups.setdefault(("layer", dominant), []).append(ratio)
                for low, high in LENGTH_BINS:
                    if low <= length < high:
                        groups.setdefault(("length", f"{low}-{high} um"), []).append(ratio)
            order = sorted(groups, key=lambda key: (["all", "use", "layer", "length"].index(key[0]),
                                                    LENGTH_BINS.index(next(b for b in LENGTH_BINS
                                                                           if key[1] == f"{b[0]}-{b[1]} um"))
                                                    if key[0] == "length" else 0, key[1]))
            for key in order:
                say(f"  {(key[0] + ' ' + key[1]).strip():18s} {percentiles(groups[key])}")

    # per-layer values implied by each extraction, on the detailed route's lengths
    layer_rc = read_layer_rc(arguments.layer_rc)
    fits = {source: (fit_layers(routes, nets, layers, 0), fit_layers(routes, nets, layers, 1))
            for source, nets in sources.items()}
    say("per-layer fit on the detailed route (fF/um, ohm/um; via and net terms per via and per net):")
    header = "  layer   " + "".join(f"{source + ' C':>12s}{source + ' R':>12s}" for source in fits) \
        + f"{'layer_rc C':>12s}{'layer_rc R':>12s}"
    say(header)
    for label in layers + ["via", "net"]:
        cells = []
        for source in fits:
            capacitance, resistance = fits[source]
            cells.append(f"{capacitance[label]:12.4f}" if capacitance and label in capacitance else f"{'-':>12s}")
            cells.append(f"{resistance[label]:12.3f}" if resistance and label in resistance else f"{'-':>12s}")
        given = layer_rc.get(label, {})
        cells.append(f"{given['capacitance']:12.4f}" if "capacitance" in given else f"{'-':>12s}")
        cells.append(f"{given['resistance'] * 1e3:12.3f}" if "resistance" in given else f"{'-':>12s}")
        say(f"  {label:8s}" + "".join(cells))

    # calibrated values: the given layer RC scaled by what sign-off implies over what the estimate implies
    if fits["estimate"][0] and fits["signoff"][0]:
        say("calibrated layer RC, the given values times signoff/estimate of the fit:")
        for label in layers:
            given = layer_rc.get(label, {})
            parts = []
            for column, key, unit in ((0, "capacitance", 1.0), (1, "resistance", 1.0)):
                estimate, signoff = fits["estimate"][column], fits["signoff"][column]
                if key in given and estimate and signoff and label in estimate and label in signoff \
                        and estimate[label] > 0:
                    parts.append(f"-{key} {given[key] * signoff[label] / estimate[label] * unit:.5E}")
            if parts:
                say(f"  set_layer_rc -layer {label} " + " ".join(parts))

    # timing
    say(f"timing (ps), {arguments.count} worst setup and hold endpoints of sign-off:")
    say(f"  {'corner':6s} {'source':9s} {'setup':>9s} {'hold':>9s} {'d setup':>8s} {'d hold':>8s}"
        f" {'mean d worst setup':>19s} {'max |d|':>8s} {'d arrival':>10s} {'d required':>10s}"
        f" {'mean d worst hold':>18s}")
    table = []
    for corner in corners:
        timings = {}
        for source in sources:
            timings[source] = read_endpoints(f"{arguments.out}/{source}_{corner}.tsv")
        so_ends, so_worst = timings["signoff"]
        worst_setup = sorted((key for key in so_ends if key[0] == "max"), key=lambda key: so_ends[key][0])
        worst_hold = sorted((key for key in so_ends if key[0] == "min"), key=lambda key: so_ends[key][0])
        for source in sources:
            ends, worst = timings[source]
            setup_keys = [key for key in worst_setup[:arguments.count] if key in ends]
            hold_keys = [key for key in worst_hold[:arguments.count] if key in ends]
            if len(setup_keys) < min(arguments.count, len(worst_setup)) // 2:
                raise ValueError(f"{source} {corner}: few of sign-off's worst endpoints are timed")
            delta = [ends[key][0] - so_ends[key][0] for key in setup_keys]
            arrival = [ends[key][1] - so_ends[key][1] for key in setup_keys]
            required = [ends[key][2] - so_ends[key][2] for key in setup_keys]
            hold = [ends[key][0] - so_ends[key][0] for key in hold_keys]
            row = {
                "corner": corner, "source": source, "setup": worst["max"], "hold": worst["min"],
                "d_setup": worst["max"] - so_worst["max"], "d_hold": worst["min"] - so_worst["min"],
                "mean": numpy.mean(delta), "max": max(abs(value) for value in delta),
                "arrival": numpy.mean(arrival), "required": numpy.mean(required), "mean_hold": numpy.mean(hold),
            }
            table.append(row)
            say(f"  {corner:6s} {source:9s} {row['setup']:9.1f} {row['hold']:9.1f} {row['d_setup']:+8.1f}"
                f" {row['d_hold']:+8.1f} {row['mean']:+19.1f} {row['max']:8.1f} {row['arrival']:+10.1f}"
                f" {row['required']:+10.1f} {row['mean_hold']:+18.1f}")
            if source == "estimate":
                for key, label in (("d_setup", "worst setup"), ("d_hold", "worst hold"),
                                   ("mean", "mean on the worst setup endpoints")):
                    if abs(row[key]) > arguments.limit:
                        failures.append(f"{corner} {label} {row[key]:+.1f} ps")

    with open(f"{arguments.out}/table.tsv", "w") as handle:
        keys = list(table[0])
        handle.write("\t".join(["level"] + keys) + "\n")
        for row in table:
            handle.write("\t".join([arguments.name] + [f"{row[key]:.2f}" if isinstance(row[key], float)
                                                       else str(row[key]) for key in keys]) + "\n")
    if failures:
        say(f"verdict FAIL: estimate against sign-off over {arguments.limit} ps: " + ", ".join(failures))
    else:
        say(f"verdict PASS: estimate within {arguments.limit} ps of sign-off")
    print("\n".join(report))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scaling = commands.add_parser("scale-spef")
    scaling.add_argument("source")
    scaling.add_argument("factor", type=float)
    scaling.add_argument("target")
    comparing = commands.add_parser("compare")
    comparing.add_argument("--name", required=True)
    comparing.add_argument("--mode", required=True)
    comparing.add_argument("--corners", required=True)
    comparing.add_argument("--out", required=True)
    comparing.add_argument("--def", dest="def_file", required=True)
    comparing.add_argument("--signoff-spef", required=True)
    comparing.add_argument("--estimate-spef", required=True)
    comparing.add_argument("--flow-spef")
    comparing.add_argument("--layer-rc", required=True)
    comparing.add_argument("--limit", type=float, required=True)
    comparing.add_argument("--count", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "scale-spef":
            scale_spef(arguments.source, arguments.factor, arguments.target)
            return 0
        return compare(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"rc correlation stopped: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
