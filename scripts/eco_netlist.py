#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist
import scan_chains

FLOP = re.compile(r'^DFFHQNx\d_ASAP7_75t_\w+$')
GATE = re.compile(r'^ICG\w+_ASAP7_75t_\w+$')
INSTANCE = re.compile(r'^  (\S+) ((?:\\\S+|[A-Za-z_][\w$]*)\s*)\(\n(.*?)\n  \);\n', re.S | re.M)
PIN = re.compile(r'^\s*\.(\w+)\((.*)\),?$')


def fail(message):
    print('eco_netlist FAIL: %s' % message)
    sys.exit(1)


def plain(name):
    return netlist.net_name(name)


# RELEASED SCAN STRUCTURE
def released_scan(path, lef_dir, chain_count):
    """Masters of the released flops, each chain's order and the extra inversions on the way."""
    cells = netlist.read_lef_cells(lef_dir)
    top = netlist.top_module(netlist.read_verilog(path), 'gemv')
    graph = scan_chains.Graph(top, cells)
    results, missing, problems = scan_chains.trace(graph, chain_count)
    if missing or problems:
        fail('the released chains do not trace: %s' % '; '.join(problems[:3] or missing[:3]))
    gates, closed = scan_chains.closed_gates(graph)
    if closed:
        fail('%d released clock gates have a test enable off scan_en, such as %s' % (len(closed), closed[0]))
    masters = {instance.name: instance.master for instance in graph.flops}
    chains = []
    for result in results:
        stages = []
        previous = 0
        for name, kind, parity in result['order']:
            if kind != 'flop':
                fail('chain %d holds a %s (%s)' % (result['chain'], kind, name))
            # Each stage inverts once by its QN; any other change of parity is an inverter on the way.
            stages.append((name, parity ^ previous ^ 1))
            previous = parity
        chains.append({'stages': stages, 'tail': result['invert'] ^ previous})
    return masters, chains, len(gates)


# MIRRORED NETLIST
def mirror(text, masters, chains):
    blocks = {}
    for match in INSTANCE.finditer(text):
        blocks[plain(match.group(2))] = match
    qn_net = {}
    for name, match in blocks.items():
        if FLOP.match(match.group(1)):
            for line in match.group(3).split('\n'):
                pin = PIN.match(line)
                if pin and pin.group(1) == 'QN':
                    net = pin.group(2).strip()
                    qn_net[name] = net + ' ' if net.startswith('\\') else net
    synth_flops = set(qn_net)
    if synth_flops != set(masters):
        only_synth = sorted(synth_flops - set(masters))
        only_released = sorted(set(masters) - synth_flops)
        fail('flops differ: %d only in the synthesis (%s), %d only in the released layout (%s)'
             % (len(only_synth), ', '.join(only_synth[:3]), len(only_released), ', '.join(only_released[:3])))

    scan_in = {}
    extra = []
    inverters = 0

    def source(net, inverted, label):
        nonlocal inverters
        if not inverted:
            return net
        inverters += 1
        out = 'eco_scan_%s' % label
        extra.append('  INVx1_ASAP7_75t_R eco_scan_inv_%s (\n    .A(%s),\n    .Y(%s)\n  );\n' % (label, net, out))
        return out

    tails = {}
    for index, chain in enumerate(chains):
        previous = 'scan_in[%d]' % index
        for stage, (name, inverted) in enumerate(chain['stages']):
            scan_in[name] = source(previous, inverted, '%d_%d' % (index, stage))
            previous = qn_net[name]
        tails[index] = source(previous, chain['tail'], '%d_out' % index)

    flops = gates = ties = 0
    pieces = []
    position = 0
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        key = plain(name)
        pieces.append(text[position:match.start()])
        position = match.end()
        if FLOP.match(master):
            flops += 1
            pieces.append('  %s %s(\n%s,\n    .SE(scan_en),\n    .SI(%s)\n  );\n' % (masters[key], name, body,
                                                                                  scan_in[key]))
        elif GATE.match(master):
            gates += 1
            body = re.sub(r'\.SE\([^)]*\)', '.SE(scan_en)', body)
            pieces.append('  %s %s(\n%s\n  );\n' % (master, name, body))
        else:
            tie = re.match(r'^\s*\.L\(scan_out\[(\d+)\]\)$', body)
            if tie and master.startswith('TIELO'):
                ties += 1
                index = int(tie.group(1))
                pieces.append('  BUFx2_ASAP7_75t_R eco_scan_out_%d (\n    .A(%s),\n    .Y(scan_out[%d])\n  );\n'
                              % (index, tails[index], index))
            else:
                pieces.append(match.group(0))
    pieces.append(text[position:])
    result = ''.join(pieces)
    if extra:
        end = result.rindex('endmodule')
        wires = ''.join('  wire eco_scan_%s;\n' % re.search(r'\.Y\(eco_scan_(\S+)\)', cell).group(1) for cell in extra)
        result = result[:end] + wires + ''.join(extra) + result[end:]
    if ties != len(chains):
        fail('%d scan_out ties found in the synthesis, %d chains' % (ties, len(chains)))
    return result, flops, gates, inverters


def main():
    parser = argparse.ArgumentParser(description="a synthesized netlist with the released layout's scan structure")
    parser.add_argument('--synth', required=True, help='netlist of the patched RTL, from synthesis')
    parser.add_argument('--released', required=True, help='routed netlist of the released layout')
    parser.add_argument('--output', required=True)
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--lef-dir', default=os.path.expandvars('$FLOW_HOME/platforms/asap7/lef'))
    arguments = parser.parse_args()

    try:
        masters, chains, released_gates = released_scan(arguments.released, arguments.lef_dir, arguments.chains)
        with open(arguments.synth) as handle:
            text = handle.read()
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))
    result, flops, gates, inverters = mirror(text, masters, chains)
    if gates != released_gates:
        fail('%d clock gates in the synthesis, %d in the released layout' % (gates, released_gates))
    with open(arguments.output, 'w') as handle:
        handle.write(result)
    print('eco_netlist: %d flops take their released scan master and chain place, %d clock gates their test '
          'enable, %d scan outputs their chain end, %d inverters added' % (flops, gates, len(chains), inverters))


if __name__ == '__main__':
    main()
