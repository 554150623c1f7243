#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

SCALE = Decimal("1.10")
RAISED_LAYERS = {"M1", "M2", "M3", "M4"}
VT_TAGS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
VT_ORDER = ["SLVT", "LVT", "RVT", "SRAM"]
CELL_NAME = re.compile(r"(?P<family>[A-Z0-9_]+?)x(?P<drive>p?\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>SRAM|SL|R|L)")


class KitError(Exception):
    pass


def read_text(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode()


def write_text(path, text):
    data = text.encode()
    if path.name.endswith(".gz"):
        data = gzip.compress(data, compresslevel=6, mtime=0)
    path.write_bytes(data)


# liberty: top-level cell groups

SPAN_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]|\bcell\s*\(\s*"?(\w+)"?\s*\)', re.S)


def cell_spans(text, where):
    """(name, start, end) of each cell group, from the start of its line to past its closing brace."""
    depth = 0
    current = None
    spans = []
    for token in SPAN_TOKEN.finditer(text):
        word = token.group(0)
        if word == "{":
            depth += 1
        elif word == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{where}: unbalanced braces")
            if current and depth == 1:
                end = token.end()
                if text.startswith("\n", end):
                    end += 1
                spans.append((current[0], current[1], end))
                current = None
        elif token.group(1) and depth == 1:
            current = (token.group(1), text.rfind("\n", 0, token.start()) + 1)
    if depth != 0 or current:
        raise KitError(f"{where}: unbalanced braces")
    if not spans:
        raise KitError(f"{where}: no cell found")
    return spans


# liberty: one cell as nested groups

GROUP_TOKEN = re.compile(r'\\\r?\n|\s+|/\*.*?\*/|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def parse_group(text, where):
    tokens = [t for t in GROUP_TOKEN.findall(text) if t.strip() and not t.startswith(("/*", "\\"))]
    position = 0

    def statements():
        nonlocal position
        group = {"attrs": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise KitError(f"{where}: cut off after {name}")
            if tokens[position] == ":":
                group["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = statements()
                    if position >= len(tokens) or tokens[position] != "}":
                        raise KitError(f"{where}: group {name} is not closed")
                    position += 1
                    child["name"], child["args"] = name, arguments
                    group["groups"].append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise KitError(f"{where}: unexpected '{tokens[position]}' after {name}")
        return group

    top = statements()
    if position != len(tokens) or len(top["groups"]) != 1:
        raise KitError(f"{where}: not one group")
    return top["groups"][0]


# boolean functions as truth tables over a fixed list of names

def truth_table(expression, names, where):
    rows = 1 << len(names)
    full = (1 << rows) - 1
    patterns = {}
    for index, name in enumerate(names):
        patterns[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    def both():
        value = exclusive()
        while peek() is not None and (peek() in ("*", "&") or peek() == "!" or peek() == "(" or re.fullmatch(r"[\w\[\]]+", peek())):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return full & ~unary()
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise KitError(f"{where}: unbalanced function '{expression}'")
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in patterns:
            value = patterns[token]
        else:
            raise KitError(f"{where}: cannot read function '{expression}' at '{token}'")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    value = either()
    if position != len(tokens):
        raise KitError(f"{where}: cannot read function '{expression}'")
    return value


def support(table, count):
    used = []
    for index in range(count):
        for row in range(1 << count):
            if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
                used.append(index)
                break
    return used


def is_two_input_parity(table, names, inputs):
    used = support(table, len(names))
    if len(used) != 2 or not all(names[index] in inputs for index in used):
        return False
    first, second = used
    parity = [row for row in range(1 << len(names)) if (row >> first & 1) ^ (row >> second & 1)]
    odd = sum(1 << row for row in parity)
    full = (1 << (1 << len(names))) - 1
    return table in (odd, full & ~odd)


def describe_cell(text, where):
    """Function key, outputs' largest load, whether an output is a two-input XOR or XNOR, and pin names."""
    group = parse_group(text, where)
    name = group["args"][0]
    pins = {}
    for child in group["groups"]:
        if child["name"] in ("pin", "bundle", "bus"):
            for pin in child["args"]:
                pins[pin] = child["attrs"]
    state = []
    state_names = []
    for child in group["groups"]:
        if child["name"] in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            attrs = tuple(sorted((key, re.sub(r"\s+", "", value)) for key, value in child["attrs"].items()))
            state.append((child["name"], tuple(child["args"]), attrs))
            if child["name"] in ("ff", "latch", "ff_bank", "latch_bank"):
                state_names += child["args"][:2]
    inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") in ("output", "inout"))
    names = inputs + sorted(set(state_names) - set(inputs))
    tables = []
    parity = False
    load = {}
    for pin in outputs:
        function = pins[pin].get("function")
        table = truth_table(function, names, f"{where} {name}.{pin}") if function else None
        tables.append((pin, table, pins[pin].get("three_state")))
        if table is not None and is_two_input_parity(table, names, inputs):
            parity = True
        if "max_capacitance" in pins[pin]:
            load[pin] = float(pins[pin]["max_capacitance"])
    key = (tuple(inputs), tuple(tables), tuple(sorted(state)))
    return {"name": name, "key": key, "outputs": outputs, "inputs": inputs, "parity": parity,
            "load": load, "area": float(group["attrs"].get("area", "nan"))}


def drive_of(name):
    match = CELL_NAME.fullmatch(name)
    if not match:
        return None
    text = match["drive"]
    return Decimal(("0" + text if text.startswith("p") else text).replace("p", "."))


def vt_of(name):
    match = re.search(r"_ASAP7_75t_(SRAM|SL|R|L)$", name)
    return VT_TAGS[match[1]] if match else None


# the ban

def liberty_files(kit):
    files = sorted(p for p in (kit / "lib").rglob("*") if p.is_file() and re.search(r"\.lib(\.gz)?$", p.name))
    if not files:
        raise KitError(f"{kit}: no Liberty files")
    return files


def describe_file(path):
    text = read_text(path)
    return [describe_cell(text[start:end], path.name) for _, start, end in cell_spans(text, path.name)]


def typical_files(files):
    chosen = [p for p in files if re.search(r"_(LVT|RVT|SLVT|SRAM)_TT_", p.name)]
    if not chosen:
        raise KitError("no typical Liberty file of any Vt")
    return chosen


def choose_ban(cells):
    """Banned names with the rule that bans each, from the cells of the typical libraries."""
    by_function = defaultdict(list)
    by_family = defaultdict(list)
    for cell in cells:
        vt = vt_of(cell["name"])
        if vt is None or not cell["outputs"]:
            continue
        cell["vt"] = vt
        cell["drive"] = drive_of(cell["name"])
        if cell["drive"] is None:
            raise KitError(f"{cell['name']}: no drive strength in its name")
        match = CELL_NAME.fullmatch(cell["name"])
        by_function[(vt, cell["key"])].append(cell)
        by_family[(vt, cell["key"], match["family"], match["variant"])].append(cell)

    weakest = {}
    for groups, rule in ((by_function, "function"), (by_family, "family")):
        for members in groups.values():
            lowest = min(cell["drive"] for cell in members)
            for cell in members:
                if cell["drive"] == lowest:
                    weakest.setdefault(cell["name"], (cell, set()))[1].add(rule)

    banned = {}
    for name, (cell, rules) in weakest.items():
        if cell["vt"] == "SLVT":
            banned[name] = "SLVT weakest by " + " and ".join(sorted(rules))
        if cell["parity"]:
            banned[name] = banned.get(name, "") + ("; " if name in banned else "") + "XOR/XNOR weakest by " + " and ".join(sorted(rules))
    return banned, by_function


def check_drive_order(banned, by_function):
    """Disagreements between the name's drive and the Liberty's largest output load, within a function group."""
    notes = []
    for members in by_function.values():
        drives = {cell["drive"] for cell in members}
        if len(drives) < 2:
            continue
        for cell in members:
            if cell["name"] not in banned or "function" not in banned[cell["name"]]:
                continue
            for other in members:
                if other["drive"] > cell["drive"] and any(other["load"].get(pin, 0) < load for pin, load in cell["load"].items()):
                    notes.append(f"{cell['name']} takes a larger load than {other['name']}")
    return notes


def propose_replacements(banned, cells, lef_sizes):
    """One allowed cell of the same function and pins for each banned cell, same footprint first."""
    by_key = defaultdict(list)
    for cell in cells:
        if "vt" in cell:
            by_key[cell["key"]].append(cell)
    proposals = {}
    for name in banned:
        cell = next(c for c in cells if c["name"] == name)
        family = CELL_NAME.fullmatch(name)
        candidates = [c for c in by_key[cell["key"]] if c["name"] not in banned]
        same_size = [c for c in candidates if CELL_NAME.fullmatch(c["name"])["family"] == family["family"]
                     and c["drive"] == cell["drive"] and lef_sizes.get(c["name"]) == lef_sizes.get(name)]
        same_size.sort(key=lambda c: VT_ORDER.index(c["vt"]))
        stronger = [c for c in candidates if c["vt"] == cell["vt"] and c["drive"] > cell["drive"]]
        stronger.sort(key=lambda c: (CELL_NAME.fullmatch(c["name"])["family"] != family["family"], c["drive"], c["name"]))
        first = same_size[0]["name"] if same_size else stronger[0]["name"] if stronger else None
        second = stronger[0]["name"] if same_size and stronger else None
        proposals[name] = (first, second)
    return proposals


# lef

def lef_macros(text, where):
    spans = []
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.M):
        end = re.compile(rf"^END\s+{re.escape(match[1])}\s*$", re.M).search(text, match.end())
        if not end:
            raise KitError(f"{where}: MACRO {match[1]} has no END")
        stop = end.end() + 1
        while text.startswith("\n", stop):
            stop += 1
        spans.append((match[1], match.start(), min(stop, len(text))))
    return spans


def lef_size(text):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    return (match[1], match[2]) if match else None


def without(text, spans, names):
    kept = []
    last = 0
    for name, start, end in spans:
        if name in names:
            kept.append(text[last:start])
            last = end
    kept.append(text[last:])
    return "".join(kept)


# layer RC

def raise_set_rc(text):
    """Scale the capacitance of M1 to M4 and of the layer-less wire estimates; resistances stay."""
    lines = []
    raised = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        if words[:1] == ["set_layer_rc"] and layer in RAISED_LAYERS or words[:1] == ["set_wire_rc"]:
            if "-capacitance" not in words:
                raise KitError(f"setRC.tcl: no capacitance in '{line.strip()}'")
            value = words[words.index("-capacitance") + 1]
            line = line.replace(f"-capacitance {value}", f"-capacitance {scaled(value)}", 1)
            raised += 1
        lines.append(line)
    if raised < len(RAISED_LAYERS):
        raise KitError(f"setRC.tcl: only {raised} capacitances found to raise")
    return "".join(lines), raised


def scaled(value):
    product = Decimal(value) * SCALE
    if product == 0:
        return value
    return format(product.normalize(), "E" if "E" in value else "e")


RULES_HEADER = re.compile(r"Metal\s+(\d+)\s+(RESOVER|OVERUNDER|DIAGUNDER|OVER|UNDER)\b(.*)")


def raise_rules(text):
    """Scale coupling and fringe of every pattern whose wire lies on M1 to M4; resistance tables stay."""
    out = []
    metal = kind = None
    in_table = False
    rows = 0
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        stripped = line.strip()
        header = RULES_HEADER.fullmatch(stripped)
        if header:
            metal, kind = int(header[1]), header[2]
        elif stripped.startswith("DIST count"):
            if metal is None:
                raise KitError(f"rules line {number}: a table outside any pattern")
            in_table = True
        elif stripped == "END DIST":
            in_table = False
        elif in_table:
            fields = stripped.split()
            if len(fields) != 4 or not all(re.fullmatch(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", f) for f in fields):
                raise KitError(f"rules line {number}: cannot read '{stripped}'")
            if 1 <= metal <= 4 and kind != "RESOVER":
                fields[1], fields[2] = scaled(fields[1]), scaled(fields[2])
                line = " ".join(fields) + "\n"
                rows += 1
        elif stripped and not re.match(r"(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel|WIDTH Table)", stripped):
            raise KitError(f"rules line {number}: cannot read '{stripped}'")
        out.append(line)
    if in_table or rows == 0:
        raise KitError("rules: no capacitance row of M1 to M4 found")
    return "".join(out), rows


# the copy

def link_tree(kit, out):
    for path in sorted(kit.rglob("*")):
        target = out / path.relative_to(kit)
        if path.is_dir():
            target.mkdir(parents=True, exist_ok=True)
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path.resolve())


def replace_file(target, text):
    target.unlink()
    write_text(target, text)


def strip_liberty(job):
    source, target, banned = job
    text = read_text(source)
    spans = cell_spans(text, source.name)
    names = {name for name, _, _ in spans}
    if not names & banned:
        return source.name, 0
    replace_file(target, without(text, spans, banned))
    return source.name, len(names & banned)


def build(kit, out, workers):
    files = liberty_files(kit)
    with ProcessPoolExecutor(workers) as pool:
        described = list(pool.map(describe_file, typical_files(files)))
    cells = [cell for chunk in described for cell in chunk]
    banned, by_function = choose_ban(cells)
    if not banned:
        raise KitError("the ban found no cell")

    lefs = sorted((kit / "lef").glob("*.lef"))
    lef_sizes = {}
    for path in lefs:
        text = path.read_text()
        for name, start, end in lef_macros(text, path.name):
            lef_sizes[name] = lef_size(text[start:end])
    proposals = propose_replacements(banned, cells, lef_sizes)

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    link_tree(kit, out)

    jobs = [(path, out / path.relative_to(kit), set(banned)) for path in files]
    with ProcessPoolExecutor(workers) as pool:
        stripped = list(pool.map(strip_liberty, jobs))

    lef_removed = 0
    for path in lefs:
        text = path.read_text()
        spans = lef_macros(text, path.name)
        found = {name for name, _, _ in spans} & set(banned)
        if found:
            replace_file(out / path.relative_to(kit), without(text, spans, found))
            lef_removed += len(found)

    text, raised = raise_set_rc((kit / "setRC.tcl").read_text())
    replace_file(out / "setRC.tcl", text)
    text, rows = raise_rules((kit / "rcx_patterns.rules").read_text())
    replace_file(out / "rcx_patterns.rules", text)

    ordered = sorted(banned)
    config = (kit / "config.mk").read_text()
    anchor = re.search(r"^export DONT_USE_CELLS\s*\+?=.*\n(?:export DONT_USE_CELLS\s*\+=.*\n)*", config, re.M)
    if not anchor:
        raise KitError("config.mk: no DONT_USE_CELLS")
    added = "# cells banned by the kit update, also left out of the Liberty and LEF\n"
    added += "export DONT_USE_CELLS          += " + " \\\n                                  ".join(ordered) + "\n"
    config = config[:anchor.end()] + added + config[anchor.end():]

    # the synthesis maps name some banned cells: swap those, and drop a map whose cell has no allowed twin
    for path in sorted((kit / "yoSys").glob("*.v")) if (kit / "yoSys").is_dir() else []:
        text = path.read_text()
        used = sorted(set(re.findall(r"\b\w+_ASAP7_75t_\w+\b", text)) & set(banned))
        if not used:
            continue
        if all(proposals[name][0] for name in used):
            for name in used:
                text = re.sub(rf"\b{name}\b", proposals[name][0], text)
            replace_file(out / path.relative_to(kit), text)
        else:
            variable = {"adders": "ADDER_MAP_FILE", "latch": "LATCH_MAP_FILE", "clkgate": "CLKGATE_MAP_FILE"}[path.stem.split("_")[1]]
            if not re.search(rf"^export {variable}\s*\?=", config, re.M):
                raise KitError(f"config.mk: no default for {variable}")
            config = re.sub(rf"^export {variable}\s*\?=.+$", f"# the {path.stem.split('_')[1].rstrip('s')} map needs a banned cell that has no allowed twin\nexport {variable} ?=", config, flags=re.M)
    replace_file(out / "config.mk", config)

    lyt = out / "KLayout" / "asap7.lyt"
    if lyt.is_symlink():
        text = lyt.read_text()
        text = text.replace("./platforms/asap7/lef/", f"{out.resolve()}/lef/")
        text = text.replace("<base-path>./platforms/asap7/KLayout/", f"<base-path>{out.resolve()}/KLayout/")
        replace_file(lyt, text)

    (out / "banned_cells.txt").write_text("".join(name + "\n" for name in ordered))
    (out / "replacements.txt").write_text("".join(
        f"{name} {proposals[name][0] or '-'} {proposals[name][1] or '-'}\n" for name in ordered))

    return cells, banned, by_function, stripped, lef_removed, raised, rows


def summary(cells, banned, notes, stripped, lef_removed, raised, rows):
    counts = defaultdict(lambda: [0, 0, 0, 0])
    for cell in cells:
        if "vt" in cell:
            counts[cell["vt"]][0] += 1
    for name, reason in banned.items():
        row = counts[vt_of(name)]
        row[1] += "SLVT" in reason
        row[2] += "XOR" in reason
        row[3] += 1
    print(f"{'Vt':6} {'cells':>6} {'weakest SLVT':>13} {'XOR/XNOR':>9} {'banned':>7}")
    for vt in VT_ORDER:
        if vt in counts:
            print(f"{vt:6} {counts[vt][0]:6} {counts[vt][1]:13} {counts[vt][2]:9} {counts[vt][3]:7}")
    print(f"banned {len(banned)} cells, taken out of {sum(1 for _, n in stripped if n)} Liberty files and {lef_removed} LEF macros")
    print(f"raised {raised} setRC.tcl capacitances and {rows} rows of M1 to M4 rules by {SCALE}")
    for note in notes:
        print("note:", note)


def main():
    parser = argparse.ArgumentParser(description="Build the updated ASAP7 platform.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    kit = args.kit.resolve()
    if args.out.resolve() == kit or kit in args.out.resolve().parents:
        sys.exit("kit_update: the copy must lie outside the installed kit")
    try:
        cells, banned, by_function, stripped, lef_removed, raised, rows = build(kit, args.out, args.jobs)
    except KitError as error:
        sys.exit(f"kit_update: {error}")
    summary(cells, banned, check_drive_order(banned, by_function), stripped, lef_removed, raised, rows)


if __name__ == "__main__":
    main()
