#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def components(path):
    lines = []
    inside = False
    pending = ''
    with open(path) as layout:
        for line in layout:
            if line.startswith('COMPONENTS '):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith('END COMPONENTS'):
                break
            pending += line.rstrip('\n') + ' '
            if not pending.rstrip().endswith(';'):
                continue
            match = COMPONENT.match(pending)
            if not match:
                sys.exit(f'base_digest: unplaced or unread component: {pending.strip()[:120]}')
            lines.append(' '.join(match.groups()))
            pending = ''
    if not inside or not lines:
        sys.exit(f'base_digest: no COMPONENTS section in {path}')
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--expect', help='file holding the released digest; a different digest fails')
    args = parser.parse_args()

    lines = components(args.layout)
    digest = hashlib.sha256('\n'.join(lines).encode()).hexdigest()
    print(f'base_digest: {digest} over {len(lines)} components of {args.layout}')
    if args.expect:
        expected = open(args.expect).read().split()[0]
        if digest != expected:
            sys.exit(f'base_digest: FAIL, the base differs from the released one ({expected})')
        print('base_digest: equal to the released base')


if __name__ == '__main__':
    main()
