import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, 'scripts')


class CheckError(Exception):
    pass


def path(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def need(name, what):
    full = path(name)
    if not os.path.isfile(full):
        raise CheckError('%s %s is missing' % (what, name))
    return full


def read_design(name='design.json'):
    try:
        with open(need(name, 'design description')) as handle:
            return json.load(handle)
    except ValueError as error:
        raise CheckError('%s: %s' % (name, error))


def defined_modules(name):
    with open(name, errors='replace') as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    return set(re.findall(r'^\s*(?:macromodule|module)\s+(?:automatic\s+|static\s+)?(\w+)', text, re.M))


def package_files(design):
    """Files of the design that hold packages and no module, which a netlist still needs."""
    found = []
    for name in design.get('files') or []:
        full = need(name, 'design file')
        with open(full) as handle:
            text = handle.read()
        if re.search(r'^\s*package\s+\w+', text, re.M) and not defined_modules(full):
            found.append(full)
    return found


def macro_models(patterns='macros/*.v'):
    """The SRAM models, pattern by pattern in the order given, so that a package comes before its users."""
    models = []
    for pattern in patterns.split():
        found = sorted(glob.glob(path(pattern)))
        if not found:
            raise CheckError('no SRAM model matches %s' % pattern)
        models += [name for name in found if name not in models]
    return models


def bench_files(design, taken):
    """The bench's files, less any that defines a module already in the cell models or the netlist."""
    bench = design.get('bench') or {}
    files = []
    for name in bench.get('files') or []:
        full = need(name, 'bench file')
        clash = defined_modules(full) & taken
        if clash:
            print('note: %s left out, its %s come from the cell models' % (name, ', '.join(sorted(clash))))
            continue
        files.append(full)
    if not files:
        raise CheckError('design.json names no bench file')
    includes = [path(name) for name in bench.get('inc') or []]
    return files, includes


def first_period_ns(design):
    clocks = design.get('clocks') or []
    if not clocks or not clocks[0].get('period_ns'):
        raise CheckError('design.json gives no clock period')
    return float(clocks[0]['period_ns'])


def cell_models(out_dir, four_state=False):
    """Cell models, made again when the script that makes them is newer."""
    models = os.path.join(out_dir, 'cells.v')
    maker = os.path.join(SCRIPTS, 'cell_models.py')
    if not os.path.isfile(models) or os.path.getmtime(models) < os.path.getmtime(maker):
        os.makedirs(out_dir, exist_ok=True)
        run([sys.executable, '-B', maker, models] + (['--four-state'] if four_state else []),
            os.path.join(out_dir, 'cell_models.log'), 600)
    return models


def run(command, log, timeout, cwd=None, label=None):
    """Run a command with its output in a log; a time-out or a non-zero exit is an error."""
    label = label or os.path.basename(command[0])
    started = time.time()
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd or ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError('%s timed out after %d s (log %s)' % (label, timeout, log))
        except OSError as error:
            raise CheckError('%s: %s' % (command[0], error))
    if result.returncode != 0:
        raise CheckError('%s exited with %d (log %s)' % (label, result.returncode, log))
    return time.time() - started


def verilate(top, sources, includes, out_dir, jobs, timeout, extra=()):
    """Build a simulation binary with the open simulator, two states, random start."""
    build = os.path.join(out_dir, 'obj_' + top)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-MULTIDRIVEN', '-Wno-UNOPTFLAT', '--x-assign', 'unique', '--x-initial', 'unique',
               '-j', str(jobs), '--top-module', top, '--Mdir', build, '--timescale', '1ns/1ps',
               '--output-split-cfuncs', '2000', '-MAKEFLAGS', 'OPT_FAST=-O1']
    command += list(extra)
    command += ['-I' + name for name in includes]
    command += sources
    seconds = run(command, os.path.join(out_dir, 'build_%s.log' % top), timeout)
    binary = os.path.join(build, 'V' + top)
    if not os.path.isfile(binary):
        raise CheckError('no binary %s after the build' % binary)
    print('built %s in %.0f s' % (os.path.relpath(binary, ROOT), seconds))
    return binary
