#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys

import gatesim
from gatesim import CheckError


def fail(message):
    print('xprop FAIL: %s' % message)
    sys.exit(1)


def sources(arguments, out):
    design = gatesim.read_design(arguments.design)
    models = gatesim.cell_models(os.path.join(os.path.dirname(out.rstrip('/')), 'cells4'), four_state=True)
    files = [models] + gatesim.macro_models(arguments.macro_models)
    if arguments.netlist:
        files += [gatesim.need(arguments.netlist, 'netlist')] + gatesim.package_files(design)
    else:
        rtl = [gatesim.need(name, 'design file') for name in design.get('files') or []]
        if not rtl:
            raise CheckError('design.json names no design file')
        files += rtl
    files.append(os.path.join(gatesim.SCRIPTS, 'xprop_tb.sv'))
    includes = [gatesim.path(name) for name in design.get('inc') or []]
    return files, includes


def main():
    parser = argparse.ArgumentParser(description='four-state run from an unknown start: control outputs after reset')
    parser.add_argument('--netlist', help='gate netlist; without it the RTL of design.json')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--macro-models', default='macros/*.v')
    parser.add_argument('--simulator', default=os.environ.get('XPROP_SIM', ''),
                        help='four-state simulator command, given -f FILE and --top NAME after it')
    parser.add_argument('--out', default='build/checks/xprop/rtl')
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()

    what = arguments.netlist or 'RTL'
    try:
        if not arguments.simulator:
            raise CheckError('no four-state simulator given (--simulator or XPROP_SIM)')
        out = gatesim.path(arguments.out)
        os.makedirs(out, exist_ok=True)
        files, includes = sources(arguments, out)
        listing = os.path.join(out, 'files.f')
        with open(listing, 'w') as handle:
            for name in includes:
                handle.write('+incdir+%s\n' % name)
            for name in files:
                handle.write(name + '\n')
        log = os.path.join(out, 'xprop.log')
        command = shlex.split(arguments.simulator) + ['-f', listing, '--top', 'xprop_tb']
        try:
            gatesim.run(command, log, arguments.timeout, cwd=out, label='the simulator')
            exit_error = None
        except CheckError as error:
            exit_error = str(error)
    except (CheckError, OSError) as error:
        fail(str(error))

    # RESULT
    verdict = None
    summary = None
    with open(log, errors='replace') as handle:
        for line in handle:
            if line.startswith('xprop:'):
                print(line.rstrip())
            match = re.match(r'XPROP unknowns (\d+) results (\d+) of (\d+) cycles (\d+)', line)
            if match:
                summary = [int(value) for value in match.groups()]
            if line.strip() in ('XPROP PASS', 'XPROP FAIL'):
                verdict = line.strip()
    if summary is None or verdict is None:
        fail('%s: the run ended without its result (%s)' % (what, exit_error or 'log %s' % log))
    unknowns, results, rows, cycles = summary
    print('FIGURE xprop_unknown_cycles %d' % unknowns)
    if exit_error:
        fail('%s: %s' % (what, exit_error))
    if verdict != 'XPROP PASS':
        fail('%s: %d cycles with unknown control outputs after reset, %d of %d results (log %s)'
             % (what, unknowns, results, rows, log))
    print('xprop PASS: %s: w_ready and r_valid known from the first reset edge, scan_out from the end of reset, '
          'over %d cycles and %d results'
          % (what, cycles, results))


if __name__ == '__main__':
    main()
