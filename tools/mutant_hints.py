#!/usr/bin/env python3
"""Write the hints of a mutant proof for eqcheck.

The golden is the reference that `gatesyn ref` writes of the patched RTL (one
$dff cell for each register word), the candidate the flat netlist that
gatesyn synthesizes from the mutated RTL with its register record. Each
register bit of the record is paired with the bit of the same name in the
golden by a `map` line, except the bits that the mutant's own hints name
(`free` lines), which get the mutant's `start` and `inv` lines instead.
Nothing in the hints is believed: eqcheck checks the relation that they
state.

The mutant's hints are eqcheck's hint lines, where {A:name} stands for the
golden register bit and {B:name} for the candidate's stored value of the
register bit of that source name (`u_primary/lane_payload[86]`); a line
`free NAME` leaves that bit out of the map. A line `repeat LO HI TEXT` stands
for the line TEXT once for each bit from LO to HI, with `@` replaced by the bit.
"""

import argparse
import re
import sys


def read_golden(path):
    """Widths of the golden's wires and the words that its $dff cells store."""
    widths = {}
    stored = set()
    wire = re.compile(r'^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;')
    q_pin = re.compile(r'^\s*\.Q\((\\\S+|[\w$]+)\s*(\[[\d:]+\])?\s*\)')
    in_dff = False
    with open(path) as f:
        for line in f:
            m = wire.match(line)
            if m:
                hi, lo, name = m.groups()
                width = int(hi) - int(lo) + 1 if hi is not None else 1
                widths[name.lstrip('\\')] = (width, int(lo) if lo else 0)
                continue
            if line.lstrip().startswith('\\$dff'):
                in_dff = True
                continue
            if in_dff:
                m = q_pin.match(line)
                if m:
                    stored.add(m.group(1).lstrip('\\'))
                    in_dff = False
    return widths, stored


def read_netlist(path):
    """Output net of each flip-flop instance: (pin, net)."""
    nets = {}
    inst = re.compile(r'^\s*(DFF\w+|SDF\w+)\s+(\\\S+|[\w$]+)\s*\(')
    pin = re.compile(r'^\s*\.(QN|Q)\((\\\S+(?: )?|\w+(?:\[\d+\])?)\s*\)')
    current = None
    with open(path) as f:
        for line in f:
            m = inst.match(line)
            if m:
                current = m.group(2).lstrip('\\')
                continue
            if current is not None:
                m = pin.match(line)
                if m:
                    nets[current] = (m.group(1), m.group(2).strip())
                if line.strip().startswith(');'):
                    current = None
    return nets


def read_record(path):
    """Source name of each register bit, and its instance, pin and polarity."""
    record = {}
    with open(path) as f:
        for line in f:
            if line.startswith('#') or not line.strip():
                continue
            source, fate, instance, pin, polarity = line.rstrip('\n').split('\t')[:5]
            if fate != 'kept':
                sys.exit(f'mutant_hints: register {source} is {fate}, not kept')
            record[source] = (instance, pin, polarity)
    return record


def golden_bit(source, widths, stored):
    """The golden's name of a register bit, as word[bit] or a one-bit word."""
    name = source.replace('/', '.')
    if name in stored and widths.get(name, (1, 0))[0] == 1:
        return escape(name)
    m = re.match(r'^(.*)\[(\d+)\]$', name)
    if m and m.group(1) in stored:
        return f'{escape(m.group(1))}[{m.group(2)}]'
    sys.exit(f'mutant_hints: no golden register for {source}')


def escape(name):
    return name if re.fullmatch(r'\w+', name) else '\\' + name


def candidate_value(source, record, nets):
    """The candidate's stored value of a register bit, as a hint term."""
    instance, pin, polarity = record[source]
    if instance not in nets:
        sys.exit(f'mutant_hints: no flip-flop {instance} in the netlist')
    out_pin, net = nets[instance]
    if out_pin != pin:
        sys.exit(f'mutant_hints: {instance} drives {out_pin}, the record names {pin}')
    # The record's polarity says whether the pin holds the complement of the source
    return 'B:' + net, polarity == 'inverted'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--golden', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--mutant', help="the mutant's hint lines")
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    widths, stored = read_golden(args.golden)
    nets = read_netlist(args.netlist)
    record = read_record(args.record)

    free = set()
    mutant_lines = []
    if args.mutant:
        with open(args.mutant) as f:
            for line in f:
                text = line.strip()
                if not text or text.startswith('#'):
                    continue
                texts = [text]
                if text.startswith('repeat '):
                    parts = text.split(None, 3)
                    if len(parts) != 4 or not parts[1].isdigit() or not parts[2].isdigit():
                        sys.exit(f'mutant_hints: a repeat line needs LO HI TEXT: {text}')
                    low, high = int(parts[1]), int(parts[2])
                    texts = [parts[3].replace('@', str(bit)) for bit in range(low, high + 1)]
                for text in texts:
                    if text.startswith('free '):
                        free.add(text.split(None, 1)[1])
                        continue
                    mutant_lines.append(text)

    out = ['# Hints of a mutant proof, written by tools/mutant_hints.py',
           '# Register bits paired by name: golden (A) against the candidate (B)']
    count = 0
    for index, source in enumerate(sorted(record)):
        if source in free:
            continue
        term, inverted = candidate_value(source, record, nets)
        out.append(f'word g{index} = A:{golden_bit(source, widths, stored)}')
        out.append(f'word c{index} = {term}')
        out.append(f'map g{index} = {"~" if inverted else ""}c{index}')
        count += 1

    # The mutant's lines name register bits as {A:source} and {B:source}; each
    # becomes a word of its own, the candidate's inverted where its pin holds
    # the complement
    terms = {}

    def substitute(match):
        side, source = match.group(1), match.group(2)
        key = (side, source)
        if key not in terms:
            name = f'{side.lower()}{len(terms)}'
            if side == 'A':
                out.append(f'word {name} = A:{golden_bit(source, widths, stored)}')
                terms[key] = name
            else:
                if source not in record:
                    sys.exit(f'mutant_hints: no register {source} in the record')
                term, inverted = candidate_value(source, record, nets)
                out.append(f'word {name} = {term}')
                terms[key] = f'(~{name})' if inverted else name
        return terms[key]

    if mutant_lines:
        out.append("# The mutant's own lines")
        for text in mutant_lines:
            line = re.sub(r'\{([AB]):([^}]+)\}', substitute, text)
            out.append(line)
    for source in free:
        if source not in record:
            sys.exit(f'mutant_hints: the free register {source} is not in the record')

    with open(args.output, 'w') as f:
        f.write('\n'.join(out) + '\n')
    print(f'mutant_hints: {count} register bits mapped, {len(free)} left to the mutant\'s lines, '
          f'{len(mutant_lines)} lines of its own')


if __name__ == '__main__':
    main()
