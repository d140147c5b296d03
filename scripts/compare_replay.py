#!/usr/bin/env python3
"""Compare the outputs of two runs of tests/mutants/replay_tb.sv, cycle by cycle.

Prints the number of cycles whose outputs differ, which outputs and which
bits of issue_payload differ, and the issue_valid of the patched run in those
cycles, then the first differing cycle of both runs. Exit status 0 either way;
1 if a log is short or unreadable.
"""

import sys


def load(path):
    cycles = {}
    with open(path) as f:
        for line in f:
            if line.startswith('C '):
                parts = line.split()
                cycles[int(parts[1])] = dict(item.split('=', 1) for item in parts[2:])
    return cycles


def main():
    patched, mutant = load(sys.argv[1]), load(sys.argv[2])
    if not patched or sorted(patched) != sorted(mutant):
        print('FAIL the replay logs are empty or of unlike length')
        return 1
    differ = [c for c in sorted(patched) if patched[c] != mutant[c]]
    fields, bits, valid = set(), set(), {}
    for c in differ:
        for key, value in patched[c].items():
            if mutant[c][key] != value:
                fields.add(key)
                if key == 'p':
                    x = int(value, 16) ^ int(mutant[c][key], 16)
                    bits.update(i for i in range(180) if x >> i & 1)
        valid[patched[c]['iv']] = valid.get(patched[c]['iv'], 0) + 1
    print(f'replay: {len(differ)} of {len(patched)} cycles differ')
    if differ:
        span = f'issue_payload bits {min(bits)} to {max(bits)} ({len(bits)} bits)' if bits else ''
        print(f'replay: outputs that differ: {", ".join(sorted(fields))}; {span}')
        print('replay: issue_valid of the patched run in these cycles: '
              + ', '.join(f'{k} in {v}' for k, v in sorted(valid.items())))
        c = differ[0]
        print(f'replay: first at cycle {c}')
        print('  patched: ' + ' '.join(f'{k}={v}' for k, v in patched[c].items()))
        print('  mutant:  ' + ' '.join(f'{k}={v}' for k, v in mutant[c].items()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
