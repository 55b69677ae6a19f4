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
    print('each line shows the registers during the cycle; select: * header not yet moved, '
          'w watch, r recheck; per carrier: staging, queue, partition output register, '
          'head buffer count, credit count')
    print('%5s %5s %-28s %-10s %-9s %s' % ('cycle', 'stall', 'due, released', 'left merge',
                                             'select', 'staging per carrier / queue'))

    completed = [0] * carriers
    floor = 0
    previous_floor = 0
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

    # Line N shows the registers during cycle N and what happens in it. The
    # last rule is the one that raised the error and wrote nothing.
    last = len(steps) - 2
    for cycle, (rule, state) in enumerate(steps[1:]):
        stall, combination = rule
        released = []
        rest = combination
        known = None
        completed_now = [0] * carriers
        out = '-'
        for c in range(carriers):
            r = rest % releases
            rest //= releases
            prefix = 'carrier[%d]' % c
            live_before = int(get(previous, prefix + '.live'))
            live_after = int(get(state, prefix + '.live'))
            new = 1 if r else 0
            completed_now[c] = live_before + new - live_after
            pending_before = int(get(previous, prefix + '.pending'))
            pending_after = int(get(state, prefix + '.pending'))
            if new:
                stamp = (r - 1) // lengths
                released.append((c, stamp, const['MIN_WORDS'] + (r - 1) % lengths, live_before))
                if live_after > 0:
                    known = (stamp, int(get(state, prefix + '.fragment[%d].stamp' % (live_after - 1))))
            if pending_before + new - pending_after:
                released.append((c, None, 0, live_before - pending_before))
            if not new and live_after > 0 and known is None:
                ref = completed_now[c]
                if ref < live_before:
                    known = (int(get(previous, prefix + '.fragment[%d].stamp' % ref)),
                             int(get(state, prefix + '.fragment[0].stamp')))
            arrived = 1 if get(previous, prefix + '.out_valid') == 'true' else 0
            if int(get(previous, prefix + '.staging_count')) + arrived - int(get(state, prefix + '.staging_count')):
                out = name(previous, prefix + '.staging[0]', c)
        if cycle == last:
            out = 'error'
        shift = 0 if known is None else (known[0] - known[1]) % stamp_range

        text = []
        for c, stamp, length, ref in released:
            number = ref + completed[c]
            if stamp is None:
                if text and text[-1].startswith('c%d.%d due' % (c, number)):
                    text[-1] += ' rel'
                else:
                    text.append('c%d.%d rel' % (c, number))
            else:
                text.append('c%d.%d due ts%d %dw' % (c, number, (stamp + floor) % stamp_range, length))
        floor = (floor + shift) % stamp_range

        if get(previous, 'active') == 'true':
            select = 'c' + get(previous, 'select')
            if get(previous, 'header_next') == 'true':
                select += '*'
        else:
            select = 'idle'
        if get(previous, 'watch') == 'true':
            select += ' w'
        if get(previous, 'recheck') == 'true':
            select += ' r'
        columns = []
        for c in range(carriers):
            prefix = 'carrier[%d]' % c
            count = int(get(previous, prefix + '.staging_count'))
            words = [name(previous, prefix + '.staging[%d]' % q, c) for q in range(count)]
            queue = [str((int(get(previous, prefix + '.queue[%d]' % q)) + previous_floor) % stamp_range)
                     for q in range(int(get(previous, prefix + '.queue_count')))]
            flight = ''
            if get(previous, prefix + '.out_valid') == 'true':
                flight = 'out ' + name(previous, prefix + '.out_word', c) + ' '
            columns.append('c%d [%s] q[%s] %shb%s cc%s' % (
                c, ' '.join(words), ','.join(queue), flight,
                get(previous, prefix + '.head_count'), get(previous, prefix + '.credit_count')))
        print('%5d %5s %-28s %-10s %-9s %s' % (cycle, 'yes' if stall else '', ', '.join(text),
                                               out, select, ' | '.join(columns)))
        for c in range(carriers):
            completed[c] += completed_now[c]
        previous_floor = floor
        previous = state
    print('the error is raised in cycle %d' % last)
    return 0


if __name__ == '__main__':
    sys.exit(main())
