#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

SUFFIXES = (('_ASAP7_75t_SL', 'SLVT'), ('_ASAP7_75t_L', 'LVT'), ('_ASAP7_75t_R', 'RVT'),
            ('_ASAP7_75t_SRAM', 'SRAM'))
PHYSICAL = ('CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL')


def fail(message):
    print('vt_mix FAIL: %s' % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description='SLVT share of the standard cells of a netlist or DEF')
    parser.add_argument('design', help='structural Verilog (.v) or DEF (.def)')
    parser.add_argument('--top', help='top module of a Verilog netlist')
    parser.add_argument('--lef-dir', default=os.path.expandvars('$FLOW_HOME/platforms/asap7/lef'))
    parser.add_argument('--limit-pct', type=float, default=25.0)
    arguments = parser.parse_args()

    # READ
    try:
        cells = netlist.read_lef_cells(arguments.lef_dir)
        if re.search(r'\.def(\.gz)?$', arguments.design):
            masters = {}
            for master in netlist.read_def_components(arguments.design).values():
                masters[master] = masters.get(master, 0) + 1
        else:
            modules = netlist.read_verilog(arguments.design)
            top = netlist.top_module(modules, arguments.top)
            masters = netlist.flat_masters(modules, top)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))

    # CLASSIFY
    counts = {'LVT': 0, 'RVT': 0, 'SLVT': 0, 'SRAM': 0}
    macros = 0
    physical = 0
    unknown = []
    for master, number in sorted(masters.items()):
        cell = cells.get(master)
        if cell is None:
            unknown.append(master)
            continue
        if cell.kind.startswith('BLOCK') or cell.kind.startswith('RING') or cell.kind.startswith('PAD'):
            macros += number
            continue
        if cell.kind in PHYSICAL:
            physical += number
            continue
        flavour = next((name for suffix, name in SUFFIXES if master.endswith(suffix)), None)
        if flavour is None:
            unknown.append(master)
            continue
        counts[flavour] += number
    if unknown:
        fail('cells with no Vt or no LEF: %s' % ', '.join(unknown[:10]))
    total = sum(counts.values())
    if total == 0:
        fail('no standard cell in %s' % arguments.design)

    # REPORT
    print('design        %s' % arguments.design)
    print('standard cells %d (left out: %d macros, %d fill, decap and tap cells)' % (total, macros, physical))
    for flavour in ('LVT', 'RVT', 'SLVT', 'SRAM'):
        if flavour == 'SRAM' and counts[flavour] == 0:
            continue
        print('%-5s %8d  %6.2f%%' % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
    share = 100.0 * counts['SLVT'] / total
    print('FIGURE slvt_pct %.2f' % share)
    if share > arguments.limit_pct:
        fail('SLVT %.2f%% of %d standard cells, above %.0f%%' % (share, total, arguments.limit_pct))
    print('vt_mix PASS: SLVT %.2f%% of %d standard cells, at most %.0f%%' % (share, total, arguments.limit_pct))


if __name__ == '__main__':
    main()
