#!/usr/bin/env python3
# usage: compare_liberty.py OLD.lib NEW.lib
# Every arc of the two block views is paired by pin, related pin, timing type and early or late
# (sdf_cond marks the early clock-to-output group), and each table is compared entry by entry on
# the same index values. Prints the largest change of each kind; exits 1 when the arcs or the
# table indices of the two views do not pair up.
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse(text):
    """nested groups as (name, args, attributes, children)"""
    stream = tokens(text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes, children = [], []
        while position < len(stream):
            word = stream[position]
            if word == '}':
                position += 1
                return (name, args, attributes, children)
            if stream[position + 1] == ':':
                value = []
                position += 2
                while stream[position] != ';':
                    value.append(stream[position])
                    position += 1
                position += 1
                attributes.append((word, ' '.join(value).strip('"')))
                continue
            if stream[position + 1] == '(':
                position += 2
                values = []
                while stream[position] != ')':
                    if stream[position] != ',':
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == '{':
                    position += 1
                    children.append(group(word, values))
                else:
                    if stream[position] == ';':
                        position += 1
                    attributes.append((word, values))
                continue
            raise SyntaxError(f'unexpected {word!r} near token {position}')
        raise SyntaxError('unclosed group')

    while stream[position] != '{':
        position += 1
    position += 1
    return group('library', [])


def numbers(values):
    return [float(v) for item in values for v in item.split(',') if v.strip()]


def view(path):
    library = parse(open(path).read())
    templates = {}
    for name, args, attributes, children in library[3]:
        if name == 'lu_table_template':
            templates[args[0]] = tuple(tuple(numbers(v)) for key, v in attributes if key.startswith('index_'))
    templates['scalar'] = ()
    cells = [child for child in library[3] if child[0] == 'cell']
    if len(cells) != 1:
        raise SystemExit(f'{path}: {len(cells)} cells')
    arcs, capacitance = {}, {}
    pins = []
    for group in cells[0][3]:
        if group[0] == 'pin':
            pins.append(group)
        elif group[0] == 'bus':
            pins.extend(child for child in group[3] if child[0] == 'pin')
    for name, args, attributes, children in pins:
        pin = args[0]
        attribute = dict((key, value) for key, value in attributes if isinstance(value, str))
        if 'capacitance' in attribute:
            capacitance[pin] = float(attribute['capacitance'])
        for timing in children:
            if timing[0] != 'timing':
                continue
            attribute = dict((key, value) for key, value in timing[2] if isinstance(value, str))
            kind = attribute['timing_type']
            if kind == 'rising_edge':
                kind = 'clock to output, ' + ('min' if 'sdf_cond' in attribute else 'max')
            key = (pin, attribute.get('related_pin', ''), kind)
            if key in arcs:
                raise SystemExit(f'{path}: two arcs {key}')
            tables = {}
            for table, table_args, table_attributes, _ in timing[3]:
                index = templates[table_args[0]]
                own = tuple(tuple(numbers(v)) for k, v in table_attributes if k.startswith('index_'))
                values = [numbers(v) for k, v in table_attributes if k == 'values'][0]
                tables[table] = (own or index, values)
            arcs[key] = tables
    return arcs, capacitance


def _size(index):
    size = 1
    for axis in index:
        size *= len(axis)
    return size


def _points(index):
    if len(index) == 0:
        return [()]
    if len(index) == 1:
        return [(x,) for x in index[0]]
    return [(x, y) for x in index[0] for y in index[1]]


def _segment(axis, x):
    """lower index and weight for linear inter- and extrapolation along one axis"""
    if len(axis) == 1:
        return 0, 0.0
    lower = 0
    while lower < len(axis) - 2 and x > axis[lower + 1]:
        lower += 1
    return lower, (x - axis[lower]) / (axis[lower + 1] - axis[lower])


def lookup(index, values, point):
    if len(index) == 0:
        return values[0]
    if len(index) == 1:
        i, w = _segment(index[0], point[0])
        if len(index[0]) == 1:
            return values[0]
        return values[i] * (1 - w) + values[i + 1] * w
    i, wi = _segment(index[0], point[0])
    j, wj = _segment(index[1], point[1])
    columns = len(index[1])
    def at(a, b):
        return values[a * columns + b]
    i1 = min(i + 1, len(index[0]) - 1)
    j1 = min(j + 1, columns - 1)
    return (at(i, j) * (1 - wi) * (1 - wj) + at(i1, j) * wi * (1 - wj)
            + at(i, j1) * (1 - wi) * wj + at(i1, j1) * wi * wj)


KINDS = {
    'setup_rising': 'input setup', 'hold_rising': 'input hold',
    'clock to output, max': 'clock to output, max', 'clock to output, min': 'clock to output, min',
    'max_clock_tree_path': 'clock tree, max', 'min_clock_tree_path': 'clock tree, min',
    'minimum_period': 'minimum period', 'min_pulse_width': 'minimum pulse width',
}


def main():
    old, new = view(sys.argv[1]), view(sys.argv[2])
    faults = []
    only_old = sorted(set(old[0]) - set(new[0]))
    only_new = sorted(set(new[0]) - set(old[0]))
    for key in only_old:
        faults.append(f'arc only in the old view: {key}')
    for key in only_new:
        faults.append(f'arc only in the new view: {key}')
    largest = {}
    changed = {}
    regridded = 0
    for key in sorted(set(old[0]) & set(new[0])):
        kind = KINDS.get(key[2], key[2])
        for table in sorted(set(old[0][key]) | set(new[0][key])):
            if table not in old[0][key] or table not in new[0][key]:
                faults.append(f'{key} {table} in one view only')
                continue
            (old_index, old_values), (new_index, new_values) = old[0][key][table], new[0][key][table]
            if len(old_index) != len(new_index) or len(old_values) != _size(old_index) \
                    or len(new_values) != _size(new_index):
                faults.append(f'{key} {table}: tables of different shape')
                continue
            if old_index != new_index:
                regridded += 1
                new_values = [lookup(new_index, new_values, point) for point in _points(old_index)]
            label = kind if 'transition' not in table else 'output transition'
            worst = max((b - a for a, b in zip(old_values, new_values)), key=abs)
            if worst != 0:
                changed[label] = changed.get(label, 0) + 1
            if label not in largest or abs(worst) > abs(largest[label][0]):
                largest[label] = (worst, key[0], key[1], table)
    for pin in sorted(set(old[1]) | set(new[1])):
        if pin not in old[1] or pin not in new[1]:
            faults.append(f'pin {pin} capacitance in one view only')
            continue
        worst = new[1][pin] - old[1][pin]
        if worst != 0:
            changed['pin capacitance'] = changed.get('pin capacitance', 0) + 1
        if 'pin capacitance' not in largest or abs(worst) > abs(largest['pin capacitance'][0]):
            largest['pin capacitance'] = (worst, pin, '', 'capacitance')
    print(f'{len(old[0])} and {len(new[0])} arcs, {len(set(old[0]) & set(new[0]))} paired, '
          f'{regridded} tables of the new view read at the old view\'s index values')
    for label in sorted(largest):
        worst, pin, related, table = largest[label]
        unit = 'fF' if label == 'pin capacitance' else 'ps'
        if worst == 0:
            print(f'{label}: none')
        else:
            print(f'{label}: {changed[label]} tables changed, largest {worst:+.2f} {unit} on {pin}'
                  f'{" from " + related if related else ""} ({table})')
    for fault in faults:
        print('FAIL', fault)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
