#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

import netlist

# Clock gates are left out when cells are read from Liberty, so they get this
# model: a latch open while CLK is low, ANDed with CLK.
CLOCK_GATE = '''module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

'''


def kit_models(liberty_models):
    """The kit's own four-state models, which exist for RVT names only, copied for every Vt.
    Cells that the kit has no model for keep the one read from Liberty."""
    directory = os.path.expandvars('$FLOW_HOME/platforms/asap7/verilog/stdcell')
    files = sorted(glob.glob(os.path.join(directory, 'asap7sc7p5t_*_RVT_*.v')))
    if not files:
        sys.exit('cell_models: no kit cell model in %s' % directory)
    primitives = {}
    modules = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^primitive\s+(\w+).*?^endprimitive', text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r'^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule', text, re.S | re.M):
            for flavour in ('L', 'R', 'SL', 'SRAM'):
                body = match.group(0).replace(match.group(1) + '_ASAP7_75t_R', match.group(1) + '_ASAP7_75t_' + flavour, 1)
                modules[match.group(1) + '_ASAP7_75t_' + flavour] = body
    with open(liberty_models) as handle:
        text = handle.read()
    kept = 0
    for match in re.finditer(r'^module\s+(\w+)\b.*?^endmodule', text, re.S | re.M):
        if match.group(1) not in modules:
            modules[match.group(1)] = match.group(0)
            kept += 1
    parts = ['`timescale 1ns/10ps\n']
    parts += [primitives[name] + '\n' for name in sorted(primitives)]
    parts += [modules[name] + '\n' for name in sorted(modules)]
    return ''.join(parts), kept


def physical_cells(known):
    """Empty modules for fill, decap and tap cells, which have no Liberty function."""
    cells = netlist.read_lef_cells(os.path.expandvars('$FLOW_HOME/platforms/asap7/lef'))
    names = sorted(name for name, cell in cells.items()
                   if cell.kind in ('CORE SPACER', 'CORE WELLTAP') and name not in known)
    return ''.join('module %s;\nendmodule\n\n' % name for name in names)


def liberty_files(corner):
    directory = os.path.expandvars('$FLOW_HOME/platforms/asap7/lib/NLDM')
    files = sorted(glob.glob(os.path.join(directory, 'asap7sc7p5t_*_%s_*.lib*' % corner)))
    if not files:
        sys.exit('cell_models: no %s Liberty in %s' % (corner, directory))
    return files


def clock_gates(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    return re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell', text)


def main():
    parser = argparse.ArgumentParser(description='Verilog models of the kit cells, from Liberty')
    parser.add_argument('output')
    parser.add_argument('--corner', default='TT')
    parser.add_argument('--four-state', action='store_true', help="the kit's models where it has them")
    arguments = parser.parse_args()

    files = liberty_files(arguments.corner)
    commands = ['read_liberty -ignore_miss_func -ignore_miss_dir %s' % path for path in files]
    commands.append('write_verilog -noattr %s.cells' % arguments.output)
    result = subprocess.run(['yosys', '-q', '-p', '; '.join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit('cell_models: reading Liberty failed')

    gates = sorted({name for path in files for name in clock_gates(path)})
    if not gates:
        sys.exit('cell_models: no clock gate found in Liberty')
    with open(arguments.output, 'w') as output:
        with open(arguments.output + '.cells') as cells:
            output.write(cells.read())
        for name in gates:
            output.write(CLOCK_GATE.format(name=name))
        output.write(physical_cells(set(gates)))
    os.remove(arguments.output + '.cells')
    print('cell_models: %d clock gates added to %s' % (len(gates), arguments.output))
    if arguments.four_state:
        text, kept = kit_models(arguments.output)
        with open(arguments.output, 'w') as output:
            output.write(text)
        print('cell_models: kit models, with %d cells read from Liberty' % kept)


if __name__ == '__main__':
    main()
