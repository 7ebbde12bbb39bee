#!/usr/bin/env python3
"""pack_reference.py    arrays of the reference in the netlist's packed form

Usage: pack_reference.py REFERENCE.v OUT.v ARRAY:DEPTHxWIDTH ...

The 1.6 GHz grade declares some arrays packed (logic [DEPTH-1:0][WIDTH-1:0]),
where revision 1's RTL declares them unpacked (logic [WIDTH-1:0] x [DEPTH]).
The reference written from that RTL holds one wire for each word,
\\x[P] [WIDTH-1:0]; the grade's netlist and its synthesis stages name each
register by its flat bit, x[P*WIDTH+B]. This script replaces each listed
array's word wires by one wire \\x [DEPTH*WIDTH-1:0] and each word by its
slice, so that the proof against revision 1's RTL can pair the registers by
name and follow the grade's synthesis stages.

Only wire names change; cells and connections stay as they are. The proof
still compares every paired register's next state, so a wrong pairing makes
it fail, not pass.

It fails when a listed array has not one declaration of WIDTH bits for each
of its DEPTH words, when a word is used otherwise than whole, when the
packed name is taken already, or when an argument cannot be read.
"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[2])
        return 1
    source, target = argv[1], argv[2]
    arrays = {}
    for argument in argv[3:]:
        match = re.fullmatch(r'([\w.\[\]]+):(\d+)x(\d+)', argument)
        if not match:
            print(f'PACK FAIL: cannot read the array {argument!r} (NAME:DEPTHxWIDTH)')
            return 1
        arrays[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    with open(source) as handle:
        text = handle.read()

    problems = []
    counts = {}
    for name, (depth, width) in arrays.items():
        escaped = re.escape(name)
        if re.search(r'\\' + escaped + r'\s', text):
            problems.append(f'{name}: the packed name is taken already')
            continue
        declaration = re.compile(r'^\s*wire\s+\[(\d+):0\]\s+\\' + escaped + r'\[(\d+)\]\s+;\n', re.M)
        words = {}
        for match in declaration.finditer(text):
            words.setdefault(int(match.group(2)), []).append(int(match.group(1)) + 1)
        if sorted(words) != list(range(depth)) or any(sizes != [width] for sizes in words.values()):
            problems.append(f'{name}: declarations {dict(sorted(words.items()))}, '
                            f'not one of {width} bits for each of {depth} words')
            continue
        first = True

        def declare(match):
            nonlocal first
            if first:
                first = False
                return f'  wire [{depth * width - 1}:0] \\{name} ;\n'
            return ''

        text = declaration.sub(declare, text)

        # A whole word: the escaped name, its closing space, then no select
        use = re.compile(r'\\' + escaped + r'\[(\d+)\] (?!\s*\[)')
        counts[name] = 0

        def slice_of(match):
            word = int(match.group(1))
            counts[name] += 1
            return f'\\{name} [{word * width + width - 1}:{word * width}] '

        text = use.sub(slice_of, text)
        left = re.findall(r'\\' + escaped + r'\[\d+\]', text)
        if left:
            problems.append(f'{name}: {len(left)} uses of a word that are not whole, such as {left[0]}')
        if counts[name] == 0:
            problems.append(f'{name}: no use of a word found')

    if problems:
        for problem in problems[:5]:
            print(f'PACK FAIL: {problem}')
        if len(problems) > 5:
            print(f'PACK FAIL: and {len(problems) - 5} more')
        return 1

    with open(target, 'w') as handle:
        handle.write(text)
    summary = ', '.join(f'{name} {arrays[name][0]} x {arrays[name][1]} ({counts[name]} uses)' for name in arrays)
    print(f'PACK PASS ({summary})')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
