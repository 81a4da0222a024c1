#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

import gatesim
import netlist

_CONNECTION = r'(\.\s*%s\s*\(\s*)([^()]*?)(\s*\))'


def read(name):
    with open(name) as handle:
        return handle.read()


def write(name, text):
    os.makedirs(os.path.dirname(os.path.abspath(name)), exist_ok=True)
    with open(name, 'w') as handle:
        handle.write(text)


def instance_text(text, name):
    """Span of one instance statement, found by its name."""
    escaped = re.escape(name)
    pattern = r'(?:\\%s\s|\b%s\b)\s*\(' % (escaped, escaped) if re.search(r'\W', name) else r'\b%s\s*\(' % escaped
    match = re.search(pattern, text)
    if not match:
        raise SystemExit('bad_inputs: instance %s not found' % name)
    end = text.index(';', match.end())
    return match.start(), end


def tie_pins(text, name, pins):
    start, end = instance_text(text, name)
    statement = text[start:end]
    for pin in pins:
        statement, count = re.subn(_CONNECTION % pin, r"\g<1>1'b0\3", statement)
        if count != 1:
            raise SystemExit('bad_inputs: %s has no pin %s' % (name, pin))
    return text[:start] + statement + text[end:]


def slvt(source, target):
    """Every LVT and RVT cell swapped for its SLVT twin."""
    text, count = re.subn(r'\b(\w+)_ASAP7_75t_(?:L|R)\b', r'\1_ASAP7_75t_SL', read(source))
    if count == 0:
        raise SystemExit('bad_inputs: no LVT or RVT cell in %s' % source)
    write(target, text)
    print('%s: %d cells swapped to SLVT' % (target, count))


def broken_chain(source, target):
    """The scan input of one flop in the middle of a chain tied low."""
    top = netlist.top_module(netlist.read_verilog(source))
    inner = [instance for instance in top.instances if instance.master.startswith('SDFH')
             and 'scan_in' not in instance.pins.get('SI', 'scan_in')]
    if not inner:
        raise SystemExit('bad_inputs: no stitched scan flop in %s' % source)
    chosen = inner[len(inner) // 2]
    write(target, tie_pins(read(source), chosen.name, ['SI']))
    print('%s: SI of %s tied low' % (target, chosen.name))


def closed_gate(source, target):
    """The clock gate that drives the most flops held closed, test enable included."""
    top = netlist.top_module(netlist.read_verilog(source))
    clocked = {}
    for instance in top.instances:
        if 'CLK' in instance.pins and 'SI' in instance.pins:
            net = netlist.net_name(instance.pins['CLK'])
            clocked[net] = clocked.get(net, 0) + 1
    gates = [(clocked.get(netlist.net_name(instance.pins.get('GCLK', '')), 0), instance.name)
             for instance in top.instances if instance.master.startswith('ICG')]
    if not gates or max(gates)[0] == 0:
        raise SystemExit('bad_inputs: no clock gate drives scan flops in %s' % source)
    flops, name = max(gates)
    write(target, tie_pins(read(source), name, ['ENA', 'SE']))
    print('%s: clock gate %s of %d flops held closed' % (target, name, flops))


def cut_reset(source, target):
    """Every instance connection of rst_n replaced by an unknown value."""
    text, count = re.subn(r'(\.\s*\w+\s*\(\s*)rst_n(\s*\))', r"\g<1>1'bx\2", read(source))
    if count == 0:
        raise SystemExit('bad_inputs: rst_n drives no instance in %s' % source)
    write(target, text)
    print('%s: %d connections of rst_n cut' % (target, count))


def stuck_output(source, target, port='w_ready'):
    """The register behind an output port loads its own output, so no reset reaches it."""
    top = netlist.top_module(netlist.read_verilog(source))
    cells = netlist.read_lef_cells(os.path.expandvars('$FLOW_HOME/platforms/asap7/lef'))
    driver = {}
    for instance in top.instances:
        cell = cells.get(instance.master)
        for pin, expression in instance.pins.items():
            if cell is not None and cell.pins.get(pin) == 'output':
                driver[netlist.net_name(expression)] = (instance, pin)
    for target_net, source_net in top.assigns:
        driver.setdefault(netlist.net_name(target_net), (None, netlist.net_name(source_net)))
    net = port
    for _ in range(50):
        instance, pin = driver.get(net, (None, None))
        if instance is None and pin is None:
            raise SystemExit('bad_inputs: no driver found for %s' % net)
        if instance is None:
            net = pin
            continue
        if 'D' in instance.pins and 'CLK' in instance.pins:
            text = read(source)
            start, end = instance_text(text, instance.name)
            statement = re.sub(_CONNECTION % 'D', lambda match: match.group(1) + instance.pins[pin] + match.group(3),
                               text[start:end], count=1)
            write(target, text[:start] + statement + text[end:])
            print('%s: %s, the register behind %s, loads its own output' % (target, instance.name, port))
            return
        inputs = [name for name, direction in cells[instance.master].pins.items() if direction == 'input']
        if len(inputs) != 1:
            raise SystemExit('bad_inputs: %s drives %s through logic' % (instance.name, port))
        net = netlist.net_name(instance.pins[inputs[0]])
    raise SystemExit('bad_inputs: no register found behind %s' % port)


def cut_reset_rtl(design_name, out):
    """A copy of the RTL whose top-level reset input reaches nothing, and its design description."""
    design = gatesim.read_design(design_name)
    os.makedirs(out, exist_ok=True)
    files = []
    for name in design.get('files') or []:
        copy = os.path.join(out, os.path.basename(name))
        if design.get('top') in gatesim.defined_modules(gatesim.path(name)):
            cut_reset(gatesim.path(name), copy)
        else:
            shutil.copyfile(gatesim.path(name), copy)
        files.append(copy)
    design['files'] = files
    write(os.path.join(out, 'design.json'), json.dumps(design, indent=1))


def main():
    parser = argparse.ArgumentParser(description='faulty copies of the design, for the checks to reject')
    parser.add_argument('kind', choices=['slvt', 'broken-chain', 'closed-gate', 'cut-reset', 'cut-reset-rtl',
                                         'stuck-output'])
    parser.add_argument('source', help='netlist or DEF; design.json for cut-reset-rtl')
    parser.add_argument('target', help='file written; a folder for cut-reset-rtl')
    arguments = parser.parse_args()
    action = {'slvt': slvt, 'broken-chain': broken_chain, 'closed-gate': closed_gate, 'cut-reset': cut_reset,
              'cut-reset-rtl': cut_reset_rtl, 'stuck-output': stuck_output}[arguments.kind]
    try:
        action(arguments.source, arguments.target)
    except (OSError, netlist.NetlistError, gatesim.CheckError) as error:
        sys.exit('bad_inputs: %s' % error)


if __name__ == '__main__':
    main()
