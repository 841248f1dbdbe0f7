#!/usr/bin/env python3
"""Port timing of a Liberty view by port group, in ps: the range of the setup and hold constraints of the
inputs, of the clock-to-output delay of the outputs at the load index nearest 10 fF, and of the clock tree
path of each clock."""
import re
import sys
from collections import defaultdict


def summary(path):
    text = open(path).read()
    groups = defaultdict(lambda: defaultdict(list))
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        group = re.sub(r'\[\d+\]$', '', pin)
        group = re.sub(r'_[xy][iq]$', '_*', group)
        for timing in re.findall(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            if kind and kind.group(1) in ('min_clock_tree_path', 'max_clock_tree_path'):
                values = [float(v) for v in re.findall(r'values\("([-0-9.]+)"\)', timing)]
                groups[group][('-', kind.group(1))].extend(values)
                continue
            related = re.search(r'related_pin\s*:\s*"(\w+)"', timing)
            if not kind or not related:
                raise SystemExit(f'VIEWS SUMMARY FAIL: unparsed arc of {pin} in {path}')
            kind = kind.group(1)
            if kind in ('setup_rising', 'hold_rising'):
                values = [float(v) for v in re.findall(r'values\("([-0-9.]+)"\)', timing)]
                groups[group][(related.group(1), kind)].extend(values)
            elif kind == 'rising_edge':
                for table in re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{(.*?)\}', timing, re.S):
                    index = [float(v) for v in re.search(r'index_1\("([^"]+)"\)', table).group(1).split(',')]
                    values = [float(v) for v in re.search(r'values\("([^"]+)"\)', table).group(1).split(',')]
                    nearest = min(range(len(index)), key=lambda i: abs(index[i] - 10.0))
                    groups[group][(related.group(1), 'clock_to_output')].append(values[nearest])
    if not groups:
        raise SystemExit(f'VIEWS SUMMARY FAIL: no pin in {path}')
    for group in sorted(groups):
        for (related, kind), values in sorted(groups[group].items()):
            print(f'{group:16s} {related:5s} {kind:19s} {min(values):9.1f} {max(values):9.1f}')


for path in sys.argv[1:]:
    print(f'== {path}')
    summary(path)
