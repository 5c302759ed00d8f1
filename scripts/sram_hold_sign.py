#!/usr/bin/env python3
# The constraints derate the macros' hold checks by the early factor 0.90, which raises a negative hold
# requirement and lowers a positive one, so every hold value of each view must be negative.
import argparse
import re
import sys


def hold_values(path):
    text = open(path).read()
    values = []
    for match in re.finditer(r'timing_type\s*:\s*"?(\w+)"?\s*;', text):
        if not match.group(1).startswith('hold_'):
            continue
        depth = 0
        start = text.rfind('timing', 0, match.start())
        body = text[text.index('{', start):]
        for position, character in enumerate(body):
            depth += {'{': 1, '}': -1}.get(character, 0)
            if depth == 0:
                body = body[:position]
                break
        tables = re.findall(r'values\s*\(([^;]*)\)\s*;', body)
        if not tables:
            sys.exit(f'sram hold: {path}: a hold arc at offset {match.start()} has no values')
        for table in tables:
            for word in re.split(r'[\s,"\\]+', table):
                if not word:
                    continue
                try:
                    values.append(float(word))
                except ValueError:
                    sys.exit(f'sram hold: {path}: unparsed value {word!r}')
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views', nargs='+')
    arguments = parser.parse_args()
    status = 0
    for path in arguments.views:
        try:
            values = hold_values(path)
        except OSError as error:
            sys.exit(f'sram hold: {error}')
        if not values:
            print(f'sram hold: {path}: no hold arc')
            status = 1
            continue
        high = max(values)
        verdict = 'every value negative' if high < 0 else 'a value not negative'
        print(f'sram hold: {path}: {len(values)} hold values from {min(values):.4f} to {high:.4f} ns, {verdict}')
        if high >= 0:
            status = 1
    sys.exit(status)


if __name__ == '__main__':
    main()
