#!/usr/bin/env python3
"""Budget view of the partition for the top's layout.

Takes the partition's slow timing view and the setup slack that the partition alone has at each port
under its port budgets (written beside the view by flow/scripts/final_timing_view.tcl), and adds that
slack to the port's late arc: the clock-to-output delay of an output, the setup constraint of an
input. The top, laid out and repaired on this view, then sees a path through a partition pin fail
as soon as the top's side of the pin takes more than the pin's budget, which the partition's own
view would leave unseen. Early arcs and hold constraints are left as they are. A port with negative
or no slack gets nothing. The top's own views and every sign-off and check read the partition's
real view; this one serves the layout only.

usage: budget_view.py VIEW.lib SLACK.tsv --out BUDGET.lib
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
            if len(fields) != 3 or fields[1] not in ('input', 'output'):
                raise ValueError(f'{path}:{number}: expected port, direction and slack: {line.strip()}')
            if fields[2] == 'none':
                continue
            slack[fields[0]] = (fields[1], float(fields[2]))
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


def pad_view(lines, slack):
    done = {}
    for first, last in blocks(lines, 0, len(lines), re.compile(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)')):
        name = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', lines[first]).group(1)
        if name not in slack:
            continue
        direction, value = slack[name]
        pad = max(0.0, value)
        arcs = blocks(lines, first + 1, last, re.compile(r'\s*timing\s*\(\s*\)'))
        kind = 'rising_edge' if direction == 'output' else 'setup_rising'
        chosen = [(f, l) for f, l in arcs if re.search(r'timing_type\s*:\s*' + kind + r'\s*;', ''.join(lines[f:l + 1]))]
        if not chosen:
            raise ValueError(f'pin {name}: no {kind} arc in the view')
        if direction == 'output':
            # the late arc is the one with the larger delays; the early one stays for hold
            def mean(span):
                values = []
                for table in blocks(lines, span[0] + 1, span[1], re.compile(r'\s*cell_rise\s*\(')):
                    values += table_values(lines, *table)
                return sum(values) / len(values) if values else 0.0
            chosen = [max(chosen, key=mean)]
            names = ('cell_rise', 'cell_fall')
        else:
            names = ('rise_constraint', 'fall_constraint')
        for span in chosen:
            if pad and not shift_tables(lines, span[0], span[1], names, pad):
                raise ValueError(f'pin {name}: no table values in its {kind} arc')
        done[name] = pad
    missing = sorted(set(slack) - set(done))
    if missing:
        raise ValueError(f'{len(missing)} ports of the slack table are not in the view, first {missing[0]}')
    return done


def write(view, slack_file, out):
    with open(view) as handle:
        lines = handle.readlines()
    slack = read_slack(slack_file)
    done = pad_view(lines, slack)
    with open(out, 'w') as handle:
        handle.write(f'/* budget view for the top\'s layout, written by flow/scripts/budget_view.py from '
                     f'{os.path.basename(view)} and {os.path.basename(slack_file)} */\n')
        handle.writelines(lines)
    padded = [pad for pad in done.values() if pad > 0]
    print(f'budget view: {len(done)} ports, {len(padded)} padded, largest pad {max(padded, default=0):.1f} ps, '
          f'smallest {min(padded, default=0):.1f} ps')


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

        def run(table, name):
            slack = os.path.join(scratch, name + '.tsv')
            with open(slack, 'w') as handle:
                handle.write(table)
            out = os.path.join(scratch, name + '.out.lib')
            try:
                write(view, slack, out)
            except ValueError as error:
                return str(error)
            with open(out) as handle:
                return handle.read()

        good = run('q\toutput\t25.5\nd\tinput\t4\n', 'good')
        expected = ['"155.50,165.50"', '"135.50,145.50"', '"136.50,146.50"', '"10,20"', '"9.00,10.00"',
                    '"11.00,12.00"', '"1,2"', '"3,4"']
        for text in expected:
            if text not in good:
                failed += 1
                print(f'self-test FAIL: good case lacks {text}')
        if '"10,20"' not in good or '"35.50' in good.split('cell_fall')[0]:
            failed += 1
            print('self-test FAIL: good case changed the early arc')
        bad = {
            'unknown port': ('x\toutput\t3\n', 'not in the view'),
            'unreadable line': ('q output 3\n', 'expected port'),
            'empty table': ('', 'no port with a slack'),
            'input without setup arc': ('q\tinput\t3\n', 'no setup_rising arc'),
        }
        for case, (table, phrase) in bad.items():
            result = run(table, case.replace(' ', '_'))
            if phrase not in result:
                failed += 1
                print(f'self-test FAIL: {case} was not refused ({result[:80]!r})')
        negative = run('q\toutput\t-3\nd\tinput\t-1\n', 'negative')
        if '"110,120"' not in negative or '"5,6"' not in negative:
            failed += 1
            print('self-test FAIL: a negative slack changed the view')
    print(f'budget_view self-test: {"FAIL" if failed else "PASS"}, {failed} failed of 7 cases')
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ['--self-test']:
        return self_test()
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('view')
    parser.add_argument('slack')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        write(arguments.view, arguments.slack, arguments.out)
    except (OSError, ValueError) as error:
        print(f'budget view: cannot write: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
