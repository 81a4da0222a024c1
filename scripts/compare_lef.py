#!/usr/bin/env python3
"""Compare the abstracts of two speed grades: outline, pins and obstructions."""
import argparse
import re
import sys


def read_macro(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.S | re.M)
    if not match:
        sys.exit('compare_lef: no MACRO in %s' % path)
    name, body = match.group(1), match.group(2)
    macro = {'name': name, 'pins': {}, 'obstructions': {}}
    for key in ('FOREIGN', 'CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY', 'SITE'):
        found = re.search(r'^\s*%s\s+([^;]*);' % key, body, re.M)
        macro[key] = ' '.join(found.group(1).split()) if found else None
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
        macro['pins'][pin.group(1)] = shapes_and_keys(pin.group(2))
    obstruction = re.search(r'^\s*OBS\b(.*?)^\s*END\s*$', body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(';', ' ').split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                macro['obstructions'].setdefault(layer, []).append(tuple(words[1:]))
    if not macro['pins']:
        sys.exit('compare_lef: no PIN in %s' % path)
    return macro


def shapes_and_keys(body):
    keys = {}
    for key in ('DIRECTION', 'USE', 'SHAPE'):
        found = re.search(r'^\s*%s\s+(\S+)\s*;' % key, body, re.M)
        keys[key] = found.group(1) if found else None
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(';', ' ').split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['RECT']:
            shapes.append((layer,) + tuple(words[1:]))
    keys['shapes'] = sorted(shapes)
    return keys


def main():
    parser = argparse.ArgumentParser(description='Differences between two LEF abstracts of one block')
    parser.add_argument('first')
    parser.add_argument('second')
    arguments = parser.parse_args()
    first, second = read_macro(arguments.first), read_macro(arguments.second)

    differences = []
    for key in ('name', 'FOREIGN', 'CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY', 'SITE'):
        if first[key] != second[key]:
            differences.append('%s: %s against %s' % (key, first[key], second[key]))
    names = set(first['pins']) | set(second['pins'])
    for name in sorted(names):
        if name not in first['pins'] or name not in second['pins']:
            differences.append('pin %s only in %s' % (name, 'the first' if name in first['pins'] else 'the second'))
        elif first['pins'][name] != second['pins'][name]:
            differences.append('pin %s differs' % name)
    print('macro %s, size %s; %d pins compared' % (first['name'], first['SIZE'], len(names)))
    for line in differences:
        print('  DIFFERS ' + line)

    layers = sorted(set(first['obstructions']) | set(second['obstructions']))
    changed = [layer for layer in layers
               if sorted(first['obstructions'].get(layer, [])) != sorted(second['obstructions'].get(layer, []))]
    for layer in layers:
        print('  obstruction %-6s %6d against %6d rectangles%s' % (
            layer, len(first['obstructions'].get(layer, [])), len(second['obstructions'].get(layer, [])),
            ', differs' if layer in changed else ''))

    if differences:
        print('compare_lef FAIL: %d differences outside the obstructions' % len(differences))
        return 1
    print('compare_lef PASS: outline and pins equal; obstructions differ on %d of %d layers'
          % (len(changed), len(layers)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
