"""Trunk widening trial (doc/clock_trunk.rst, section Shared branches and the wide rule).

Writes a copy of a routed DEF in which every M6 and M7 segment of the nets that carry the trunk's routing rule
(NONDEFAULTRULE clock_trunk) loses its TAPER keyword, so that it takes the rule's double width. The router
draws these segments at the layer's own width. Segments with a RECT patch are left as they are.

Usage: python3 flow/trials/trunk_widen.py ROUTED.def WIDENED.def
"""
import re
import sys

SEGMENT = re.compile(r'^(\s+(?:\+ ROUTED|NEW) M[67]) TAPER (\( [^R]*)$')


def widen(source, target):
    nets = 0
    segments = 0
    in_nets = False
    block = []

    def flush(out):
        nonlocal nets, segments, block
        if block and any('NONDEFAULTRULE clock_trunk' in line for line in block):
            nets += 1
            for index, line in enumerate(block):
                match = SEGMENT.match(line)
                if match:
                    block[index] = match.group(1) + ' ' + match.group(2)
                    segments += 1
        out.writelines(block)
        block = []

    with open(source) as src, open(target, 'w') as out:
        for line in src:
            if line.startswith('NETS '):
                in_nets = True
                out.write(line)
            elif line.startswith('END NETS'):
                flush(out)
                in_nets = False
                out.write(line)
            elif not in_nets:
                out.write(line)
            else:
                if re.match(r'^\s*- ', line):
                    flush(out)
                block.append(line)
    if not nets or not segments:
        sys.exit(f'trunk_widen: {nets} nets with the trunk rule and {segments} segments in {source}')
    print(f'trunk_widen: {nets} nets with the trunk rule, {segments} M6 and M7 segments widened')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    widen(sys.argv[1], sys.argv[2])
