#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import gatesim
import netlist
import scan_chains
from gatesim import CheckError


def fail(message):
    print('scan_shift FAIL: %s' % message)
    sys.exit(1)


def diagnose(name):
    try:
        cells = netlist.read_lef_cells(os.path.expandvars('$FLOW_HOME/platforms/asap7/lef'))
        graph = scan_chains.Graph(netlist.top_module(netlist.read_verilog(name)), cells)
        gates, closed = scan_chains.closed_gates(graph)
    except (OSError, netlist.NetlistError) as error:
        print('note: no diagnosis: %s' % error)
        return
    if closed:
        print('note: %d of %d clock gates have a test enable other than scan_en, such as %s'
              % (len(closed), len(gates), ', '.join(closed[:3])))


def main():
    parser = argparse.ArgumentParser(description='shift a random stream through every scan chain')
    parser.add_argument('netlist', help='stitched netlist')
    parser.add_argument('--chains-file', required=True, help='chain lengths and inversions from scan_chains.py')
    parser.add_argument('--macro-models', default='macros/*.v')
    parser.add_argument('--out', default='build/checks/scan')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()

    try:
        out = gatesim.path(arguments.out)
        os.makedirs(out, exist_ok=True)
        netlist_file = gatesim.need(arguments.netlist, 'netlist')
        with open(gatesim.need(arguments.chains_file, 'chain list')) as handle:
            listing = json.load(handle)
        chains = listing['chains']
        if listing.get('netlist') != os.path.abspath(netlist_file) or \
                os.path.getmtime(gatesim.path(arguments.chains_file)) < os.path.getmtime(netlist_file):
            raise CheckError('the chain list was not traced from this netlist')
        if len(chains) != 8:
            raise CheckError('the chain list has %d chains, the bench drives 8' % len(chains))

        # BUILD
        models = gatesim.cell_models(os.path.join(os.path.dirname(out.rstrip('/')), 'cells'))
        sources = [models] + gatesim.macro_models(arguments.macro_models)
        sources += [netlist_file, os.path.join(gatesim.SCRIPTS, 'scan_shift_tb.sv')]
        binary = gatesim.verilate('scan_shift_tb', sources, [], out, arguments.jobs, arguments.timeout)

        # SHIFT
        plusargs = ['+verilator+seed+1', '+verilator+rand+reset+2']
        for chain in chains:
            plusargs += ['+length_%d=%d' % (chain['chain'], chain['length']),
                         '+invert_%d=%d' % (chain['chain'], chain['invert'])]
        log = os.path.join(out, 'shift.log')
        gatesim.run([binary] + plusargs, log, arguments.timeout)
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(str(error))

    # RESULT
    verdict = None
    rows = 0
    failing = 0
    with open(log, errors='replace') as handle:
        for line in handle:
            if line.startswith('SHIFT chain') or line.startswith('scan_shift:'):
                print(line.rstrip())
            match = re.match(r'SHIFT chain \d+ length \d+ compared (\d+) wrong (\d+)', line)
            if match:
                rows += 1
                failing += int(match.group(2)) > 0 or int(match.group(1)) == 0
            elif line.strip() in ('SHIFT PASS', 'SHIFT FAIL'):
                verdict = line.strip()
    longest = max(chain['length'] for chain in chains)
    print('FIGURE scan_shift_failing_chains %d' % failing)
    if rows != len(chains) or verdict is None:
        fail('the shift run printed no result for every chain (log %s)' % log)
    if verdict != 'SHIFT PASS' or failing:
        diagnose(netlist_file)
        fail('a pattern did not come out of %d of %d chains unchanged (log %s)' % (failing, len(chains), log))
    print('scan_shift PASS: a random stream passed through all %d chains (longest %d flops)' % (len(chains), longest))


if __name__ == '__main__':
    main()
