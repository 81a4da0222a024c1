#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import gatesim
from gatesim import CheckError
from idle_power import cell_power, lef_files, liberty_files, read_power

# The reads and report_power are idle_power.tcl's, so both reports see the same inputs.
TABLE_TCL = r'''source scripts/idle_power.tcl

# INSTANCES
set table [open $::env(CELL_TABLE) w]
foreach inst [sta::network_leaf_instances] {
    set pins 0
    set from_vcd 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr from_vcd }
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power $pins $from_vcd] \t]
}
close $table
puts "CELL TABLE written"
'''

FILL_CELLS = ('FILLER', 'TAPCELL', 'DECAP')
SRAM_CELLS = ('fakeram7_256x32', 'fakeram7_256x34', 'fakeregfile_64x64')


def fail(message):
    print('cell_power FAIL: %s' % message)
    sys.exit(1)


def plain(name):
    # DEF and the timer escape brackets in flat names (skid_data\[46\]), Verilog does not.
    return name.replace('\\', '')


def components(def_file):
    found = {}
    inside = False
    with open(def_file, errors='replace') as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    found[plain(match.group(1))] = match.group(2)
    if not found:
        raise CheckError('no components in %s' % def_file)
    return found


def chosen_instances(arguments, def_file):
    names = []
    for listing in arguments.instances or []:
        with open(gatesim.need(listing, 'instance list')) as handle:
            names += [plain(line.strip()) for line in handle if line.strip() and not line.startswith('#')]
    if arguments.added_since:
        base = components(gatesim.need(arguments.added_since, 'base DEF'))
        current = components(def_file)
        names += [name for name, cell in current.items()
                  if name not in base and not cell.startswith(FILL_CELLS)]
    names = list(dict.fromkeys(names))
    if not names:
        raise CheckError('no instances given (--instances or --added-since)')
    return names


def libraries(arguments, out):
    files = liberty_files(arguments.corner)
    if not arguments.combinational_reads:
        return files

    # The kit's SRAM views time the read data from the clock as a rising_edge arc. The power
    # analysis then drops the VCD on those nets and on the cells that they feed, so this copy
    # makes the arc combinational, as in the sign-off command's own copy.
    copies = []
    for name in files:
        if os.path.basename(name)[:-len('.lib')] not in SRAM_CELLS:
            copies.append(name)
            continue
        with open(name) as handle:
            text, count = re.subn(r'timing_type\s*:\s*rising_edge\s*;', 'timing_type : combinational;', handle.read())
        if count != 1:
            raise CheckError('%s has %d rising_edge arcs, not one read arc' % (name, count))
        copy = os.path.join(out, os.path.basename(name))
        with open(copy, 'w') as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def run_openroad(arguments, out, def_file, spef, vcd):
    environment = dict(os.environ)
    environment.update({
        'POWER_LIBS': ' '.join(libraries(arguments, out)),
        'POWER_LEFS': ' '.join(lef_files()),
        'POWER_NETLIST': gatesim.need(arguments.netlist, 'netlist') if arguments.netlist else '',
        'POWER_TOP': arguments.top,
        'POWER_DEF': def_file,
        'POWER_SPEF': spef,
        'POWER_SDC': gatesim.need(arguments.sdc, 'constraints'),
        'POWER_SCOPE': arguments.scope,
        'POWER_VCD': vcd,
        'CELL_TABLE': os.path.join(out, 'instances.tsv'),
    })
    # The constraints read the period in ps from the environment, which make sets for the flow.
    if not environment.get('CLOCK_PERIOD'):
        period_ns = gatesim.first_period_ns(gatesim.read_design(arguments.design))
        environment['CLOCK_PERIOD'] = '%g' % (1000.0 * period_ns)
    script = os.path.join(out, 'cell_power.tcl')
    with open(script, 'w') as handle:
        handle.write(TABLE_TCL)
    log = os.path.join(out, 'power.log')
    command = ['openroad', '-no_init', '-no_splash', '-threads', str(arguments.threads), '-exit', script]
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout, cwd=gatesim.ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError('power analysis timed out (log %s)' % log)
    if result.returncode != 0:
        raise CheckError('power analysis exited with %d (log %s)' % (result.returncode, log))
    return log, environment['CELL_TABLE']


def read_table(table):
    rows = {}
    with open(table, errors='replace') as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 8:
                raise CheckError('unparsed instance line: %s' % line.strip())
            name, cell = plain(fields[0]), fields[1]
            rows[name] = (cell, [float(value) for value in fields[2:6]], int(fields[6]), int(fields[7]))
    return rows


def total(rows):
    sums = [0.0] * 4
    for _, power, _, _ in rows:
        sums = [a + b for a, b in zip(sums, power)]
    return sums


def line(label, power):
    print('%-22s %12.4f %12.4f %12.4f %12.4f' % ((label,) + tuple(1e6 * value for value in power)))


def main():
    parser = argparse.ArgumentParser(description='power of chosen instances against the whole design, from a VCD')
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--vcd', required=True, help='activity of the same netlist')
    parser.add_argument('--spef', help='extracted parasitics')
    parser.add_argument('--netlist', help='gate netlist, read only without a DEF')
    parser.add_argument('--instances', action='append', help='file of instance names, one a line')
    parser.add_argument('--added-since', help='also take the instances of --def that this DEF lacks, fill aside')
    parser.add_argument('--top', default='gemv')
    parser.add_argument('--sdc', default='constraints/gemv_func.sdc')
    parser.add_argument('--design', default='design.json', help='gives the clock period when CLOCK_PERIOD is unset')
    parser.add_argument('--scope', default='power_dump/bench/dut', help='the design instance inside the VCD')
    parser.add_argument('--corner', default='TT')
    parser.add_argument('--out', default='build/checks/cell_power')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=3600, help='seconds for the power analysis')
    parser.add_argument('--list', action='store_true', help='print each chosen instance')
    parser.add_argument('--combinational-reads', action='store_true',
                        help='read the SRAM Liberty with combinational read arcs')
    arguments = parser.parse_args()

    # ANALYSIS
    try:
        out = gatesim.path(arguments.out)
        os.makedirs(out, exist_ok=True)
        def_file = gatesim.need(arguments.def_file, 'DEF')
        spef = gatesim.need(arguments.spef, 'parasitics') if arguments.spef else ''
        vcd = gatesim.need(arguments.vcd, 'activity')
        names = chosen_instances(arguments, def_file)
        log, table = run_openroad(arguments, out, def_file, spef, vcd)
        groups, annotated, unannotated, parasitics = read_power(log)
        rows = read_table(table)
    except CheckError as error:
        fail(str(error))

    # CHOSEN INSTANCES
    missing = [name for name in names if name not in rows]
    if missing:
        fail('%d instances not in the design, such as %s' % (len(missing), missing[0]))
    chosen = [rows[name] for name in names]
    pins = sum(row[2] for row in chosen)
    from_vcd = sum(row[3] for row in chosen)
    with open(os.path.join(out, 'chosen.tsv'), 'w') as handle:
        handle.write('instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tpins\tpins_from_vcd\n')
        for name, (cell, power, count, reached) in zip(names, chosen):
            handle.write('\t'.join([name, cell] + ['%.6e' % value for value in power] + [str(count), str(reached)]) + '\n')

    # REPORT
    print('design           %s' % os.path.relpath(def_file, gatesim.ROOT))
    print('activity         %s (scope %s): %d pins annotated, %d not' % (vcd, arguments.scope, annotated, unannotated))
    print('parasitics       %s%s' % (parasitics, '' if parasitics == 'extracted' else ' (estimate)'))
    print('corner           %s%s' % (arguments.corner, ', SRAM reads combinational' if arguments.combinational_reads else ''))
    print('design pins      %d of %d from the VCD' % (sum(row[3] for row in rows.values()),
                                                   sum(row[2] for row in rows.values())))
    print('chosen           %d instances, %d of their %d pins from the VCD' % (len(names), from_vcd, pins))
    if arguments.list:
        for name, (cell, power, _, _) in sorted(zip(names, chosen)):
            print('  %-28s %-22s %s' % (name, cell, ' '.join('%9.4f' % (1e6 * value) for value in power)))
    print()
    print('%-22s %12s %12s %12s %12s' % ('uW', 'internal', 'switching', 'leakage', 'total'))
    line('chosen', total(chosen))
    cells = [sum(groups[name][index] for name in ('Sequential', 'Combinational', 'Clock')) for index in range(4)]
    line('standard cells', cells)
    line('macros', groups['Macro'])
    line('design', groups['Total'])
    line('instance table', total(rows.values()))
    print()
    share = 100.0 * total(chosen)[3] / cell_power(groups) if cell_power(groups) > 0 else 0.0
    print('FIGURE chosen_power_uw %.4f' % (1e6 * total(chosen)[3]))
    print('FIGURE chosen_share_of_cells_pct %.4f' % share)


if __name__ == '__main__':
    main()
