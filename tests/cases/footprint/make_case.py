#!/usr/bin/env python3
# usage: make_case.py CASE LEF OUT
# Writes a copy of LEF with one fault. Exits 1 when the LEF lacks what the case changes, so
# that no case passes on an unchanged copy.
import re
import sys

RECT = re.compile(r'^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;\s*)$')


def pin_lines(lines, name):
    start = lines.index(f'  PIN {name}')
    end = lines.index(f'  END {name}', start)
    return start, end


def shift(line, dx, dy):
    match = RECT.match(line)
    left, bottom, right, top = (float(value) for value in match.group(2, 3, 4, 5))
    values = [left + dx, bottom + dy, right + dx, top + dy]
    return match.group(1) + ' '.join(f'{value:.3f}' for value in values) + match.group(6)


def first_rect(lines, name):
    start, end = pin_lines(lines, name)
    return next(index for index in range(start, end) if RECT.match(lines[index]))


def moved_pin(lines):
    # two M4 tracks north, short of the next sample pin
    index = first_rect(lines, 'sample0[3]')
    lines[index] = shift(lines[index], 0, 0.096)


def moved_strap(lines):
    # one VDD strap by one M7 track
    index = first_rect(lines, 'VDD')
    lines[index] = shift(lines[index], 0.064, 0)


def swapped_pins(lines):
    first, second = first_rect(lines, 'sample0[3]'), first_rect(lines, 'sample0[4]')
    lines[first], lines[second] = lines[second], lines[first]


def layer(lines):
    start, end = pin_lines(lines, 'ahb_haddr[4]')
    index = lines.index('      LAYER M5 ;', start, end)
    lines[index] = '      LAYER M4 ;'


def missing_pin(lines):
    start, end = pin_lines(lines, 'res_valid[0]')
    del lines[start:end + 1]


def covered_column(lines):
    # a 1 um wide M7 obstruction in the middle of column 5 (x 65.520 to 69.616)
    start = lines.index('  OBS')
    index = lines.index('    LAYER M7 ;', start)
    lines.insert(index + 1, '     RECT  67.000 60.000 68.000 70.000 ;')


def size(lines):
    index = next(index for index, line in enumerate(lines) if line.startswith('  SIZE '))
    width, height = re.fullmatch(r'\s*SIZE (\S+) BY (\S+) ;', lines[index]).groups()
    lines[index] = f'  SIZE {width} BY {float(height) - 0.048:.3f} ;'


def unparsed(lines):
    index = first_rect(lines, 'clk_smp')
    lines.insert(index + 1, '        RECT  0 67.488 0.084 ;')


CASES = {
    'moved_pin': moved_pin,
    'moved_strap': moved_strap,
    'swapped_pins': swapped_pins,
    'layer': layer,
    'missing_pin': missing_pin,
    'covered_column': covered_column,
    'size': size,
    'unparsed': unparsed,
}


def main():
    case, lef, out = sys.argv[1:4]
    with open(lef) as file:
        lines = file.read().split('\n')
    original = list(lines)
    try:
        CASES[case](lines)
    except (KeyError, ValueError, StopIteration, AttributeError) as error:
        print(f'{case}: cannot make the case from {lef}: {error!r}')
        return 1
    if lines == original:
        print(f'{case}: the copy is unchanged')
        return 1
    with open(out, 'w') as file:
        file.write('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
