#!/usr/bin/env python3
"""Budget view of the partition for the top's layout.

Takes the partition's slow timing view and the setup and hold slack that the partition alone has
at each port under its port budgets at SS (written by flow/scripts/port_slack.tcl), and moves the
port's arcs by that slack: the late clock-to-output delay of an output and the setup constraint of
an input grow by the setup slack, and the early clock-to-output delay of an output shrinks, and the
hold constraint of an input grows, by the hold slack less the top's own hold margin. The top, laid
out and repaired on this view, then sees a path through a partition pin fail as soon as the top's
side of the pin takes more than the pin's budget, or less than its minimum, which the partition's
own view would leave unseen. A port with negative or no slack is left as it is. The top's own views
and every sign-off and check read the partition's real view; this one serves the layout only.

usage: budget_view.py VIEW.lib SLACK.tsv (--hold-margin PS [--hold-allowance PS] | --setup-only) --out BUDGET.lib
       budget_view.py --self-test
"""

import argparse
import os
import re
import sys
import tempfile

VALUES = re.compile(r'values\s*\(')


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4 or fields[1] not in ('input', 'output'):
                raise ValueError(f'{path}:{number}: expected port, direction, setup and hold slack: {line.strip()}')
            values = []
            for field in fields[2:]:
                try:
                    values.append(None if field == 'none' else float(field))
                except ValueError:
                    raise ValueError(f'{path}:{number}: not a slack: {field}')
            if values == [None, None]:
                continue
            slack[fields[0]] = (fields[1], values[0], values[1])
    if not slack:
        raise ValueError(f'{path}: no port with a slack')
    return slack


def blocks(lines, start, end, opener):
    """Spans (first, last) of the groups opened by a line matching opener within lines[start:end]."""
    spans = []
    index = start
    while index < end:
        if opener.match(lines[index]):
            depth = 0
            last = index
            while last < end:
                depth += lines[last].count('{') - lines[last].count('}')
                if depth == 0:
                    break
                last += 1
            if depth != 0:
                raise ValueError(f'line {index + 1}: group never closes')
            spans.append((index, last))
            index = last + 1
        else:
            index += 1
    return spans


def table_values(lines, first, last):
    text = ''.join(lines[first:last + 1])
    match = VALUES.search(text)
    if not match:
        return []
    return [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                                                  text[match.end():].split(')')[0])]


def shift_tables(lines, first, last, names, pad):
    """Adds pad to every number of the values of the named tables inside lines[first:last]."""
    changed = 0
    for table_first, table_last in blocks(lines, first + 1, last, re.compile(r'\s*(' + '|'.join(names) + r')\s*\(')):
        for index in range(table_first, table_last + 1):
            line = lines[index]
            if 'values' not in line and not line.lstrip().startswith('"'):
                continue

            def add(match):
                return '"' + ','.join(f'{float(value) + pad:.2f}' for value in match.group(1).split(',')) + '"'
            lines[index] = re.sub(r'"([-0-9.,eE ]+)"', add, line)
            changed += 1
    return changed


def arc_mean(lines, span):
    values = []
    for table in blocks(lines, span[0] + 1, span[1], re.compile(r'\s*cell_rise\s*\(')):
        values += table_values(lines, *table)
    return sum(values) / len(values) if values else 0.0


def pad_view(lines, slack, hold_margin, hold_allowance):
    done = {}
    for first, last in blocks(lines, 0, len(lines), re.compile(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)')):
        name = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', lines[first]).group(1)
        if name not in slack:
            continue
        direction, setup, hold = slack[name]
        setup_pad = max(0.0, setup) if setup is not None else 0.0
        hold_pad = max(0.0, hold - hold_margin + hold_allowance) if hold is not None and hold_margin is not None else 0.0
        arcs = blocks(lines, first + 1, last, re.compile(r'\s*timing\s*\(\s*\)'))

        def of_type(kind):
            return [(f, l) for f, l in arcs if re.search(r'timing_type\s*:\s*' + kind + r'\s*;', ''.join(lines[f:l + 1]))]
        if direction == 'output':
            # the late arc is the one with the larger delays, the early one the smaller
            edges = of_type('rising_edge')
            if not edges:
                raise ValueError(f'pin {name}: no rising_edge arc in the view')
            moves = [(max(edges, key=lambda span: arc_mean(lines, span)), ('cell_rise', 'cell_fall'), setup_pad)]
            if len(edges) > 1:
                moves.append((min(edges, key=lambda span: arc_mean(lines, span)), ('cell_rise', 'cell_fall'), -hold_pad))
        else:
            setups, holds = of_type('setup_rising'), of_type('hold_rising')
            if not setups or not holds:
                raise ValueError(f'pin {name}: no setup_rising and hold_rising arcs in the view')
            moves = [(span, ('rise_constraint', 'fall_constraint'), setup_pad) for span in setups]
            moves += [(span, ('rise_constraint', 'fall_constraint'), hold_pad) for span in holds]
        for span, names, pad in moves:
            if pad and not shift_tables(lines, span[0], span[1], names, pad):
                raise ValueError(f'pin {name}: no table values in an arc')
        done[name] = (setup_pad, hold_pad)
    missing = sorted(set(slack) - set(done))
    if missing:
        raise ValueError(f'{len(missing)} ports of the slack table are not in the view, first {missing[0]}')
    return done


def write(view, slack_file, out, hold_margin, hold_allowance=0.0):
    with open(view) as handle:
        lines = handle.readlines()
    slack = read_slack(slack_file)
    done = pad_view(lines, slack, hold_margin, hold_allowance)
    with open(out, 'w') as handle:
        handle.write(f'/* budget view for the top\'s layout, written by flow/scripts/budget_view.py from '
                     f'{os.path.basename(view)} and {os.path.basename(slack_file)} */\n')
        handle.writelines(lines)
    setups = [pads[0] for pads in done.values() if pads[0] > 0]
    holds = [pads[1] for pads in done.values() if pads[1] > 0]
    print(f'budget view: {len(done)} ports, {len(setups)} late arcs moved by {min(setups, default=0):.1f} to '
          f'{max(setups, default=0):.1f} ps, {len(holds)} early and hold arcs by {min(holds, default=0):.1f} to '
          f'{max(holds, default=0):.1f} ps (' +
          (f'hold margin {hold_margin:g} ps, allowance {hold_allowance:g} ps)' if hold_margin is not None else 'setup only)'))


CASE = '''library (small) {
  time_unit : "1ps";
  cell (small) {
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(t) {
 values("10,20",\\
 "30,40");
        }
        cell_fall(t) {
 values("11,21");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(t) {
 values("110,120",\\
 "130,140");
        }
        cell_fall(t) {
 values("111,121");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(c) {
 values("5,6");
        }
        fall_constraint(c) {
 values("7,8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(c) {
 values("1,2");
        }
        fall_constraint(c) {
 values("3,4");
        }
      }
    }
  }
}
'''


def self_test():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        view = os.path.join(scratch, 'small.lib')
        with open(view, 'w') as handle:
            handle.write(CASE)

        def run(table, name, margin=15, allowance=0):
            slack = os.path.join(scratch, name + '.tsv')
            with open(slack, 'w') as handle:
                handle.write(table)
            out = os.path.join(scratch, name + '.out.lib')
            try:
                write(view, slack, out, margin, allowance)
            except ValueError as error:
                return str(error)
            with open(out) as handle:
                return handle.read()

        good = run('q\toutput\t25.5\t40\nd\tinput\t4\t20\n', 'good')
        expected = ['"135.50,145.50"', '"155.50,165.50"', '"136.50,146.50"', '"-15.00,-5.00"', '"5.00,15.00"',
                    '"-14.00,-4.00"', '"9.00,10.00"', '"11.00,12.00"', '"6.00,7.00"', '"8.00,9.00"']
        for text in expected:
            if text not in good:
                failed += 1
                print(f'self-test FAIL: good case lacks {text}')
        bad = {
            'unknown port': ('x\toutput\t3\t3\n', 'not in the view'),
            'unreadable line': ('q output 3 3\n', 'expected port'),
            'not a number': ('q\toutput\tthree\t3\n', 'not a slack'),
            'empty table': ('', 'no port with a slack'),
            'input without its arcs': ('q\tinput\t3\t3\n', 'no setup_rising and hold_rising arcs'),
        }
        for case, (table, phrase) in bad.items():
            result = run(table, case.replace(' ', '_'))
            if phrase not in result:
                failed += 1
                print(f'self-test FAIL: {case} was not refused ({result[:80]!r})')
        small = run('q\toutput\t-3\t-1\nd\tinput\t-1\t10\n', 'small')
        for text in ('"110,120"', '"10,20"', '"5,6"', '"1,2"'):
            if text not in small:
                failed += 1
                print(f'self-test FAIL: a negative slack or one inside the hold margin changed {text}')
        setup_only = run('q\toutput\t25.5\t40\nd\tinput\t4\t20\n', 'setup_only', None)
        for text in ('"135.50,145.50"', '"9.00,10.00"', '"10,20"', '"1,2"'):
            if text not in setup_only:
                failed += 1
                print(f'self-test FAIL: setup only lacks {text}')
        allowance = run('d\tinput\t4\t20\n', 'allowance', 5, 6)
        if '"22.00,23.00"' not in allowance:
            failed += 1
            print('self-test FAIL: the hold allowance was not added')
    print(f'budget_view self-test: {"FAIL" if failed else "PASS"}, {failed} failed of 10 cases')
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ['--self-test']:
        return self_test()
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('view')
    parser.add_argument('slack')
    side = parser.add_mutually_exclusive_group(required=True)
    side.add_argument('--hold-margin', type=float)
    side.add_argument('--setup-only', action='store_true')
    parser.add_argument('--hold-allowance', type=float, default=0.0)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        write(arguments.view, arguments.slack, arguments.out, arguments.hold_margin, arguments.hold_allowance)
    except (OSError, ValueError) as error:
        print(f'budget view: cannot write: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
