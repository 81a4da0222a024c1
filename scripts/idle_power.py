#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

import gatesim
from gatesim import CheckError

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')


def fail(message):
    print('idle_power_ratio FAIL: %s' % message)
    sys.exit(1)


def figures(log):
    found = {}
    last = ''
    with open(log, errors='replace') as handle:
        for line in handle:
            match = re.match(r'\s*FIGURE\s+(\w+)\s+(-?[\d.]+(?:[eE][-+]?\d+)?)\s*$', line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if line.strip() and not line.startswith('- '):
                last = line.strip()
    return found, last


def liberty_files(corner):
    directory = os.path.expandvars('$FLOW_HOME/platforms/asap7/lib/NLDM')
    files = sorted(glob.glob(os.path.join(directory, 'asap7sc7p5t_*_%s_*.lib*' % corner)))
    files += [os.path.join(directory, name + '.lib') for name in ('fakeram7_256x32', 'fakeram7_256x34', 'fakeregfile_64x64')]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing or len(files) < 3:
        raise CheckError('%s Liberty missing: %s' % (corner, ', '.join(missing) or 'cells'))
    return files


def lef_files():
    directory = os.path.expandvars('$FLOW_HOME/platforms/asap7/lef')
    tech = os.path.join(directory, 'asap7_tech_1x_201209.lef')
    cells = sorted(glob.glob(os.path.join(directory, 'asap7sc7p5t_*.lef')))
    macros = [os.path.join(directory, name + '.lef') for name in ('fakeram7_256x32', 'fakeram7_256x34', 'fakeregfile_64x64')]
    return [tech] + cells + macros


def read_power(log):
    """Power groups in watts and the share of annotated pins, from the power report."""
    groups = {}
    annotated = 0
    unannotated = None
    parasitics = None
    with open(log, errors='replace') as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'PARASITICS':
                parasitics = ' '.join(words[1:])
            elif words[0] in ('vcd', 'saif', 'user', 'default', 'clock', 'constant', 'input',
                              'unannotated') and len(words) == 2 and words[1].isdigit():
                if words[0] == 'unannotated':
                    unannotated = int(words[1])
                else:
                    annotated += int(words[1])
            elif words[0] in GROUPS and len(words) >= 5:
                try:
                    groups[words[0]] = [float(value) for value in words[1:5]]
                except ValueError:
                    raise CheckError('unparsed power line: %s' % line.strip())
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise CheckError('power report lacks %s (log %s)' % (', '.join(missing), log))
    if unannotated is None or parasitics is None:
        raise CheckError('power log lacks the annotation or parasitics lines (log %s)' % log)
    return groups, annotated, unannotated, parasitics


def main():
    parser = argparse.ArgumentParser(description='standard-cell idle power against full load')
    parser.add_argument('--netlist', required=True, help='gate netlist that is simulated')
    parser.add_argument('--def', dest='def_file', help='placed or routed DEF of the same netlist')
    parser.add_argument('--spef', help='extracted parasitics')
    parser.add_argument('--top', default='gemv')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--sdc', default='constraints/gemv_func.sdc')
    parser.add_argument('--run', default='test=workload', help='the bench run whose activity is used')
    parser.add_argument('--corner', default='TT')
    parser.add_argument('--macro-models', default='macros/*.v')
    parser.add_argument('--out', default='build/checks/power')
    parser.add_argument('--limit-pct', type=float, default=15.0)
    parser.add_argument('--full-limit-mw', type=float, help='bound on the standard cells at full load')
    parser.add_argument('--idle-limit-mw', type=float, help='bound on the standard cells in idle')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for each step')
    parser.add_argument('--full-window', default='0,idle_start_ns',
                        help='start and end of full load: times in ns or names of the FIGUREs the bench prints')
    parser.add_argument('--windows', help='reuse FULL.vcd,IDLE.vcd instead of simulating')
    arguments = parser.parse_args()

    try:
        out = gatesim.path(arguments.out)
        os.makedirs(out, exist_ok=True)
        netlist = gatesim.need(arguments.netlist, 'netlist')
        sdc = gatesim.need(arguments.sdc, 'constraints')
        def_file = gatesim.need(arguments.def_file, 'DEF') if arguments.def_file else ''
        spef = gatesim.need(arguments.spef, 'parasitics') if arguments.spef else ''
        libs = liberty_files(arguments.corner)
        if arguments.windows:
            full_vcd, idle_vcd = [gatesim.need(name, 'activity') for name in arguments.windows.split(',')]
            windows = None
        else:
            full_vcd, idle_vcd, windows = simulate(arguments, out, netlist)
        report = measure(arguments, out, netlist, def_file, spef, sdc, libs, full_vcd, idle_vcd)
    except CheckError as error:
        fail(str(error))

    # RATIO
    full, idle, parasitics = report
    print('netlist          %s' % os.path.relpath(netlist, gatesim.ROOT))
    print('parasitics       %s%s' % (parasitics, '' if parasitics == 'extracted' else ' (estimate)'))
    print('corner           %s; SRAM macros left out' % arguments.corner)
    if windows:
        print('full load        %.1f to %.1f ns' % windows[0])
        print('idle             %.1f to %.1f ns' % windows[1])
    for name, groups in (('full load', full), ('idle', idle)):
        print('%-16s standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW'
              % (name, 1e3 * cell_power(groups), 1e3 * groups['Sequential'][3], 1e3 * groups['Combinational'][3],
                 1e3 * groups['Clock'][3], 1e3 * groups['Macro'][3]))
    if cell_power(full) <= 0:
        fail('no standard-cell power at full load')
    ratio = 100.0 * cell_power(idle) / cell_power(full)
    estimate = '' if parasitics == 'extracted' else ', estimate'
    print('FIGURE standard_cell_full_mw %.4f' % (1e3 * cell_power(full)))
    print('FIGURE standard_cell_idle_mw %.4f' % (1e3 * cell_power(idle)))
    print('FIGURE idle_power_ratio_pct %.2f' % ratio)
    if arguments.full_limit_mw is not None and 1e3 * cell_power(full) > arguments.full_limit_mw:
        fail('full load %.4f mW of standard cells%s, above %g mW'
             % (1e3 * cell_power(full), estimate, arguments.full_limit_mw))
    if arguments.idle_limit_mw is not None and 1e3 * cell_power(idle) > arguments.idle_limit_mw:
        fail('idle %.4f mW of standard cells%s, above %g mW'
             % (1e3 * cell_power(idle), estimate, arguments.idle_limit_mw))
    if ratio > arguments.limit_pct:
        fail('idle %.2f%% of full load%s, above %.0f%%' % (ratio, estimate, arguments.limit_pct))
    bounds = ''
    if arguments.full_limit_mw is not None:
        bounds += ', full load at most %g mW' % arguments.full_limit_mw
    if arguments.idle_limit_mw is not None:
        bounds += ', idle at most %g mW' % arguments.idle_limit_mw
    print('idle_power_ratio PASS: idle %.2f%% of full load%s, at most %.0f%%%s'
          % (ratio, estimate, arguments.limit_pct, bounds))


def cell_power(groups):
    return groups['Sequential'][3] + groups['Combinational'][3] + groups['Clock'][3]


def simulate(arguments, out, netlist):
    design = gatesim.read_design(arguments.design)
    runs = [entry for entry in (design.get('bench') or {}).get('plusargs') or []
            if arguments.run in entry.replace('+', ' ').split()]
    if len(runs) != 1:
        raise CheckError('design.json has %d bench runs with %s' % (len(runs), arguments.run))
    plusargs = runs[0].split() + ['+period_ns=%g' % gatesim.first_period_ns(design)]

    # BUILD
    models = gatesim.cell_models(os.path.join(os.path.dirname(out.rstrip('/')), 'cells'))
    taken = gatesim.defined_modules(models) | gatesim.defined_modules(netlist)
    bench, includes = gatesim.bench_files(design, taken)
    sources = [models] + gatesim.macro_models(arguments.macro_models) + [netlist] + gatesim.package_files(design) + bench
    sources.append(os.path.join(gatesim.SCRIPTS, 'power_dump.sv'))
    binary = gatesim.verilate('power_dump', sources, includes, out, arguments.jobs, arguments.timeout,
                              ['--trace', '--trace-underscore'])
    # Activity runs start from zeros: starts from random states are the gate-level bench's concern.
    start = ['+verilator+seed+1', '+verilator+rand+reset+0']

    # WHOLE RUN
    log = os.path.join(out, 'workload.log')
    try:
        seconds = gatesim.run([binary] + start + plusargs, log, arguments.timeout)
    except CheckError as error:
        raise CheckError('the bench run failed on the netlist: %s' % error)
    found, last = figures(log)
    if last != 'BENCH PASS':
        raise CheckError('the bench run on the netlist did not pass (log %s)' % log)
    if 'idle_start_ns' not in found or 'idle_end_ns' not in found:
        raise CheckError('the bench run printed no FIGURE idle_start_ns and idle_end_ns (log %s)' % log)
    idle_start = found['idle_start_ns']
    idle_end = found['idle_end_ns']
    if not 0 < idle_start < idle_end:
        raise CheckError('idle window %g to %g ns is empty' % (idle_start, idle_end))
    print('bench run on the netlist passed in %.0f s' % seconds)

    # WINDOWS
    bounds = []
    for name in arguments.full_window.split(','):
        try:
            bounds.append(float(name))
        except ValueError:
            if name not in found:
                raise CheckError('the bench run printed no FIGURE %s (log %s)' % (name, log))
            bounds.append(found[name])
    if len(bounds) != 2 or not 0 <= bounds[0] < bounds[1] <= idle_start:
        raise CheckError('full-load window %s is not a window before idle' % arguments.full_window)
    windows = ((bounds[0], bounds[1]), (idle_start, idle_end))
    files = [os.path.join(out, name + '.vcd') for name in ('full', 'idle')]
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for (low, high), name in zip(windows, files):
            command = [binary] + start + plusargs + ['+dump_file=%s' % name, '+dump_from_ns=%.3f' % low,
                                                     '+dump_to_ns=%.3f' % high]
            jobs.append(pool.submit(gatesim.run, command, name[:-4] + '.log', arguments.timeout))
        for job in jobs:
            job.result()
    for name in files:
        if not os.path.isfile(name) or os.path.getsize(name) == 0:
            raise CheckError('no activity written to %s' % name)
    return files[0], files[1], windows


def measure(arguments, out, netlist, def_file, spef, sdc, libs, full_vcd, idle_vcd):
    environment = dict(os.environ)
    environment.update({
        'POWER_LIBS': ' '.join(libs),
        'POWER_LEFS': ' '.join(lef_files()),
        'POWER_NETLIST': netlist,
        'POWER_TOP': arguments.top,
        'POWER_DEF': def_file,
        'POWER_SPEF': spef,
        'POWER_SDC': sdc,
        'POWER_SCOPE': 'power_dump/bench/dut',
    })
    results = []
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for vcd in (full_vcd, idle_vcd):
            log = os.path.join(out, 'power_' + os.path.basename(vcd).split('.')[0] + '.log')
            jobs.append((pool.submit(openroad, environment, vcd, log, arguments), log))
        for job, log in jobs:
            job.result()
            results.append(read_power(log))
    parasitics = results[0][3]
    for (groups, annotated, unannotated, _), vcd in zip(results, (full_vcd, idle_vcd)):
        share = annotated / float(annotated + unannotated) if annotated + unannotated else 0.0
        print('activity         %s: %d pins annotated, %d not' % (os.path.basename(vcd), annotated, unannotated))
        if share < 0.95:
            raise CheckError('only %.1f%% of pins have activity from %s' % (100 * share, vcd))
    return results[0][0], results[1][0], parasitics


def openroad(environment, vcd, log, arguments):
    environment = dict(environment, POWER_VCD=vcd)
    threads = max(1, arguments.jobs // 2)
    command = ['openroad', '-no_init', '-no_splash', '-threads', str(threads), '-exit',
               os.path.join(gatesim.SCRIPTS, 'idle_power.tcl')]
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout, cwd=gatesim.ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError('power analysis timed out (log %s)' % log)
    if result.returncode != 0:
        raise CheckError('power analysis exited with %d (log %s)' % (result.returncode, log))


if __name__ == '__main__':
    main()
