#!/usr/bin/env python3
"""Print a rumur counterexample of brx_merge_pipeline.m as one line per cycle.

Usage: pipeline_trace.py MODEL.m VERIFIER.log
"""
import re
import sys


def constants(path):
    values = {}
    for line in open(path):
        match = re.match(r'\s+([A-Z_]+):\s*(-?\d+);', line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def states(log):
    lines = open(log).read().split('\n')
    start = next((i for i, line in enumerate(lines) if 'error trace for' in line), None)
    if start is None:
        return None, []
    message = lines[start + 2].strip()
    state = {}
    rule = None
    steps = []
    for line in lines[start + 3:]:
        if 'End of the error trace' in line:
            break
        match = re.match(r'Rule "cycle", stall: (\w+), combination: (\d+) fired', line)
        if match:
            rule = (match.group(1) == 'true', int(match.group(2)))
        elif line.strip() == '----------':
            steps.append((rule, dict(state)))
        elif re.match(r'^[a-z_]+[\[.:]', line) and ':' in line:
            key, value = line.rsplit(':', 1)
            state[key] = value
    return message, steps


def main():
    model, log = sys.argv[1], sys.argv[2]
    const = constants(model)
    carriers = const['CARRIERS']
    lengths = const['MAX_WORDS'] - const['MIN_WORDS'] + 1
    releases = 1 + (const['SPAN'] + 1) * lengths
    stamp_range = const['STAMP_RANGE']
    message, steps = states(log)
    if message is None:
        print('no counterexample in', log)
        return 1
    print('counterexample:', message)
    print('cycle 0 is the first cycle out of reset; stamps are absolute (mod %d); '
          'fragment n of carrier c is cN.n, H is its header' % stamp_range)
    print('%5s %5s %-22s %-10s %-8s %s' % ('cycle', 'stall', 'released', 'left merge',
                                             'select', 'staging per carrier / queue'))

    completed = [0] * carriers
    floor = 0
    previous = steps[0][1]

    def get(state, key):
        return state.get(key, 'Undefined')

    def name(state, prefix, c):
        ref = get(state, prefix + '.ref')
        if ref == 'Undefined':
            return '-'
        ident = 'c%d.%d' % (c, int(ref) + completed[c])
        if get(state, prefix + '.sof') == 'true':
            return ident + 'H'
        return ident + 'p' + get(state, prefix + '.index')

    for cycle, (rule, state) in enumerate(steps[1:]):
        stall, combination = rule
        released = []
        rest = combination
        known = None
        completed_now = [0] * carriers
        for c in range(carriers):
            r = rest % releases
            rest //= releases
            live_before = int(get(previous, 'carrier[%d].live' % c))
            live_after = int(get(state, 'carrier[%d].live' % c))
            new = 1 if r and get(previous, 'carrier[%d].source_left' % c) == '0' else 0
            completed_now[c] = live_before + new - live_after
            if new:
                stamp = (r - 1) // lengths
                released.append((c, stamp, const['MIN_WORDS'] + (r - 1) % lengths))
                if live_after > 0:
                    known = (stamp, int(get(state, 'carrier[%d].fragment[%d].stamp' % (c, live_after - 1))))
            elif live_after > 0 and known is None:
                ref = completed_now[c]
                if ref < live_before:
                    known = (int(get(previous, 'carrier[%d].fragment[%d].stamp' % (c, ref))),
                             int(get(state, 'carrier[%d].fragment[0].stamp' % c)))
        shift = 0 if known is None else (known[0] - known[1]) % stamp_range

        out = '-'
        selected = get(previous, 'select')
        if selected != str(carriers) and not stall:
            c = int(selected)
            out = name(previous, 'carrier[%d].staging[0]' % c, c)

        text = []
        for c, stamp, length in released:
            number = int(get(previous, 'carrier[%d].live' % c)) + completed[c]
            text.append('c%d.%d ts%d %dw' % (c, number, (stamp + floor) % stamp_range, length))
        for c in range(carriers):
            completed[c] += completed_now[c]
        floor = (floor + shift) % stamp_range

        select = get(state, 'select')
        select = 'idle' if select == str(carriers) else 'c' + select
        if get(state, 'header_pending') == 'true':
            select += '*'
        columns = []
        for c in range(carriers):
            prefix = 'carrier[%d]' % c
            count = int(get(state, prefix + '.staging_count'))
            words = [name(state, prefix + '.staging[%d]' % q, c) for q in range(count)]
            queue = [str((int(get(state, prefix + '.queue[%d]' % q)) + floor) % stamp_range)
                     for q in range(int(get(state, prefix + '.queue_count')))]
            flight = []
            if get(state, prefix + '.out_valid') == 'true':
                flight.append('out ' + name(state, prefix + '.out_word', c))
            if get(state, prefix + '.read_valid') == 'true':
                flight.append('rd ' + name(state, prefix + '.read_word', c))
            columns.append('c%d [%s] q[%s] %s hb%s cc%s' % (
                c, ' '.join(words), ','.join(queue), ' '.join(flight),
                get(state, prefix + '.head_count'), get(state, prefix + '.credit_count')))
        print('%5d %5s %-22s %-10s %-8s %s' % (cycle, 'yes' if stall else '', ', '.join(text),
                                               out, select, ' | '.join(columns)))
        previous = state
    print('the error is raised in cycle %d, whose line shows the registers written before it'
          % (len(steps) - 2))
    return 0


if __name__ == '__main__':
    sys.exit(main())
