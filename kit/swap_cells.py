#!/usr/bin/env python3
import re
import sys


def main(argv):
    if len(argv) != 3:
        print("usage: kit/swap_cells.py SWAPS.tsv IN OUT")
        return 1
    swaps_path, in_path, out_path = argv
    try:
        swaps = dict(line.split() for line in open(swaps_path) if line.strip())
        text = open(in_path).read()
    except (OSError, ValueError) as error:
        print(f"FAIL swap_cells: cannot run: {error}")
        return 1

    # a banned cell with no allowed replacement ("-") must not be in the design at all
    missing = {name for name, replacement in swaps.items() if replacement == "-"}
    # whole cell names only, so that a name never matches inside a longer one
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, sorted(swaps))) + r")(?![\w$])")
    counts = {}

    def swap(found):
        counts[found.group(1)] = counts.get(found.group(1), 0) + 1
        return swaps[found.group(1)]

    swapped = pattern.sub(swap, text)
    if missing & set(counts):
        print(f"FAIL swap_cells: {in_path} holds {', '.join(sorted(missing & set(counts)))}, which have no replacement")
        return 1
    with open(out_path, "w") as handle:
        handle.write(swapped)
    print(f"swap_cells: {sum(counts.values())} cells of {len(counts)} banned types swapped in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
