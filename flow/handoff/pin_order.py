#!/usr/bin/env python3
import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")


def read_pins(path):
    units = None
    die = None
    pins = []
    in_pins = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if words and words[-1] == ";":
                pins.append(statement)
                statement = []
    if units is None or die is None or not in_pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


def main(argv=None):
    parser = argparse.ArgumentParser(description="write a level's pin order from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)
    try:
        units, die, statements = read_pins(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL pin_order: cannot run: {error}")
        return 1

    rows = []
    for words in statements:
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        try:
            name = words[1]
            direction = words[words.index("DIRECTION") + 1].lower()
            at = words.index("LAYER")
            layer = words[at + 1]
            shape = [int(words[at + offset]) for offset in (3, 4, 7, 8)]
            place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
            x, y = int(words[place + 2]), int(words[place + 3])
        except (ValueError, IndexError, StopIteration):
            print(f"FAIL pin_order: cannot run: unparsed pin {' '.join(words[:12])}")
            return 1
        if words[place + 5] != "N":
            print(f"FAIL pin_order: cannot run: {name} is placed in orientation {words[place + 5]}")
            return 1
        # the edge that the pin's shape touches
        low_x, low_y, high_x, high_y = die
        box = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        distance = {"W": box[0] - low_x, "E": high_x - box[2], "S": box[1] - low_y, "N": high_y - box[3]}
        edge = min(distance, key=distance.get)
        along = y if edge in "WE" else x
        rows.append([name.replace("\\", ""), direction, edge, layer, along / units])

    order = {}
    for row in sorted(rows, key=lambda row: (row[2], row[4])):
        order[row[2]] = order.get(row[2], 0) + 1
        row.insert(4, order[row[2]])
    with open(arguments.out, "w") as handle:
        handle.write(f"# written by flow/handoff/pin_order.py from the routed DEF; position in um along the edge\n")
        handle.write("pin,direction,edge,layer,order,position\n")
        for row in sorted(rows, key=lambda row: ("NESW".index(row[2]), row[4])):
            handle.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]},{row[5]:.3f}\n")
    print(f"pin_order: {len(rows)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
