#!/usr/bin/env python3
# ==============================================================================
# saif_pins.py  Simulator SAIF cut to a window and annotated on cell pins
# ==============================================================================

import argparse
import re
import sys

# The shared netlist reader leaves no byte-code beside the sources
sys.dont_write_bytecode = True
from scan_trace import bits, read_netlist  # noqa: E402

ENTRY_RE = re.compile(r'^(\s*)\((\S+) (\(T0 \d+\).*)$')
TIMES_RE = re.compile(r'\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)')


def escape(name):
    return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)


def plain(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def main():
    parser = argparse.ArgumentParser(description='Prepare a simulator SAIF for OpenSTA')
    parser.add_argument('--top', required=True, help='module of the dumped scope')
    parser.add_argument('--scope', action='append', required=True, help='instance path of that module in the dump')
    parser.add_argument('--from-ns', type=float, required=True, help='start of the dumped window')
    parser.add_argument('--to-ns', type=float, required=True, help='end of the dumped window')
    parser.add_argument('--netlist', action='append', default=[])
    parser.add_argument('source')
    parser.add_argument('target')
    options = parser.parse_args()

    modules = read_netlist(options.netlist)
    scopes = [scope.split('/') for scope in options.scope]

    with open(options.source) as handle:
        lines = handle.read().split('\n')
    value, unit = re.search(r'\(TIMESCALE\s*(\d+)\s*(\w+)\)', '\n'.join(lines[:20])).groups()
    scale = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}[unit] * int(value)
    length = round((options.to_ns - options.from_ns) / scale)

    # The dump counts its duration, and so the time at 0, from the start of the
    # run. Both are cut to the window.
    def times(text):
        high, floating, unknown = (int(number) for number in TIMES_RE.search(text).groups())
        return TIMES_RE.sub(f'(T0 {length - high - floating - unknown}) (T1 {high}) (TZ {floating}) (TX {unknown})', text)

    # Open groups: an instance, with its netlist module, nets and cells seen,
    # or the list of an instance's nets
    stack = []
    path = []
    output = []
    added = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('(DURATION'):
            output.append(f'(DURATION {length})')
            continue
        if stripped.startswith('(INSTANCE '):
            name = plain(stripped.split(' ', 1)[1])
            path.append(name)
            module = None
            if path in scopes:
                module = options.top
            elif stack and stack[-1]['module'] is not None:
                parent = modules[stack[-1]['module']]
                for kind, instance, _ in parent.instances:
                    if instance == name and kind in modules:
                        module = kind
                        break
            if stack and stack[-1]['module'] is not None:
                stack[-1]['seen'].add(name)
            stack.append({'kind': 'instance', 'module': module, 'nets': {}, 'seen': set()})
            output.append(line.replace(stripped, '(INSTANCE ' + escape(name)))
            continue
        if stripped == '(NET':
            stack.append({'kind': 'net'})
            output.append(line)
            continue
        if stripped == ')' and stack:
            group = stack.pop()
            if group['kind'] == 'instance':
                path.pop()
                if group['module'] is not None:
                    added += pins(modules[group['module']], group, line, output)
            output.append(line)
            continue
        match = ENTRY_RE.match(line)
        if match:
            indent, name, rest = match.groups()
            rest = times(rest)
            if stack and stack[-1]['kind'] == 'net' and len(stack) > 1 and stack[-2]['kind'] == 'instance':
                stack[-2]['nets'][plain(name)] = rest
            output.append(f'{indent}({escape(plain(name))} {rest}')
            continue
        output.append(line)

    with open(options.target, 'w') as handle:
        handle.write('\n'.join(output))
    print(f'{added} cell pins annotated from their nets')
    return 0


def pins(module, group, line, output):
    """Cell instances missing from the dump, each pin with its net's activity."""
    indent = line[:len(line) - len(line.lstrip())] + ' '
    count = 0
    for kind, instance, connections in module.instances:
        if instance in group['seen']:
            continue
        entries = []
        for pin, items in connections.items():
            nets = bits(module, items)
            if len(nets) != 1 or nets[0] not in group['nets']:
                continue
            entries.append(f'{indent}   ({pin} {group["nets"][nets[0]]}')
        if entries:
            output.append(f'{indent}(INSTANCE {escape(instance)}')
            output.append(f'{indent} (NET')
            output.extend(entries)
            output.append(f'{indent} )')
            output.append(f'{indent})')
            count += len(entries)
    return count


if __name__ == '__main__':
    sys.exit(main())
