#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import gatesim

PYTHON = sys.executable


def script(name):
    return [PYTHON, '-B', os.path.join(gatesim.SCRIPTS, name)]


def main():
    parser = argparse.ArgumentParser(description='every project check must reject a faulty input')
    parser.add_argument('--synth', default='build/syn/gemv.v')
    parser.add_argument('--placed', default='build/pnr/4_place', help='stitched layout, without .v or .def')
    parser.add_argument('--power-dir', default='build/checks/power', help='windows of an earlier power run')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--simulator', default=os.environ.get('XPROP_SIM', ''))
    parser.add_argument('--macro-models', default='macros/*.v')
    parser.add_argument('--out', default='build/checks/selftest')
    arguments = parser.parse_args()

    out = gatesim.path(arguments.out)
    os.makedirs(out, exist_ok=True)
    bad = lambda name: os.path.join(out, name)
    placed_v = arguments.placed + '.v'
    placed_def = arguments.placed + '.def'
    full_vcd = os.path.join(arguments.power_dir, 'full.vcd')
    idle_vcd = os.path.join(arguments.power_dir, 'idle.vcd')
    simulator = ['--simulator', arguments.simulator]
    models = ['--macro-models', arguments.macro_models]

    # CASES
    # Each case makes a faulty input, runs a check on it, and expects FAIL for the stated reason.
    cases = [
        ('vt_mix, netlist with every cell SLVT',
         script('bad_inputs.py') + ['slvt', arguments.synth, bad('slvt.v')],
         script('vt_mix.py') + [bad('slvt.v')], 'vt_mix FAIL: SLVT 100.00%'),
        ('vt_mix, layout with every cell SLVT',
         script('bad_inputs.py') + ['slvt', placed_def, bad('slvt.def')],
         script('vt_mix.py') + [bad('slvt.def')], 'vt_mix FAIL: SLVT 100.00%'),
        ('vt_mix, netlist cut short',
         ['sh', '-c', 'head -c 20000 %s > %s' % (gatesim.path(arguments.synth), bad('short.v'))],
         script('vt_mix.py') + [bad('short.v')], 'vt_mix FAIL: '),
        ('scan_chains, one scan input tied low',
         script('bad_inputs.py') + ['broken-chain', placed_v, bad('broken_chain.v')],
         script('scan_chains.py') + [bad('broken_chain.v')], 'on no chain'),
        ('scan_shift, one clock gate held closed',
         script('bad_inputs.py') + ['closed-gate', placed_v, bad('closed_gate.v')]
         + ['&&'] + script('scan_chains.py') + [bad('closed_gate.v'), '--output', bad('closed_gate.json')],
         script('scan_shift.py') + [bad('closed_gate.v'), '--chains-file', bad('closed_gate.json'),
                                    '--out', os.path.join(arguments.out, 'closed_gate')] + models,
         'scan_shift FAIL: a pattern did not come out'),
        ('xprop, RTL with the reset input cut',
         script('bad_inputs.py') + ['cut-reset-rtl', arguments.design, bad('cut_reset_rtl')],
         script('xprop.py') + ['--design', bad('cut_reset_rtl/design.json'),
                               '--out', os.path.join(arguments.out, 'xprop_rtl')] + simulator + models,
         'with unknown control outputs after reset'),
        ('xprop, netlist with w_ready on a register that reset misses',
         script('bad_inputs.py') + ['stuck-output', arguments.synth, bad('stuck_output.v')],
         script('xprop.py') + ['--netlist', bad('stuck_output.v'), '--design', arguments.design,
                               '--out', os.path.join(arguments.out, 'xprop_netlist')] + simulator + models,
         'with unknown control outputs after reset'),
        ('idle_power_ratio, full-load activity given as idle',
         None,
         script('idle_power.py') + ['--netlist', placed_v, '--def', placed_def, '--windows',
                                    '%s,%s' % (full_vcd, full_vcd), '--out', os.path.join(arguments.out, 'power')] + models,
         'idle_power_ratio FAIL: idle 100.00%'),
        ('standard-cell bound below the full load',
         None,
         script('idle_power.py') + ['--netlist', placed_v, '--def', placed_def, '--windows',
                                    '%s,%s' % (full_vcd, idle_vcd), '--full-limit-mw', '0.5',
                                    '--out', os.path.join(arguments.out, 'power_bound')] + models,
         'idle_power_ratio FAIL: full load'),
        ('idle_power_ratio, netlist missing',
         None,
         script('idle_power.py') + ['--netlist', bad('missing.v'), '--out', os.path.join(arguments.out, 'power')],
         'idle_power_ratio FAIL: netlist'),
    ]

    passed = 0
    failed = 0
    for number, (name, make, check, expected) in enumerate(cases):
        log = os.path.join(out, 'case%d.log' % number)
        with open(log, 'w') as handle:
            if make:
                command = ' '.join("'%s'" % word if word != '&&' else word for word in make)
                made = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, cwd=gatesim.ROOT)
                if made.returncode != 0:
                    failed += 1
                    print('FAILED  %s: the faulty input could not be made (log %s)' % (name, log))
                    continue
            result = subprocess.run(check, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    cwd=gatesim.ROOT)
            handle.write(result.stdout)
        lines = result.stdout.strip().splitlines()
        last = lines[-1] if lines else ''
        if result.returncode != 0 and expected in result.stdout and ' FAIL' in last:
            passed += 1
            print('ok      %s: %s' % (name, last))
        else:
            failed += 1
            print('FAILED  %s: exit %d, last line %r (log %s)' % (name, result.returncode, last, log))
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
