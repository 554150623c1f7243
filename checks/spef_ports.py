#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys


# the open timer's read_spef -path drops the coupling on a block's port nodes when the block is read into a
# flat top, which took up to 4 fF off the partition's outputs; grounded at the port node, it is kept
def ground_port_coupling(source, target):
    count = 0
    total = 0.0
    nets = 0
    ports = set()
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            fields = line.split()
            if line.startswith("*D_NET"):
                nets += 1
                ports = set()
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and fields and fields[0] == "*P":
                ports.add(fields[1])
            elif section == "cap" and fields:
                if len(fields) not in (3, 4):
                    raise ValueError(f"{source}:{number}: unreadable capacitor: {line.strip()}")
                if len(fields) == 4:
                    own = [node for node in fields[1:3] if node in ports]
                    if own:
                        value = float(fields[3])
                        writer.write(f"{fields[0]} {own[0]} {fields[3]}\n")
                        count += 1
                        total += value
                        continue
            writer.write(line)
    if nets == 0:
        raise ValueError(f"{source}: no *D_NET section")
    return count, total


def self_test():
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests/cases/spef_ports"
    scratch = pathlib.Path(__file__).resolve().parent.parent / "build/checks/spef_ports_self_test"
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    failed = 0

    count, total = ground_port_coupling(cases / "good.spef", scratch / "good.spef")
    expected = (cases / "good.expected.spef").read_text()
    if (scratch / "good.spef").read_text() != expected or count != 2:
        print(f"self-test FAIL: good.spef gave {count} grounded capacitors, or differs from good.expected.spef")
        failed += 1
    else:
        print(f"self-test pass: good.spef, {count} capacitors grounded ({total * 1000:.2f} fF)")

    for name in ("bad_capacitor.spef", "bad_empty.spef"):
        try:
            ground_port_coupling(cases / name, scratch / name)
        except ValueError as error:
            print(f"self-test pass: {name} refused ({error})")
        else:
            print(f"self-test FAIL: {name} was accepted")
            failed += 1

    return failed


def main():
    parser = argparse.ArgumentParser(description="a copy of a block's SPEF with the coupling on its port nodes grounded")
    parser.add_argument("source", nargs="?")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if not args.source or not args.target:
        parser.error("give a source and a target SPEF")
    try:
        count, total = ground_port_coupling(args.source, args.target)
    except (OSError, ValueError) as error:
        print(f"FAIL spef_ports: {error}")
        sys.exit(1)
    print(f"spef_ports: {count} coupling capacitors on port nodes grounded, {total * 1000:.1f} fF, in {args.target}")


if __name__ == "__main__":
    main()
