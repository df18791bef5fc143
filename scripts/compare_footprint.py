#!/usr/bin/env python3
# usage: compare_footprint.py record LEF OUT [--source TEXT]
#        compare_footprint.py compare RECORD LEF
import argparse
import hashlib
import json
import re
import shlex
import sys

NUMBER = r'(-?\d+(?:\.\d+)?)'
RECT = re.compile(r'RECT\s+' + r'\s+'.join([NUMBER] * 4) + r'\s*;$')
EDGES = ('west', 'east', 'south', 'north')


class Unparsed(Exception):
    pass


def parse_lef(path):
    """one macro of a block LEF, with every coordinate in database units"""
    with open(path) as file:
        lines = file.read().split('\n')
    macro = {'name': None, 'class': None, 'foreign': None, 'origin': None, 'size': None,
             'pins': [], 'obstructions': {}}
    units = None
    unparsed = []
    stack = []
    pin = None
    layer = None
    macros = 0

    def dbu(text):
        if units is None:
            raise Unparsed('coordinate before DATABASE MICRONS')
        value = float(text) * units
        if abs(value - round(value)) > 1e-6:
            raise Unparsed('coordinate off the database grid')
        return round(value)

    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if line == '' or line.startswith('#'):
            continue
        words = line.split()
        context = stack[-1] if stack else 'library'
        try:
            if context == 'library':
                if re.fullmatch(r'VERSION\s+[\d.]+\s*;', line):
                    pass
                elif re.fullmatch(r'BUSBITCHARS\s+"\[\]"\s*;', line) or re.fullmatch(r'DIVIDERCHAR\s+"/"\s*;', line):
                    pass
                elif line == 'UNITS':
                    stack.append('units')
                elif words[0] == 'MACRO' and len(words) == 2:
                    macros += 1
                    if macros > 1:
                        raise Unparsed('a second macro')
                    macro['name'] = words[1]
                    stack.append('macro')
                elif line == 'END LIBRARY':
                    stack.append('done')
                else:
                    raise Unparsed('unknown statement')
            elif context == 'units':
                match = re.fullmatch(r'DATABASE\s+MICRONS\s+(\d+)\s*;', line)
                if match:
                    units = int(match.group(1))
                elif line == 'END UNITS':
                    stack.pop()
                else:
                    raise Unparsed('unknown unit')
            elif context == 'macro':
                match = re.fullmatch(r'SIZE\s+' + NUMBER + r'\s+BY\s+' + NUMBER + r'\s*;', line)
                if match:
                    macro['size'] = [dbu(match.group(1)), dbu(match.group(2))]
                elif re.fullmatch(r'CLASS\s+\w+\s*;', line):
                    macro['class'] = words[1]
                elif re.fullmatch(r'FOREIGN\s+\S+\s+' + NUMBER + r'\s+' + NUMBER + r'\s*;', line):
                    macro['foreign'] = [words[1], dbu(words[2]), dbu(words[3])]
                elif re.fullmatch(r'ORIGIN\s+' + NUMBER + r'\s+' + NUMBER + r'\s*;', line):
                    macro['origin'] = [dbu(words[1]), dbu(words[2])]
                elif words[0] == 'PIN' and len(words) == 2:
                    pin = {'name': words[1], 'direction': None, 'use': None, 'shapes': []}
                    stack.append('pin')
                elif line == 'OBS':
                    layer = None
                    stack.append('obstruction')
                elif words == ['END', macro['name']]:
                    stack.pop()
                else:
                    raise Unparsed('unknown macro statement')
            elif context == 'pin':
                if re.fullmatch(r'DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)\s*;', line):
                    pin['direction'] = words[1]
                elif re.fullmatch(r'USE\s+(SIGNAL|POWER|GROUND|CLOCK|ANALOG)\s*;', line):
                    pin['use'] = words[1]
                elif line == 'PORT':
                    layer = None
                    stack.append('port')
                elif words == ['END', pin['name']]:
                    macro['pins'].append(pin)
                    pin = None
                    stack.pop()
                else:
                    raise Unparsed('unknown pin statement')
            elif context in ('port', 'obstruction'):
                match = re.fullmatch(r'LAYER\s+(\S+)\s*;', line)
                rectangle = RECT.fullmatch(line)
                if match:
                    layer = match.group(1)
                    if context == 'obstruction':
                        macro['obstructions'].setdefault(layer, [])
                elif rectangle and layer is not None:
                    left, bottom, right, top = (dbu(value) for value in rectangle.groups())
                    box = [min(left, right), min(bottom, top), max(left, right), max(bottom, top)]
                    if context == 'port':
                        pin['shapes'].append([layer, *box])
                    else:
                        macro['obstructions'][layer].append(box)
                elif line == 'END':
                    stack.pop()
                else:
                    raise Unparsed('not a layer or a rectangle')
            else:
                raise Unparsed('text after END LIBRARY')
        except Unparsed as reason:
            unparsed.append(f'line {number}: {reason}: {line}')

    if macros == 0:
        unparsed.append('no macro')
    elif stack not in (['done'], []):
        unparsed.append(f'file ends inside {stack[-1]}')
    if macro['size'] is None:
        unparsed.append('no SIZE statement')
    macro['units'] = units
    return macro, unparsed


def open_columns(obstructions, size):
    """x intervals that no M7 obstruction touches over the whole height of the die"""
    width = size[0]
    spans = sorted((box[0], box[2]) for box in obstructions.get('M7', []))
    columns = []
    left = 0
    for span_left, span_right in spans:
        if span_left > left:
            columns.append([left, span_left])
        left = max(left, span_right)
    if left < width:
        columns.append([left, width])
    return columns


def pin_edge(shapes, size):
    """the die edge that the pin's first shape touches"""
    if not shapes:
        return None
    _, left, bottom, right, top = shapes[0]
    touches = {'west': left <= 0, 'east': right >= size[0], 'south': bottom <= 0, 'north': top >= size[1]}
    edges = [edge for edge in EDGES if touches[edge]]
    return edges[0] if len(edges) == 1 else None


def footprint(macro):
    return {
        'units': macro['units'],
        'macro': macro['name'],
        'class': macro['class'],
        'foreign': macro['foreign'],
        'origin': macro['origin'],
        'size': macro['size'],
        'columns': open_columns(macro['obstructions'], macro['size']),
        'obstruction_layers': list(macro['obstructions']),
        'pins': macro['pins'],
    }


def decimals(units):
    for places in range(10):
        if 10 ** places % units == 0:
            return places
    raise ValueError(f'DATABASE MICRONS {units} has no exact decimal form')


def write_record(lef, out, source, argv):
    macro, unparsed = parse_lef(lef)
    if unparsed:
        for line in unparsed:
            print(f'  unparsed {line}')
        print(f'FAIL: {lef} not recorded, {len(unparsed)} lines not parsed')
        return 1
    data = footprint(macro)
    places = decimals(data['units'])

    def um(value):
        return f'{value / data["units"]:.{places}f}'

    def coordinates(values):
        return '[' + ', '.join(um(value) for value in values) + ']'

    with open(lef, 'rb') as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    lines = ['{']
    lines.append(f'  "generated": {json.dumps("by scripts/compare_footprint.py record from the LEF named in source; regenerate, never edit")},')
    lines.append(f'  "source": {json.dumps(source or lef)},')
    lines.append(f'  "command": {json.dumps(shlex.join(argv))},')
    lines.append(f'  "lef_sha256": "{digest}",')
    lines.append(f'  "units": {data["units"]},')
    lines.append(f'  "macro": {json.dumps(data["macro"])},')
    lines.append(f'  "class": {json.dumps(data["class"])},')
    foreign = data['foreign']
    lines.append('  "foreign": ' + ('null' if foreign is None else f'[{json.dumps(foreign[0])}, {um(foreign[1])}, {um(foreign[2])}]') + ',')
    origin = data['origin']
    lines.append('  "origin": ' + ('null' if origin is None else coordinates(origin)) + ',')
    lines.append(f'  "size": {coordinates(data["size"])},')
    lines.append(f'  "obstruction_layers": {json.dumps(data["obstruction_layers"])},')
    lines.append('  "columns": [')
    lines.append(',\n'.join(f'    {coordinates(column)}' for column in data['columns']))
    lines.append('  ],')
    lines.append('  "pins": [')
    pins = []
    for pin in data['pins']:
        shapes = ', '.join(f'[{json.dumps(shape[0])}, ' + ', '.join(um(value) for value in shape[1:]) + ']'
                           for shape in pin['shapes'])
        pins.append(f'    {{"name": {json.dumps(pin["name"])}, "direction": {json.dumps(pin["direction"])}, '
                    f'"use": {json.dumps(pin["use"])}, "shapes": [{shapes}]}}')
    lines.append(',\n'.join(pins))
    lines.append('  ]')
    lines.append('}')
    with open(out, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    shape_count = sum(len(pin['shapes']) for pin in data['pins'])
    print(f'PASS: {out} written from {lef}: {um(data["size"][0])} x {um(data["size"][1])} um, '
          f'{len(data["pins"])} pins with {shape_count} shapes, {len(data["columns"])} open M7 columns')
    return 0


def read_record(path):
    with open(path) as file:
        record = json.load(file)
    units = record['units']

    def dbu(value):
        return round(value * units)

    shapes_ok = all(len(shape) == 5 for pin in record['pins'] for shape in pin['shapes'])
    if not isinstance(units, int) or not shapes_ok:
        raise ValueError('malformed record')
    foreign = record['foreign']
    return {
        'units': units,
        'macro': record['macro'],
        'class': record['class'],
        'foreign': None if foreign is None else [foreign[0], dbu(foreign[1]), dbu(foreign[2])],
        'origin': None if record['origin'] is None else [dbu(value) for value in record['origin']],
        'size': [dbu(value) for value in record['size']],
        'columns': [[dbu(value) for value in column] for column in record['columns']],
        'obstruction_layers': record['obstruction_layers'],
        'pins': [{'name': pin['name'], 'direction': pin['direction'], 'use': pin['use'],
                  'shapes': [[shape[0]] + [dbu(value) for value in shape[1:]] for shape in pin['shapes']]}
                 for pin in record['pins']],
    }


def compare(record_path, lef):
    try:
        expected = read_record(record_path)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f'FAIL: record {record_path} not read: {error}')
        return 1
    macro, unparsed = parse_lef(lef)
    differences = [f'unparsed {line}' for line in unparsed]
    if macro['units'] is not None and macro['units'] != expected['units']:
        differences.append(f'units changed: DATABASE MICRONS {expected["units"]} to {macro["units"]}')
    units = expected['units']
    places = decimals(units)

    def um(value):
        return f'{value / units:.{places}f}'

    def point(values):
        return ' '.join(um(value) for value in values)

    def area(values):
        return f'{um(values[0])} x {um(values[1])} um'

    if macro['size'] is None:
        actual = None
    else:
        actual = footprint(macro)

    if actual is not None:
        for field in ('macro', 'class', 'foreign', 'origin'):
            if actual[field] != expected[field]:
                differences.append(f'{field} changed: {expected[field]} to {actual[field]}')
        if actual['size'] != expected['size']:
            differences.append(f'size changed: {area(expected["size"])} to {area(actual["size"])}')

        for layer in expected['obstruction_layers']:
            if layer not in actual['obstruction_layers']:
                differences.append(f'obstruction layer missing: {layer}')
        for layer in actual['obstruction_layers']:
            if layer not in expected['obstruction_layers']:
                differences.append(f'obstruction layer added: {layer}')

        # reserved M7 columns
        open_now = actual['columns']
        m7 = macro['obstructions'].get('M7', [])
        for index, (left, right) in enumerate(expected['columns']):
            if [left, right] in open_now:
                continue
            wider = [column for column in open_now if column[0] <= left and column[1] >= right]
            if wider:
                differences.append(f'column widened: column {index} at x {um(left)} to {um(right)} '
                                   f'is open from {um(wider[0][0])} to {um(wider[0][1])}')
                continue
            blocking = [box for box in m7 if box[0] < right and box[2] > left]
            first = f', first M7 obstruction {point(blocking[0])}' if blocking else ''
            differences.append(f'column closed: column {index} at x {um(left)} to {um(right)}{first}')
        for left, right in open_now:
            if not any(left < column[1] and right > column[0] for column in expected['columns']):
                differences.append(f'column opened: M7 open from x {um(left)} to {um(right)}')

        # pins
        found = {pin['name']: pin for pin in actual['pins']}
        wanted = {pin['name'] for pin in expected['pins']}
        moved = set()
        for pin in expected['pins']:
            name = pin['name']
            if name not in found:
                differences.append(f'pin missing: {name}')
                continue
            other = found[name]
            for field in ('direction', 'use'):
                if other[field] != pin[field]:
                    differences.append(f'pin {field} changed: {name} {pin[field]} to {other[field]}')
            before, after = pin['shapes'], other['shapes']
            if before == after:
                continue
            moved.add(name)
            if [shape[0] for shape in before] != [shape[0] for shape in after]:
                differences.append(f'pin layer changed: {name} {" ".join(shape[0] for shape in before)} '
                                   f'to {" ".join(shape[0] for shape in after)}')
            elif sorted(before) == sorted(after):
                differences.append(f'pin shapes reordered: {name}')
            elif all(old[3] - old[1] == new[3] - new[1] and old[4] - old[2] == new[4] - new[2]
                     for old, new in zip(before, after)):
                changed = [(old, new) for old, new in zip(before, after) if old != new]
                old, new = changed[0]
                count = f', {len(changed)} of {len(before)} shapes' if len(before) > 1 else ''
                differences.append(f'pin moved: {name} on {old[0]} from {point(old[1:3])} to {point(new[1:3])}{count}')
            else:
                changed = [(old, new) for old, new in zip(before, after) if old != new]
                old, new = changed[0]
                differences.append(f'pin shape changed: {name} on {old[0]} from {point(old[1:])} to {point(new[1:])}')
        for pin in actual['pins']:
            if pin['name'] not in wanted:
                differences.append(f'pin added: {pin["name"]}')

        # Order along each edge, over the pins that are on that edge in the record and still
        # in the LEF, so a pin moved past a neighbour is reported as both.
        for edge in EDGES:
            axis = 2 if edge in ('west', 'east') else 1
            pins = [pin for pin in expected['pins']
                    if pin_edge(pin['shapes'], expected['size']) == edge and pin['name'] in found
                    and found[pin['name']]['shapes']]
            before = [pin['name'] for pin in sorted(pins, key=lambda pin: pin['shapes'][0][axis])]
            after = [name for name in sorted(before, key=lambda name: found[name]['shapes'][0][axis])]
            if before != after:
                index = next(index for index, (old, new) in enumerate(zip(before, after)) if old != new)
                differences.append(f'pin order changed: {edge} edge, {after[index]} now before {before[index]}')

    if differences:
        for line in differences:
            print(f'  {line}')
        count = len(differences)
        print(f'FAIL: {lef} against {record_path}, {count} difference{"s" if count > 1 else ""}')
        return 1
    shapes = sum(len(pin['shapes']) for pin in expected['pins'])
    print(f'PASS: {lef} has the footprint of {record_path}: {area(expected["size"])}, '
          f'{len(expected["pins"])} pins with {shapes} shapes, {len(expected["columns"])} open M7 columns, '
          f'{len(expected["obstruction_layers"])} obstruction layers')
    return 0


def main():
    parser = argparse.ArgumentParser(description='footprint of a block LEF against a record of another')
    commands = parser.add_subparsers(dest='command', required=True)
    record = commands.add_parser('record', help='write the footprint record of LEF to OUT')
    record.add_argument('lef')
    record.add_argument('out')
    record.add_argument('--source', help='what the LEF is, written into the record')
    check = commands.add_parser('compare', help='compare LEF with RECORD')
    check.add_argument('record')
    check.add_argument('lef')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'record':
            return write_record(arguments.lef, arguments.out, arguments.source, ['scripts/compare_footprint.py'] + sys.argv[1:])
        return compare(arguments.record, arguments.lef)
    except OSError as error:
        print(f'FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
