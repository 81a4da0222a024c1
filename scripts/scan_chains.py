#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import netlist

BUFFER = re.compile(r'^(BUF|HB\d|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
LATCH = re.compile(r'^(DHL|DLL)')


def fail(message, key='scan_chains'):
    print('%s FAIL: %s' % (key, message))
    sys.exit(1)


class Graph:
    """Drivers and loads of every net of a flat netlist."""

    def __init__(self, module, cells, scan_out='scan_out'):
        self.module = module
        self.scan_out = scan_out
        self.cells = cells
        self.loads = {}
        self.pin_net = {}
        self.flops = []
        self.flop_set = set()
        unknown = set()
        for instance in module.instances:
            cell = cells.get(instance.master)
            if cell is None:
                unknown.add(instance.master)
                continue
            if instance.positional:
                raise netlist.NetlistError('%s has connections by position' % instance.name)
            for pin, expression in instance.pins.items():
                net = netlist.net_name(expression)
                self.pin_net[(instance.name, pin)] = net
                if cell.pins.get(pin) == 'input' and net:
                    self.loads.setdefault(net, []).append((instance, pin))
            if 'CLK' in cell.pins and ('QN' in cell.pins or 'Q' in cell.pins) and 'D' in cell.pins \
                    and not LATCH.match(instance.master):
                self.flops.append(instance)
                self.flop_set.add(instance)
        if unknown:
            raise netlist.NetlistError('cells with no LEF: %s' % ', '.join(sorted(unknown)[:10]))
        for target, source in module.assigns:
            self.loads.setdefault(netlist.net_name(source), []).append((None, netlist.net_name(target)))
        self.outputs = set()
        for port, direction in module.directions.items():
            if direction != 'output':
                continue
            width = module.widths.get(port)
            if width:
                low, high = sorted(width)
                self.outputs.update('%s[%d]' % (port, bit) for bit in range(low, high + 1))
            else:
                self.outputs.add(port)

    def output_of(self, instance):
        cell = self.cells[instance.master]
        outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
        if len(outputs) != 1:
            raise netlist.NetlistError('%s (%s) has %d outputs' % (instance.name, instance.master, len(outputs)))
        return outputs[0], self.pin_net.get((instance.name, outputs[0]))

    def reach(self, net):
        """Scan inputs, latches and output ports fed by a net through buffers, inverters and assigns,
        with the number of inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen or not net:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith(self.scan_out + '['):
                found.append(('port', net, parity))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    stack.append((pin, parity))
                elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                    _, output = self.output_of(instance)
                    stack.append((output, parity ^ (1 if INVERTER.match(instance.master) else 0)))
                elif LATCH.match(instance.master) and pin == 'D':
                    found.append(('latch', instance, parity))
                elif pin == 'SI' and instance in self.flop_set:
                    found.append(('flop', instance, parity))
        return found


def trace(graph, chains):
    results = []
    owner = {}
    problems = []
    for index in range(chains):
        net = 'scan_in[%d]' % index
        length = 0
        latches = 0
        parity = 0
        order = []
        while True:
            found = graph.reach(net)
            if len(found) != 1:
                names = ', '.join(item[1] if item[0] == 'port' else item[1].name for item in found[:4])
                problems.append('chain %d: after %d flops the path %s reaches %d scan inputs or outputs (%s)'
                                % (index, length, 'from ' + net, len(found), names or 'none'))
                break
            kind, item, inversions = found[0]
            parity ^= inversions
            if kind == 'port':
                if item != 'scan_out[%d]' % index:
                    problems.append('chain %d ends on %s' % (index, item))
                break
            if item.name in owner:
                problems.append('chain %d: %s is already on chain %d' % (index, item.name, owner[item.name]))
                break
            owner[item.name] = index
            pin, net = graph.output_of(item)
            if kind == 'latch':
                latches += 1
            else:
                length += 1
                parity ^= 1 if pin == 'QN' else 0
            order.append((item.name, kind, parity))
        results.append({'chain': index, 'length': length, 'invert': parity, 'latches': latches, 'order': order})
    missing = [flop.name for flop in graph.flops if flop.name not in owner]
    return results, missing, problems


def enabled_nets(graph):
    """Nets that carry scan_en through buffers and inverter pairs, with the same polarity."""
    reached = set()
    stack = [('scan_en', 0)]
    while stack:
        net, parity = stack.pop()
        if (net, parity) in reached:
            continue
        reached.add((net, parity))
        for instance, pin in graph.loads.get(net, []):
            if instance is None:
                stack.append((pin, parity))
            elif BUFFER.match(instance.master):
                stack.append((graph.output_of(instance)[1], parity))
            elif INVERTER.match(instance.master):
                stack.append((graph.output_of(instance)[1], parity ^ 1))
    return {net for net, parity in reached if parity == 0}


def enable_problems(graph):
    """Scan flops whose SE is not scan_en through buffers and inverter pairs."""
    enabled = enabled_nets(graph)
    return [flop.name for flop in graph.flops
            if 'SE' in graph.cells[flop.master].pins and graph.pin_net.get((flop.name, 'SE')) not in enabled]


def closed_gates(graph):
    """Clock gates whose test enable is not scan_en, so they can stop a shift."""
    enabled = enabled_nets(graph)
    gates = [instance for instance in graph.module.instances
             if 'GCLK' in graph.cells[instance.master].pins and 'SE' in instance.pins]
    return gates, [gate.name for gate in gates if graph.pin_net.get((gate.name, 'SE')) not in enabled]


def main():
    parser = argparse.ArgumentParser(description='scan chains of a stitched netlist')
    parser.add_argument('netlist', help='flat structural Verilog of the stitched design')
    parser.add_argument('--top', default='gemv')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--lef-dir', default=os.path.expandvars('$FLOW_HOME/platforms/asap7/lef'))
    parser.add_argument('--output', help='chains as JSON, for the shift simulation')
    parser.add_argument('--order', help='each chain from scan_in to scan_out, one stage a line, for the hand-off')
    arguments = parser.parse_args()

    # READ
    try:
        cells = netlist.read_lef_cells(arguments.lef_dir)
        modules = netlist.read_verilog(arguments.netlist)
        top = netlist.top_module(modules, arguments.top)
        hierarchy = [instance.master for instance in top.instances if instance.master in modules]
        if hierarchy:
            raise netlist.NetlistError('the netlist is not flat (%s)' % hierarchy[0])
        graph = Graph(top, cells)
        if not graph.flops:
            raise netlist.NetlistError('no flip-flop in %s' % arguments.netlist)
        results, missing, problems = trace(graph, arguments.chains)
        unenabled = enable_problems(graph)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))

    # REPORT
    print('netlist  %s' % arguments.netlist)
    print('flops    %d' % len(graph.flops))
    print('chain  length  inverted  latches')
    for result in results:
        print('%5d  %6d  %8s  %7d' % (result['chain'], result['length'], 'yes' if result['invert'] else 'no',
                                      result['latches']))
    lengths = [result['length'] for result in results]
    print('FIGURE scan_chain_length_max %d' % max(lengths))
    print('FIGURE scan_chain_length_min %d' % min(lengths))
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            json.dump({'netlist': os.path.abspath(arguments.netlist), 'flops': len(graph.flops),
                       'chains': [{key: value for key, value in result.items() if key != 'order'}
                                  for result in results]}, handle, indent=1)
    if arguments.order:
        # Inversion is counted from scan_in to each stage's output.
        with open(arguments.order, 'w') as handle:
            handle.write('# chain stage kind inverted instance\n')
            for result in results:
                for stage, (name, kind, parity) in enumerate(result['order']):
                    handle.write('%d %d %s %d %s\n' % (result['chain'], stage, kind, parity, name))
    if missing:
        problems.append('%d flops on no chain, such as %s' % (len(missing), ', '.join(missing[:5])))
    if unenabled:
        problems.append('%d scan flops with SE not on scan_en, such as %s' % (len(unenabled), ', '.join(unenabled[:5])))
    for problem in problems:
        print('error: %s' % problem)
    if problems:
        fail('%d faults in %d chains of %d flops' % (len(problems), arguments.chains, len(graph.flops)))
    print('scan_chains PASS: %d chains hold all %d flops, %d to %d long'
          % (arguments.chains, len(graph.flops), min(lengths), max(lengths)))


if __name__ == '__main__':
    main()
