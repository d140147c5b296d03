#!/usr/bin/env python3
"""Read the verdict of one mutant proof by eqcheck.

Prints one line for the mutant: PROVED EQUIVALENT, or NOT EQUIVALENT with a
summary of the counterexample (the output that differs, its frame, the values
of both designs there and the first time at which it parts in the trace), or
FAIL when the proof ended with no definite verdict: no answer, a time-out, a
refusal or a crash. Only eqcheck's exit status 0 with the report's verdict
EQUIVALENT counts as proved, and only exit status 1 with the verdict
NOT-EQUIVALENT and a difference at a top output as not equivalent.

Exit status: 0 if the verdict is definite and, with --expect, the one
expected; 1 otherwise.
"""

import argparse
import json
import os
import re
import sys


def bus_ranges(names):
    """Join bits of one bus into name[hi:lo] ranges."""
    buses = {}
    singles = []
    for name in names:
        m = re.fullmatch(r'(.*)\[(\d+)\]', name)
        if m:
            buses.setdefault(m.group(1), []).append(int(m.group(2)))
        else:
            singles.append(name)
    out = list(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort(reverse=True)
        start = prev = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == prev - 1:
                prev = bit
                continue
            out.append(f'{bus}[{start}]' if start == prev else f'{bus}[{start}:{prev}]')
            if bit is not None:
                start = prev = bit
    return out


def read_trace(path):
    """Top-level signals of both designs at each time of the trace."""
    codes = {}
    scope = None
    with open(path) as f:
        for line in f:
            if line.startswith('$scope'):
                scope = line.split()[2]
            elif line.startswith('$var'):
                parts = line.split()
                code, name = parts[3], parts[4]
                if '.' not in name and not name.startswith('$') and scope in ('golden', 'candidate'):
                    codes.setdefault(code, []).append((scope, name))
            elif line.startswith('$enddefinitions'):
                break
        values = {}
        frames = []
        time = None
        for line in f:
            line = line.strip()
            if not line:
                continue
            if line[0] == '#':
                if time is not None:
                    frames.append((time, dict(values)))
                time = int(line[1:])
                continue
            if line[0] in '01xzXZ':
                value, code = line[0], line[1:]
            elif line[0] in 'bB':
                value, code = line[1:].split()
            else:
                continue
            for key in codes.get(code, ()):
                values[key] = value
        if time is not None:
            frames.append((time, dict(values)))
    return frames


def summary(report, trace_path):
    differences = report.get('comparison', {}).get('differences') or []
    if not differences:
        return report.get('why', 'no difference listed')
    first = differences[0]
    point = first.get('golden')
    frames = first.get('frames')
    text = f'{point} differs in frame {frames}'
    if not trace_path or not os.path.exists(trace_path):
        return text + ' (no trace)'
    trace = read_trace(trace_path)
    if not trace:
        return text + ' (empty trace)'
    # The frame of the difference: the last time of the trace, where the
    # clock has risen
    time, values = trace[-1]
    golden = {name: v for (scope, name), v in values.items() if scope == 'golden'}
    candidate = {name: v for (scope, name), v in values.items() if scope == 'candidate'}
    if point in golden and point in candidate:
        text += f' (golden {golden[point]}, mutant {candidate[point]})'
    # When the output first parted, in the trace
    parted = next((t for t, v in trace
                   if v.get(('golden', point)) is not None
                   and v.get(('golden', point)) != v.get(('candidate', point))), None)
    if parted is not None:
        text += f'; {point} first differs at trace time {parted} of {time}'
    text += f'; trace {trace_path} (each design from the power-up the tool chose for it)'
    return text


def at_output(report):
    """Whether the first difference of the report is at a top output."""
    differences = report.get('comparison', {}).get('differences') or []
    if not differences:
        return False
    point = differences[0].get('golden') or ''
    return ':' not in point and '.' not in point and not point.startswith('_')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--name', required=True)
    parser.add_argument('--status', type=int, required=True, help="the prover's exit status")
    parser.add_argument('--report', required=True)
    parser.add_argument('--trace')
    parser.add_argument('--seconds', type=int)
    parser.add_argument('--expect', choices=['equivalent', 'not-equivalent'])
    args = parser.parse_args()

    took = f', {args.seconds} s' if args.seconds is not None else ''
    report = None
    if os.path.exists(args.report):
        try:
            with open(args.report) as f:
                report = json.load(f)
        except (OSError, ValueError) as error:
            print(f'{args.name}: FAIL no definite verdict: the report can\'t be read ({error}){took}')
            return 1
    verdict = report.get('verdict') if report else None

    if args.status == 124:
        result, line = None, f'FAIL no definite verdict: the proof timed out{took}'
    elif report is None:
        result, line = None, f'FAIL no definite verdict: exit status {args.status} and no report{took}'
    elif args.status == 0 and verdict == 'EQUIVALENT':
        result, line = 'equivalent', f'PROVED EQUIVALENT (exit 0{took}): {report.get("claim", "")}'
    elif args.status == 1 and verdict == 'NOT-EQUIVALENT' and at_output(report):
        result, line = 'not-equivalent', f'NOT EQUIVALENT (exit 1{took}): {summary(report, args.trace)}'
    else:
        why = report.get('why', '')
        result, line = None, f'FAIL no definite verdict: exit status {args.status}, verdict {verdict}: {why}{took}'

    print(f'{args.name}: {line}')
    if result is None:
        return 1
    if args.expect and result != args.expect:
        print(f'{args.name}: FAIL the proof was to end {args.expect.upper().replace("-", " ")}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
