#!/usr/bin/env python3
"""Copy of a macro's Liberty view without its internal power.

The requirements take the macros' power in the static drop at 2.0 mW for
each 256x128 macro and 0.8 mW for each 64x64 one. Sign-off adds
power.macro_mw to what the macro's Liberty view draws, and the kit's views
carry internal power on every pin, so release 1.2's configuration reads
these copies, whose timing is the kit's.
"""
import argparse
import re
import sys


def strip_internal_power(text):
    """Text without its internal_power groups, and how many there were."""
    out = []
    position = 0
    count = 0
    for match in re.finditer(r'\binternal_power\s*\(\s*\)\s*\{', text):
        if match.start() < position:
            continue
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            raise ValueError(f'internal_power group at offset {match.start()} never closes')
        line_start = text.rfind('\n', 0, match.start()) + 1
        out.append(text[position:line_start])
        line_end = text.find('\n', end)
        position = len(text) if line_end < 0 else line_end + 1
        count += 1
    out.append(text[position:])
    return ''.join(out), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('target')
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    stripped, count = strip_internal_power(text)
    if count == 0:
        sys.exit(f'macro_power_views: {args.source} has no internal_power group')
    if stripped.count('{') != stripped.count('}'):
        sys.exit(f'macro_power_views: braces of {args.target} do not balance')
    if re.search(r'\b(rise|fall)_power\b', stripped):
        sys.exit(f'macro_power_views: power tables outside internal_power groups in {args.source}')
    with open(args.target, 'w') as handle:
        handle.write(f'/* {args.source} without its {count} internal_power groups, written by flow/power/macro_power_views.py */\n')
        handle.write(stripped)
    print(f'macro_power_views: {args.target}, {count} internal_power groups left out')


if __name__ == '__main__':
    main()
