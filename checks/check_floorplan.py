#!/usr/bin/env python3
import argparse
import contextlib
import glob
import io
import os
import re
import sys

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 2.0
KEEP_OUT_UM = 14.0
CENTRE_SHARE = 0.05
BACK_TO_BACK_UM = 2.0
PIN_EDGE_UM = 1.0
MAX_ROUTING_LAYER = "M6"
CHAINS = 4
SOUTH_PINS = ("deal_", "cfg_", "push_", "grant_", "xo_", "xi_", "note_", "retire_", "scan_", "core_clk", "rst_n")
NORTH_PINS = ("rel0_", "rel1_")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
SKIPPED_DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINPROPERTIES",
                        "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "FILLS", "STYLES"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}

# edge that a macro's pins face, by the side they have in the LEF and the placed orientation
FACING = {"N": {}, "FS": {}, "S": {"west": "east", "east": "west"}, "FN": {"west": "east", "east": "west"}}

# macro masters as the plan places them in the upper orientation
# (facing is given west to east)
PLAN = {
    "fakeram_256x64": {"count": 2, "edge": "north", "facing": ["east", "west"], "halves": ["north", "north"]},
    "fakeram7_256x32": {"count": 1, "edge": "west", "facing": ["east"], "halves": ["south"]},
    "fakeregfile_128x64": {"count": 2, "edge": "north"},
}


class CannotRun(Exception):
    pass


def words_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        words = words_of(path)
        index = 0
        block = pin = None
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if block is None and word == "PROPERTYDEFINITIONS":
                index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
                continue
            if block is None and word in ("MACRO", "SITE"):
                block = {"kind": word, "name": following, "class": "", "pins": {}}
                index += 2
                continue
            if block and word == "END" and following == block["name"]:
                (masters if block["kind"] == "MACRO" else sites)[block["name"]] = block
                block = None
                index += 2
                continue
            if block and block["kind"] == "MACRO" and pin is None and word == "PIN":
                pin = {"name": following, "use": "SIGNAL", "rects": []}
                index += 2
                continue
            if pin and word == "END" and following == pin["name"]:
                block["pins"][pin["name"]] = pin
                pin = None
                index += 2
                continue
            if block and word in ("SIZE", "CLASS", "USE", "DIRECTION", "RECT"):
                end = words.index(";", index)
                values = words[index + 1:end]
                if word == "SIZE" and pin is None:
                    block["size"] = (float(values[0]), float(values[2]))
                elif word == "CLASS" and pin is None:
                    block["class"] = values[0]
                elif word == "USE" and pin:
                    pin["use"] = values[0]
                elif word == "DIRECTION" and pin:
                    pin["direction"] = values[0]
                elif word == "RECT" and pin:
                    pin["rects"].append(tuple(float(value) for value in values[-4:]))
                index = end + 1
                continue
            index += 1
    return masters, sites


def statements(words):
    current = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END" and not current:
            yield ["END", words[index + 1] if index + 1 < len(words) else ""]
            index += 2
            continue
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
        index += 1
    if current:
        raise CannotRun(f"statement without its closing semicolon: {' '.join(current[:8])}")


def placement(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return int(float(words[at + 2])), int(float(words[at + 3])), words[at + 5]
    return None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "sections": set()}
    section = None
    for statement in statements(words_of(path)):
        head = statement[0] if statement else ""
        if head == "END":
            if statement[1] != section and statement[1] != "DESIGN":
                raise CannotRun(f"{path}: END {statement[1]} inside {section}")
            section = None
            continue
        if section in SKIPPED_DEF_SECTIONS:
            continue
        if section == "COMPONENTS":
            if head != "-" or len(statement) < 3:
                raise CannotRun(f"{path}: unparsed component: {' '.join(statement[:8])}")
            design["components"][statement[1]] = {"master": statement[2], "at": placement(statement)}
            continue
        if section == "PINS":
            if head != "-" or "NET" not in statement:
                raise CannotRun(f"{path}: unparsed pin: {' '.join(statement[:8])}")
            use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
            shape = None
            if "LAYER" in statement:
                at = statement.index("LAYER")
                shape = [int(float(word)) for word in statement[at + 2:at + 10] if word not in "()"][:4]
            design["pins"][statement[1]] = {"use": use, "at": placement(statement), "shape": shape}
            continue
        if section == "NETS":
            if head != "-":
                raise CannotRun(f"{path}: unparsed net: {' '.join(statement[:8])}")
            body = statement[2:statement.index("+")] if "+" in statement else statement[2:]
            ends = [tuple(body[at + 1:at + 3]) for at, word in enumerate(body) if word == "("]
            layers = [statement[at + 1] for at, word in enumerate(statement) if word in ("ROUTED", "FIXED", "COVER", "NEW")]
            design["nets"][statement[1]] = {"ends": ends, "layers": layers}
            continue
        if head in SKIPPED_DEF_SECTIONS or head in ("COMPONENTS", "PINS", "NETS"):
            section = head
            design["sections"].add(head)
            continue
        if head == "UNITS":
            design["units"] = float(statement[3])
        elif head == "DIEAREA":
            numbers = [int(float(word)) for word in statement[1:] if word not in "()"]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "ROW":
            design["rows"].append({"site": statement[2], "x": int(float(statement[3])), "y": int(float(statement[4])),
                                   "columns": int(statement[7]), "lines": int(statement[9])})
        elif head not in DEF_HEADER:
            raise CannotRun(f"{path}: unparsed statement: {' '.join(statement[:8])}")
    for needed in ("units", "die"):
        if needed not in design:
            raise CannotRun(f"{path}: no {needed.upper() if needed != 'die' else 'DIEAREA'} statement")
    for needed in ("COMPONENTS", "PINS"):
        if needed not in design["sections"]:
            raise CannotRun(f"{path}: no {needed} section")
    if not design["rows"]:
        raise CannotRun(f"{path}: no ROW statement")
    return design


class Floorplan:
    def __init__(self, design, masters, sites):
        self.design, self.masters = design, masters
        scale = design["units"]
        missing = sorted({one["master"] for one in design["components"].values()} - masters.keys())
        if missing:
            raise CannotRun(f"no LEF for {', '.join(missing[:5])}")
        boxes = []
        for row in design["rows"]:
            if row["site"] not in sites:
                raise CannotRun(f"no LEF for site {row['site']}")
            width, height = sites[row["site"]]["size"]
            boxes.append((row["x"] / scale, row["y"] / scale,
                          row["x"] / scale + row["columns"] * width, row["y"] / scale + row["lines"] * height))
        self.row_height = min(sites[row["site"]]["size"][1] for row in design["rows"])
        self.die = tuple(value / scale for value in design["die"])
        self.macros, self.cells = {}, {}
        for name, one in design["components"].items():
            master = masters[one["master"]]
            (self.macros if master["class"] == "BLOCK" else self.cells)[name] = one
        # rows are cut under macros, so the core is the bounding box of the rows and the macros together
        boxes += [self.box(name) for name in self.macros if self.box(name)]
        self.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))

    def area(self, name):
        width, height = self.masters[self.design["components"][name]["master"]]["size"]
        return width * height

    def box(self, name):
        one = self.design["components"][name]
        if one["at"] is None:
            return None
        width, height = self.masters[one["master"]]["size"]
        if one["at"][2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = one["at"][0] / self.design["units"], one["at"][1] / self.design["units"]
        return (x, y, x + width, y + height)

    def pin_box(self, name):
        one = self.design["pins"][name]
        x, y, orientation = one["at"]
        # a rotated pin is taken at its location point alone
        upright = one["shape"] and orientation in ("N", "S", "FN", "FS")
        low_x, low_y, high_x, high_y = one["shape"] if upright else (0, 0, 0, 0)
        if orientation in ("S", "FN"):
            low_x, high_x = -high_x, -low_x
        if orientation in ("S", "FS"):
            low_y, high_y = -high_y, -low_y
        scale = self.design["units"]
        return (x + low_x) / scale, (y + low_y) / scale, (x + high_x) / scale, (y + high_y) / scale

    def gap(self, box, edge):
        left, bottom, right, top = self.core
        return {"west": box[0] - left, "east": right - box[2], "south": box[1] - bottom, "north": top - box[3]}[edge]

    def facing(self, name):
        one = self.design["components"][name]
        pins = [rect for pin in self.masters[one["master"]]["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                for rect in pin["rects"]]
        width = self.masters[one["master"]]["size"][0]
        if not pins:
            return None
        low, high = min(rect[0] for rect in pins), max(rect[2] for rect in pins)
        side = "west" if high < width / 2 else "east" if low > width / 2 else None
        if side is None or one["at"][2] not in FACING:
            return None
        return FACING[one["at"][2]].get(side, side)


def check_utilization(plan):
    cells = sum(plan.area(name) for name, one in plan.cells.items() if not NOT_COUNTED.match(one["master"]))
    macros = sum(plan.area(name) for name in plan.macros)
    core = (plan.core[2] - plan.core[0]) * (plan.core[3] - plan.core[1])
    share = 100 * (cells + macros) / core
    text = (f"{share:.1f}%, standard cells without fill and decap ({cells:.0f} um2) and macros ({macros:.0f} um2) "
            f"over the bounding box of rows and macros ({core:.0f} um2), target {UTILIZATION_PCT:g} +/- "
            f"{UTILIZATION_TOLERANCE:g}")
    return abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, text


def check_macros(plan):
    faults = []
    centre_x, centre_y = (plan.core[0] + plan.core[2]) / 2, (plan.core[1] + plan.core[3]) / 2
    placed = {}
    for name, one in plan.macros.items():
        box = plan.box(name)
        if one["master"] not in PLAN:
            faults.append(f"{name} ({one['master']}) is no macro of the plan")
        elif box is None:
            faults.append(f"{name} is not placed")
        else:
            placed.setdefault(one["master"], []).append((box, name))
    for master, rule in PLAN.items():
        found = sorted(placed.get(master, []))
        if len(found) != rule["count"]:
            faults.append(f"{len(found)} placed {master}, the plan has {rule['count']}")
            continue
        halves = []
        for index, (box, name) in enumerate(found):
            if plan.gap(box, rule["edge"]) >= plan.row_height:
                faults.append(f"{name} is {plan.gap(box, rule['edge']):.2f} um off the {rule['edge']} edge")
            if "facing" in rule and plan.facing(name) != rule["facing"][index]:
                faults.append(f"{name} ({plan.design['components'][name]['at'][2]}) has its pins facing "
                              f"{plan.facing(name)}, the plan has {rule['facing'][index]}")
            halves.append("south" if (box[1] + box[3]) / 2 < centre_y else "north")
        if "halves" in rule and sorted(halves) != sorted(rule["halves"]):
            faults.append(f"{master} lies in the {' and '.join(halves)}, the plan has {' and '.join(rule['halves'])}")
    windows = sorted(placed.get("fakeregfile_128x64", []))
    if len(windows) == 2:
        (left, left_name), (right, right_name) = windows
        if not 0 <= right[0] - left[2] <= BACK_TO_BACK_UM:
            faults.append(f"window macros stand {right[0] - left[2]:.2f} um apart, not back to back")
        banks = placed.get("fakeram_256x64", [])
        free_west = max([plan.core[0]] + [box[2] for box, name in banks])
        free_centre = (free_west + plan.core[2]) / 2
        if abs((left[0] + right[2]) / 2 - free_centre) > CENTRE_SHARE * (plan.core[2] - plan.core[0]):
            faults.append(f"window macros are centred at x {(left[0] + right[2]) / 2:.2f} um, the free north edge "
                          f"east of the node banks at {free_centre:.2f}")
        if (plan.facing(left_name), plan.facing(right_name)) != ("west", "east"):
            faults.append(f"window macros face {plan.facing(left_name)} and {plan.facing(right_name)}, not outward")
        for box, name in windows:
            stream = "rel0_" if "ram0" in name else "rel1_" if "ram1" in name else None
            pins = [one["at"][0] / plan.design["units"] for pin, one in plan.design["pins"].items()
                    if stream and pin.startswith(stream) and one["at"]]
            toward = "west" if pins and sum(pins) / len(pins) < (box[0] + box[2]) / 2 else "east"
            if not stream or not pins:
                faults.append(f"can't tell which release stream {name} serves")
            elif plan.facing(name) != toward:
                faults.append(f"{name} faces {plan.facing(name)}, away from its {stream} pins")
    count = sum(rule["count"] for rule in PLAN.values())
    text = "; ".join(faults) if faults else f"{count} macros flush with the outline, on their edges and facing as planned"
    return not faults, text


def check_keep_outs(plan):
    faults = []
    macros = {name: plan.box(name) for name in plan.macros if plan.box(name)}
    cells = [(name, plan.box(name)) for name, one in plan.cells.items()
             if one["at"] and not NOT_COUNTED.match(one["master"])]
    left, bottom, right, top = plan.core
    for name, box in macros.items():
        others = [other for key, other in macros.items() if key != name]
        across_x = [other for other in others if other[1] < box[3] and other[3] > box[1]]
        across_y = [other for other in others if other[0] < box[2] and other[2] > box[0]]
        gaps = {
            "west": (max([left] + [other[2] for other in across_x if other[2] <= box[0]]), box[1], box[0], box[3]),
            "east": (box[2], box[1], min([right] + [other[0] for other in across_x if other[0] >= box[2]]), box[3]),
            "south": (box[0], max([bottom] + [other[3] for other in across_y if other[3] <= box[1]]), box[2], box[1]),
            "north": (box[0], box[3], box[2], min([top] + [other[1] for other in across_y if other[1] >= box[3]])),
        }
        for side, gap in gaps.items():
            width = gap[2] - gap[0] if side in ("west", "east") else gap[3] - gap[1]
            if not 0 < width < KEEP_OUT_UM:
                continue
            inside = [cell for cell, at in cells
                      if at[0] < gap[2] and at[2] > gap[0] and at[1] < gap[3] and at[3] > gap[1]]
            if inside:
                faults.append(f"{len(inside)} cells ({inside[0]} first) in the {width:.2f} um gap {side} of {name}")
    text = "; ".join(faults) if faults else f"no standard cell in a gap under {KEEP_OUT_UM:g} um beside a macro"
    return not faults, text


def check_pins(plan):
    faults = []
    left, bottom, right, top = plan.die
    for name, one in sorted(plan.design["pins"].items()):
        if one["use"] in ("POWER", "GROUND"):
            continue
        if one["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        low_x, low_y, high_x, high_y = plan.pin_box(name)
        distance, edge = min((low_x - left, "west"), (right - high_x, "east"), (low_y - bottom, "south"),
                             (top - high_y, "north"))
        wanted = "south" if name.startswith(SOUTH_PINS) else "north" if name.startswith(NORTH_PINS) else None
        if wanted is None:
            faults.append(f"{name} has no side in the plan")
        elif edge != wanted or distance > PIN_EDGE_UM:
            faults.append(f"{name} is {distance:.3f} um inside the {edge} edge, the plan has {wanted}")
    signal = sum(one["use"] not in ("POWER", "GROUND") for one in plan.design["pins"].values())
    text = f"{len(faults)} of {signal} pins off their side: {'; '.join(faults[:4])}" if faults else \
        f"{signal} pins on their planned sides"
    return not faults, text


def check_layers(plan, config):
    faults = []
    setting = read_config(config).get("MAX_ROUTING_LAYER")
    if setting != MAX_ROUTING_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {setting or 'not set'} in {config}, the plan has {MAX_ROUTING_LAYER}")
    limit = int(MAX_ROUTING_LAYER[1:])
    high = sorted({layer for net in plan.design["nets"].values() for layer in net["layers"]
                   if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > limit})
    if high:
        faults.append(f"signal wires on {', '.join(high)}")
    return not faults, "; ".join(faults) if faults else f"routing up to {MAX_ROUTING_LAYER}"


def read_config(path):
    values = {}
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    continued = False
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        was_continued, continued = continued, text.endswith("\\")
        if was_continued or not text:
            continue
        assignment = re.fullmatch(r"(?:export\s+|override\s+)*([A-Za-z_]\w*)\s*(?:\?|:|\+)?=\s*(.*?)\\?", text)
        if assignment:
            values[assignment[1]] = assignment[2].strip()
        elif not re.match(r"(-?include|ifeq|ifneq|ifdef|ifndef|else|endif|export)\b", text):
            raise CannotRun(f"{path}:{number}: unparsed line: {text}")
    return values


def check_scan_flops(plan):
    flops = [one["master"] for one in plan.cells.values() if one["master"].startswith(("DFF", "SDF"))]
    plain = [master for master in flops if not master.startswith("SDF")]
    if not flops:
        return False, "no flop found"
    if plain:
        return False, f"{len(plain)} of {len(flops)} flops are no scan flops ({plain[0]} first)"
    return True, f"all {len(flops)} flops are scan flops"


def check_chains(plan, required):
    sinks, drivers = {}, {}
    for name, net in plan.design["nets"].items():
        for end in net["ends"]:
            sinks.setdefault(name, []).append(end)
            drivers[end] = name
    component = plan.design["components"]

    def output_net(cell, pins):
        for pin in pins:
            if (cell, pin) in drivers:
                return drivers[cell, pin]
        return None

    def next_stage(net, seen):
        found = []
        for cell, pin in sinks.get(net, []):
            if cell == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = component[cell]["master"] if cell in component else ""
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", cell))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" or re.match(r"(DLL|DHL)", master) and pin == "D":
                onward = output_net(cell, ("Y", "Q"))
                if onward and onward not in seen:
                    seen.add(onward)
                    found += next_stage(onward, seen)
        return found

    starts = {}
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in plan.design["pins"]:
            return False, f"no port {port}"
        starts[index] = output_net("PIN", (port,))
    if not any(starts[index] and next_stage(starts[index], set()) for index in starts):
        return not required, "chains: not stitched"
    lengths, on_chain = [], set()
    for index, net in starts.items():
        length, last = 0, f"scan_in[{index}]"
        while True:
            stage = next_stage(net, {net}) if net else []
            if len(stage) != 1:
                where = f"net {net}" if net else f"the unconnected output of {last}"
                return False, f"chain {index} {'ends' if not stage else 'branches'} after {length} flops, at {where}"
            kind, name = stage[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return False, f"chain {index} ends at {name}"
                break
            if name in on_chain:
                return False, f"chain {index} meets {name} a second time"
            on_chain.add(name)
            length += 1
            last, net = name, output_net(name, ("QN", "Q"))
        lengths.append(length)
    flops = {name for name, one in plan.cells.items() if one["master"].startswith("SDF")}
    if flops - on_chain:
        return False, f"{len(flops - on_chain)} scan flops on no chain ({sorted(flops - on_chain)[0]} first)"
    return True, f"chains: {CHAINS} stitched, {'/'.join(map(str, lengths))} flops long"


def run(arguments):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(kit, "*.lef")))
    if not lefs:
        raise CannotRun(f"no LEF in {kit}")
    masters, sites = read_lef(lefs + (arguments.lef or []))
    plan = Floorplan(read_def(arguments.def_file), masters, sites)
    return [
        ("utilization", check_utilization(plan)),
        ("macros", check_macros(plan)),
        ("keep-outs", check_keep_outs(plan)),
        ("pin sides", check_pins(plan)),
        ("routing layers", check_layers(plan, arguments.config)),
        ("scan flops", check_scan_flops(plan)),
        ("scan chains", check_chains(plan, arguments.require_chains)),
    ]


def main(argv):
    parser = argparse.ArgumentParser(description="Hold a placed partition DEF and its flow settings to the floorplan.")
    parser.add_argument("def_file", nargs="?", help="placed DEF of mre_partition")
    parser.add_argument("--config", default="flow/partition/config.mk")
    parser.add_argument("--lef", action="append", help="a LEF besides the kit's")
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()
    if not arguments.def_file:
        parser.error("a DEF is needed")
    try:
        results = run(arguments)
    except (CannotRun, ValueError, IndexError, KeyError) as error:
        print(f"FAIL floorplan: cannot run: {error}")
        return 1
    for item, (passed, text) in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    return 0 if all(passed for _, (passed, _) in results) else 1


def self_test():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "floorplan")
    case = lambda name: os.path.join(cases, name)
    extra = ["--lef", case("bulk_cell.lef"), "--config", case("config.mk")]
    expected = [
        ([case("good.def")] + extra + ["--require-chains"], 0, ["PASS utilization", "PASS macros", "PASS keep-outs",
         "PASS pin sides", "PASS routing layers", "PASS scan flops", "PASS scan chains: chains: 4 stitched"]),
        ([case("faults.def")] + extra, 1, ["FAIL utilization", "FAIL macros", "FAIL keep-outs", "FAIL pin sides",
         "FAIL scan flops", "FAIL scan chains: chain 2 ends"]),
        ([case("unstitched.def")] + extra, None, ["PASS scan chains: chains: not stitched"]),
        ([case("unstitched.def")] + extra + ["--require-chains"], 1, ["FAIL scan chains: chains: not stitched"]),
        ([case("good.def"), "--lef", case("bulk_cell.lef"), "--config", case("config_m7.mk")], 1,
         ["FAIL routing layers: MAX_ROUTING_LAYER is M7"]),
        ([case("good.def"), "--lef", case("bulk_cell.lef"), "--config", case("config_garbled.mk")], 1,
         ["FAIL floorplan: cannot run", "unparsed line"]),
        ([case("garbled.def")] + extra, 1, ["FAIL floorplan: cannot run", "unparsed statement"]),
        ([case("no_pins.def")] + extra, 1, ["FAIL floorplan: cannot run", "no PINS section"]),
        ([case("missing.def")] + extra, 1, ["FAIL floorplan: cannot run", "No such file"]),
    ]
    failed = 0
    for argv, code, phrases in expected:
        capture = io.StringIO()
        with contextlib.redirect_stdout(capture):
            result = main(argv)
        output = capture.getvalue()
        missing = [phrase for phrase in phrases if phrase not in output]
        if missing or code is not None and result != code:
            failed += 1
            print(f"self-test FAIL on {os.path.basename(argv[0])}: exit {result}, missing {missing}\n{output}")
    print(f"self-test {'FAIL' if failed else 'PASS'}: {len(expected) - failed} of {len(expected)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
