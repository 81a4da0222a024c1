#!/usr/bin/env python3
"""Module-by-module proof that the parity-protected derivative, without errors, is the low-power revision.

`text GOLDEN CANDIDATE UNITS` compares the two levels' patched RTL file by file: every module that the
derivative's patch leaves untouched must be identical in text, the package may only gain declarations that no
untouched module reads, and every changed module must be the module of a unit in UNITS.
`copy SOURCE OUTPUT [--plant]` writes the proof copy of the derivative's RTL: the 256x34 bank macro narrowed
to the earlier level's 256x32 (bits 33:32 neither stored nor read), the ROB entry's bits 47:46 (poison and
parity) written as 0 as the earlier level writes them, and the poison of an arriving row tied to 0. --plant
adds one wrong term to the lane, for the self-test.
`run GOLDEN CANDIDATE UNITS WORK SUMMARY` proves each unit of the RTL folders given (tools/module_proof.sh)
and writes one line a unit to SUMMARY; exit 0 only if every check of every unit is equivalent.
`selftest GOLDEN CANDIDATE UNITS WORK` runs the lane's first unit on a planted copy and passes only if a difference is found.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

EDITS = {
    'gemv_bank_sram.sv': [
        ('  fakeram7_256x34 u_macro (\n',
         "  assign read_data[STORED_BITS-1:32] = '0;\n\n  fakeram7_256x32 u_macro (\n"),
        ('    .wd_in   (stored_data),\n', '    .wd_in   (stored_data[31:0]),\n'),
        ('    .rd_out  (read_data)\n', '    .rd_out  (read_data[31:0])\n'),
    ],
    'gemv_rob_sram.sv': [
        ("  assign macro_write_data = {{SPARE_BITS{1'b0}}, ^write_data, write_data};\n",
         "  assign macro_write_data = {{SPARE_BITS{1'b0}}, 2'b00, write_data[ENTRY_BITS-1:0]};\n"),
    ],
    'gemv_rob.sv': [
        ('  assign arrive_poison = read_entry[ENTRY_BITS] | read_error;\n',
         "  assign arrive_poison = 1'b0;\n"),
    ],
}
PLANT = ('gemv_lane.sv', '      product_first <= operand_first;\n', '      product_first <= operand_last;\n')


def read_units(path):
    units = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit('%s: a unit needs six fields: %s' % (path, line))
        top, module, parameter, clock, reset, boxes = fields
        values = ['-']
        if parameter != '-':
            name, span = parameter.split('=')
            low, high = span.split('..')
            values = ['%s=%d' % (name, value) for value in range(int(low), int(high) + 1)]
        for value in values:
            units.append(dict(top=top, module=module, parameter=value, clock=clock, reset=reset, boxes=boxes))
    return units


def modules(text):
    return {m.group(1): m.group(0) for m in re.finditer(r'^module\s+(\w+).*?^endmodule\b', text, re.S | re.M)}


def text_check(args):
    units = {unit['module'] for unit in read_units(args.units)}
    golden_files = sorted(f for f in os.listdir(args.golden) if f.endswith('.sv'))
    candidate_files = sorted(f for f in os.listdir(args.candidate) if f.endswith('.sv'))
    failures = []
    if golden_files != candidate_files:
        failures.append('file lists differ: %s' % sorted(set(golden_files) ^ set(candidate_files)))
    golden, candidate, package = {}, {}, None
    for name in candidate_files:
        text = open(os.path.join(args.candidate, name)).read()
        old = open(os.path.join(args.golden, name)).read() if name in golden_files else ''
        if 'package ' in text and not modules(text):
            package = (name, old, text)
            continue
        golden.update(modules(old))
        candidate.update(modules(text))
    untouched, changed = [], []
    for module in sorted(candidate):
        if module not in golden:
            failures.append('module %s is new' % module)
        elif golden[module] == candidate[module]:
            untouched.append(module)
        else:
            changed.append(module)
            if module not in units:
                failures.append('module %s changed and has no unit' % module)
    for module in sorted(set(golden) - set(candidate)):
        failures.append('module %s is gone' % module)
    added = []
    if package:
        name, old, new = package
        old_lines, new_lines = old.splitlines(), new.splitlines()
        position = 0
        for line in new_lines:
            if position < len(old_lines) and line == old_lines[position]:
                position += 1
            else:
                added.append(line)
        if position != len(old_lines):
            failures.append('%s: a line of the earlier package changed or went' % name)
        for line in added:
            declared = re.match(r'\s*localparam\s+\w+\s+(\w+)\s*=', line)
            if not declared:
                failures.append('%s: added line is no declaration: %s' % (name, line.strip()))
                continue
            for module in untouched:
                if re.search(r'\b%s\b' % declared.group(1), candidate[module]):
                    failures.append('%s: %s is read by untouched module %s' % (name, declared.group(1), module))
    print('untouched modules, identical in text (%d): %s' % (len(untouched), ', '.join(untouched)))
    print('changed modules, proved by unit (%d): %s' % (len(changed), ', '.join(changed)))
    print('package: %d added declaration(s): %s' % (len(added), '; '.join(line.strip() for line in added)))
    for failure in failures:
        print('FAIL ' + failure)
    print('text check ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


def copy(args):
    os.makedirs(args.output, exist_ok=True)
    edits = {name: list(changes) for name, changes in EDITS.items()}
    if args.plant:
        edits.setdefault(PLANT[0], []).append(PLANT[1:])
    for name in sorted(os.listdir(args.source)):
        if not name.endswith('.sv'):
            continue
        text = open(os.path.join(args.source, name)).read()
        for old, new in edits.pop(name, []):
            if text.count(old) != 1:
                sys.exit('copy: %s holds %d of %r, not one' % (name, text.count(old), old.strip()))
            text = text.replace(old, new)
        target = os.path.join(args.output, name)
        if not os.path.exists(target) or open(target).read() != text:
            open(target, 'w').write(text)
    if edits:
        sys.exit('copy: no file for %s' % ', '.join(edits))
    return 0


def prove(unit, work, environment):
    name = unit['top'] + ('' if unit['parameter'] == '-' else '_' + unit['parameter'].split('=')[1])
    start = time.time()
    result = subprocess.run([os.path.join(ROOT, 'tools/module_proof.sh'), unit['top'], unit['parameter'],
                             unit['clock'], unit['reset'], unit['boxes'], os.path.join(work, name)],
                            capture_output=True, text=True, env=environment)
    line = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ''
    found = re.fullmatch(r'against (\d+) own (\d+)', line)
    if result.returncode != 0 or not found:
        return name, None, None, time.time() - start, (result.stdout + result.stderr).strip()[-400:]
    return name, int(found.group(1)), int(found.group(2)), time.time() - start, ''


VERDICT = {0: 'EQUIVALENT', 1: 'DIFFERENT', 2: 'UNDECIDED', None: 'NOT RUN'}


def sources(rtl, wrappers):
    """The package first, then the level's modules and the unit wrappers."""
    files = sorted(os.path.abspath(os.path.join(rtl, name)) for name in os.listdir(rtl) if name.endswith('.sv'))
    package = [name for name in files if os.path.basename(name) == 'gemv_pkg.sv']
    if len(package) != 1:
        sys.exit('sources: %s holds no gemv_pkg.sv' % rtl)
    extra = sorted(os.path.abspath(os.path.join(wrappers, name)) for name in os.listdir(wrappers) if name.endswith('.sv'))
    return ' '.join(package + [name for name in files if name not in package] + extra)


def run_units(units, work, jobs, golden, candidate):
    environment = dict(os.environ)
    environment['GOLDEN_SOURCES'] = sources(golden, os.path.join(ROOT, 'proof/golden'))
    environment['CANDIDATE_SOURCES'] = sources(candidate, os.path.join(ROOT, 'proof/candidate'))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda unit: prove(unit, work, environment), units))


def run(args):
    results = run_units(read_units(args.units), args.work, args.jobs, args.golden, args.candidate)
    lines = ['%-26s against %-10s own %-10s %7.1f s' % (name, VERDICT.get(against, against), VERDICT.get(own, own),
                                                       seconds) + ('  ' + error if error else '')
             for name, against, own, seconds, error in results]
    passed = all(against == 0 and own == 0 for _, against, own, _, _ in results)
    lines.append('module proof %s: %d units' % ('PASS' if passed else 'FAIL', len(results)))
    open(args.summary, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0 if passed else 1


def selftest(args):
    lane = [unit for unit in read_units(args.units) if unit['module'] == 'gemv_lane'][:1]
    if not lane:
        sys.exit('self-test: no lane unit')
    name, against, own, seconds, error = run_units(lane, args.work, 1, args.golden, args.candidate)[0]
    print('%s on the planted copy: against %s, own %s (%.1f s)' % (name, VERDICT.get(against), VERDICT.get(own),
                                                                   seconds))
    if against == 1:
        print('module proof self-test PASS: the planted term is found')
        return 0
    print('module proof self-test FAIL: the planted term gave %s, not DIFFERENT' % VERDICT.get(against))
    return 1


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    text = commands.add_parser('text')
    text.add_argument('golden')
    text.add_argument('candidate')
    text.add_argument('units')
    copier = commands.add_parser('copy')
    copier.add_argument('source')
    copier.add_argument('output')
    copier.add_argument('--plant', action='store_true')
    runner = commands.add_parser('run')
    runner.add_argument('golden')
    runner.add_argument('candidate')
    runner.add_argument('units')
    runner.add_argument('work')
    runner.add_argument('summary')
    runner.add_argument('--jobs', type=int, default=2)
    tester = commands.add_parser('selftest')
    tester.add_argument('golden')
    tester.add_argument('candidate')
    tester.add_argument('units')
    tester.add_argument('work')
    args = parser.parse_args()
    sys.exit({'text': text_check, 'copy': copy, 'run': run, 'selftest': selftest}[args.command](args))


if __name__ == '__main__':
    main()
