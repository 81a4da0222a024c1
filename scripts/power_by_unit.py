#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Output pins of the kit's cells and of the two macros; every other pin is a load.
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out', 'rdata_out'}
REPAIR = re.compile(r'^(rebuffer|hold|load_slew|input|output|remap|split|wire)\d')
CLOCK_BUFFER = re.compile(r'^(clkbuf|clkload)')
FILL = re.compile(r'^(FILLER|TAPCELL|DECAP)')


class ReportError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def read_instances(path):
    rows = {}
    with open(path, errors='replace') as handle:
        header = handle.readline().split('\t')
        if header[:2] != ['instance', 'cell']:
            raise ReportError('%s is not a per-instance power table' % path)
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise ReportError('unparsed power line: %s' % line.strip())
            rows[plain(fields[0])] = (fields[1], [float(value) for value in fields[2:6]])
    if not rows:
        raise ReportError('no instances in %s' % path)
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path, errors='replace') as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ReportError('no pin activity in %s' % path)
    return activity


def read_nets(path):
    """Driver and loads of every net of a DEF, by instance and pin."""
    driver = {}
    loads = collections.defaultdict(list)
    net_of_input = {}
    inside = False
    text = ''
    with open(path, errors='replace') as handle:
        for line in handle:
            if line.startswith('NETS'):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text += line
            if ';' not in line:
                continue
            match = re.match(r'\s*-\s+(\S+)', text)
            if match:
                net = plain(match.group(1))
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0]):
                    inst = plain(inst)
                    base = re.sub(r'\[\d+\]$', '', pin)
                    if inst == 'PIN':
                        driver[net] = ('PIN', pin)
                    elif base in OUTPUT_PINS:
                        driver[net] = (inst, pin)
                    else:
                        loads[net].append((inst, pin))
                        net_of_input[(inst, pin)] = net
            text = ''
    if not driver:
        raise ReportError('no nets in %s' % path)
    output_net = {inst: net for net, (inst, _) in driver.items()}
    return driver, loads, net_of_input, output_net


def unit_of(name):
    if name.startswith('gen_lane['):
        return 'lanes'
    if name.startswith('gen_bank['):
        return 'banks'
    if name.startswith('spare_'):
        return 'spare cells'
    head = name.split('.')[0]
    if head in ('u_slice', 'u_ingress', 'u_dispatch', 'u_rob', 'u_power', 'u_reset'):
        return {'u_slice': 'activation slice and word select', 'u_ingress': 'ingress',
                'u_dispatch': 'dispatcher', 'u_rob': 'reorder buffer', 'u_power': 'power and reset',
                'u_reset': 'power and reset'}[head]
    if head.startswith('_') or head.startswith('u_xbar'):
        return 'crossbar and top'
    return 'other'


def kind_of(name, cell):
    if 'fakeram' in cell or 'fakeregfile' in cell:
        return 'macro'
    if cell.startswith('ICG'):
        return 'clock gates'
    if CLOCK_BUFFER.match(name):
        return 'clock buffers'
    if REPAIR.match(name):
        return 'repair buffers'
    if re.match(r'^(DFF|SDF)', cell):
        return 'flops'
    return 'logic'


def main():
    parser = argparse.ArgumentParser(description='workload power by unit and kind, and the clock tree by gate')
    parser.add_argument('--instances', required=True, help="sign-off's power/instances.tsv")
    parser.add_argument('--activity', required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument('--def', dest='def_file', required=True, help='the routed DEF that sign-off read')
    parser.add_argument('--period-ns', type=float, default=0.893)
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        driver, loads, net_of_input, output_net = read_nets(arguments.def_file)
    except (ReportError, OSError) as error:
        print('power_by_unit FAIL: %s' % error)
        sys.exit(1)

    def upstream(inst, pattern):
        # Walk back through buffers of one kind to the cell that drives the first.
        for _ in range(80):
            if not pattern.match(inst):
                return inst
            net = net_of_input.get((inst, 'A'))
            if net is None or net not in driver:
                return inst
            inst = driver[net][0]
        return inst

    # BY UNIT AND KIND
    # Clock buffers count to the unit of the gate that they follow, repair buffers
    # to the unit of the cell that drives their chain.
    kinds = ('flops', 'clock gates', 'clock buffers', 'logic', 'repair buffers', 'macro')
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(float)
    cells = collections.Counter()
    for name, (cell, power) in rows.items():
        if FILL.match(cell):
            continue
        kind = kind_of(name, cell)
        owner = name
        if kind == 'clock buffers':
            owner = upstream(name, CLOCK_BUFFER)
        elif kind == 'repair buffers':
            owner = upstream(name, REPAIR)
        table[unit_of(owner)][kind] += power[3]
        groups[kind] += power[3]
        cells[kind] += 1
    total = sum(groups.values())
    print('Workload power by unit, mW (TT, per-instance power of the sign-off run)')
    print('%-34s' % 'unit' + ''.join('%15s' % kind for kind in kinds) + '%10s' % 'total')
    for unit in sorted(table, key=lambda name: -sum(table[name].values())):
        print('%-34s' % unit + ''.join('%15.3f' % (1e3 * table[unit][kind]) for kind in kinds)
              + '%10.3f' % (1e3 * sum(table[unit].values())))
    print('%-34s' % 'all' + ''.join('%15.3f' % (1e3 * groups[kind]) for kind in kinds) + '%10.3f' % (1e3 * total))
    print('%-34s' % 'cells' + ''.join('%15d' % cells[kind] for kind in kinds))
    print('FIGURE standard_cell_mw %.3f' % (1e3 * (total - groups['macro'])))

    # CLOCK TREE BY GATE
    clock_rate = 2.0 / (arguments.period_ns * 1e-9)

    def below(inst):
        buffers, sinks = [], collections.Counter()
        for load, pin in loads.get(output_net.get(inst), []):
            if CLOCK_BUFFER.match(load):
                more_buffers, more_sinks = below(load)
                buffers += [load] + more_buffers
                sinks.update(more_sinks)
            else:
                cell = rows.get(load, ('', None))[0]
                sinks['clock gates' if cell.startswith('ICG') else
                      'macro pins' if 'fake' in cell else 'flops'] += 1
        return buffers, sinks

    print()
    print('Clock tree by gate: buffers and sinks behind each gate, and the share of clock edges it passes')
    print('%-40s %6s %9s %6s %6s %6s %9s %7s' % ('gate', 'count', 'buffers', 'flops', 'gates', 'macros',
                                                 'power', 'passes'))
    by_gate = collections.defaultdict(lambda: [0, 0, collections.Counter(), 0.0, 0.0, 0.0])
    roots = [name for name, (cell, _) in rows.items() if cell.startswith('ICG')]
    for gate in roots:
        buffers, sinks = below(gate)
        label = re.sub(r'\[\d+\]', '[]', gate)
        label = re.sub(r'clockgate\$_\d+', 'inferred gates', label)
        label = re.sub(r'\.u_icg$', '', label)
        entry = by_gate[label]
        entry[0] += 1
        entry[1] += len(buffers)
        entry[2].update(sinks)
        entry[3] += 1e3 * (rows[gate][1][3] + sum(rows[buffer][1][3] for buffer in buffers))
        entry[4] += activity.get(gate + '.GCLK', (0.0, 0.0))[0]
        entry[5] += activity.get(gate + '.CLK', (0.0, 0.0))[0]
    for label in sorted(by_gate, key=lambda name: -by_gate[name][3]):
        count, buffers, sinks, power, passed, seen = by_gate[label]
        share = passed / seen if seen else 0.0
        print('%-40s %6d %9d %6d %6d %6d %9.3f %6.1f%%' % (label, count, buffers, sinks['flops'], sinks['clock gates'],
                                                          sinks['macro pins'], power, 100 * share))
    port_buffers, port_sinks = [], collections.Counter()
    for net, (inst, pin) in driver.items():
        if inst == 'PIN' and pin == 'clk':
            for load, _ in loads.get(net, []):
                if CLOCK_BUFFER.match(load):
                    more_buffers, more_sinks = below(load)
                    port_buffers += [load] + more_buffers
                    port_sinks.update(more_sinks)
    print('%-40s %6d %9d %6d %6d %6d %9.3f %6.1f%%' % ('clk port', 1, len(port_buffers), port_sinks['flops'],
                                                      port_sinks['clock gates'], port_sinks['macro pins'],
                                                      1e3 * sum(rows[b][1][3] for b in port_buffers), 100.0))

    # MACROS
    print()
    print('Macro clock edges against accesses')
    print('%-40s %-6s %12s %12s %10s' % ('macro', 'clock', 'edges/us', 'accesses/us', 'power mW'))
    for name, (cell, power) in sorted(rows.items()):
        if 'fake' not in cell:
            continue
        pins = (('clk', 'ce_in'),) if 'fakeram' in cell else (('rclk', 'ren_in'), ('wclk', 'wen_in'))
        for clock, enable in pins:
            edges = activity.get('%s.%s' % (name, clock), (0.0, 0.0))[0] / 2
            accesses = activity.get('%s.%s' % (name, enable), (0.0, 0.0))[1] * clock_rate / 2
            print('%-40s %-6s %12.1f %12.1f %10.3f' % (name, clock, edges / 1e6, accesses / 1e6, 1e3 * power[3]))


if __name__ == '__main__':
    main()
