#!/usr/bin/env python3
"""The proof copy of the parity-protected derivative against the low-power revision.

`rtl FILE` ties the ROB's poison to 0 in a copy of gemv_rob.sv. `netlist IN OUT` narrows the
synthesized copy's 256x34 bank macros to the earlier level's 256x32 and writes ROB bits 47:46 as 0.
`stages IN OUT` does the same to each netlist of a synthesis stage folder and copies its other
files, so that the proof's stage hints describe the narrowed netlist. A pin may carry a
concatenation, a vector net, a part-select or a constant; each is expanded to its bits through the
netlist's declarations.
"""
import argparse
import os
import re
import shutil
import sys


def split_bits(text):
    """The elements of a concatenation's body, outermost level only."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif char == ',' and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return parts


DECLARATION = re.compile(r'^\s*(?:wire|input|output|inout|reg)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;', re.M)
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")
NET = re.compile(r'^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$')


def declarations(text):
    """Each net's declared range (msb, lsb), or None for a scalar."""
    ranges = {}
    for msb, lsb, name in DECLARATION.findall(text):
        ranges[name] = (int(msb), int(lsb)) if msb else None
    return ranges


def net_bit(name, index):
    return '%s [%d]' % (name, index) if name.startswith('\\') else '%s[%d]' % (name, index)


def expand(element, ranges):
    """The bits of one pin expression, most significant first."""
    element = element.strip()
    if element.startswith('{') and element.endswith('}'):
        bits = []
        for part in split_bits(element[1:-1]):
            bits.extend(expand(part, ranges))
        return bits
    constant = CONSTANT.match(element)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace('_', '')
        if re.search('[xXzZ]', digits):
            raise SystemExit('narrow: constant %s holds x or z' % element)
        value = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    net = NET.match(element)
    if not net:
        raise SystemExit('narrow: cannot read pin expression %r' % element)
    name, high, low = net.group(1), net.group(2), net.group(3)
    if high is not None:
        high = int(high)
        low = high if low is None else int(low)
    else:
        if name not in ranges:
            raise SystemExit('narrow: net %s has no declaration' % name)
        if ranges[name] is None:
            return [name]
        high, low = ranges[name]
    step = -1 if high >= low else 1
    return [net_bit(name, index) for index in range(high, low + step, step)]


def rewrite_pin(body, pin, width, change, ranges, dropped=None):
    pattern = re.compile(r'\.%s\(\s*((?:\{.*?\})|(?:\\\S+\s*(?:\[[\d:]+\])?)|(?:[^(){}\\]*?))\s*\)' % pin, re.S)
    match = pattern.search(body)
    if not match:
        raise SystemExit('narrow: no connection on pin %s' % pin)
    bits = expand(match.group(1), ranges)
    if len(bits) != width:
        raise SystemExit('narrow: pin %s has %d bits, not %d' % (pin, len(bits), width))
    if dropped is not None:
        dropped.extend(bits[:len(bits) - len(change(bits))])
    # An escaped name ends at white space, so each element keeps one before its comma.
    kept = ', '.join(bit + ' ' if bit.startswith('\\') and not bit.endswith(']') else bit for bit in change(bits))
    return body[:match.start()] + '.%s({ %s })' % (pin, kept) + body[match.end():]


POISON = '  assign arrive_poison = read_entry[ENTRY_BITS] | read_error;\n'


def tie_poison(path):
    text = open(path).read()
    if text.count(POISON) != 1:
        sys.exit('narrow: %s holds the poison assignment %d times, not once' % (path, text.count(POISON)))
    open(path, 'w').write(text.replace(POISON, "  assign arrive_poison = 1'b0;\n"))
    print('%s: arrive_poison tied to 0' % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('kind', choices=('rtl', 'netlist', 'stages'))
    parser.add_argument('netlist')
    parser.add_argument('output', nargs='?')
    arguments = parser.parse_args()
    if arguments.kind == 'rtl':
        tie_poison(arguments.netlist)
        return
    if not arguments.output:
        parser.error('netlist needs an output file')
    if arguments.kind == 'stages':
        narrow_stages(arguments.netlist, arguments.output)
        return
    narrow_file(arguments.netlist, arguments.output)
    print('%s: 8 bank macros narrowed to 32 bits, ROB bits 47:46 written 0' % arguments.output)


def narrow_file(source, output):
    text = open(source).read()
    ranges = declarations(text)
    banks = 0
    robs = 0
    undriven = []

    # Bits 33:32 of a bank word are the parity, which the earlier level's
    # 256x32 bank has no pins for: dropped on both data pins.
    def bank(match):
        nonlocal banks
        banks += 1
        body = match.group(0).replace('fakeram7_256x34', 'fakeram7_256x32', 1)
        body = rewrite_pin(body, 'wd_in', 34, lambda bits: bits[2:], ranges)
        return rewrite_pin(body, 'rd_out', 34, lambda bits: bits[2:], ranges, undriven)

    # Bits 47:46 of an ROB entry hold the parity and the poison flag, which the
    # earlier level writes as 0.
    def rob(match):
        nonlocal robs
        robs += 1
        return rewrite_pin(match.group(0), 'wdata_in', 64,
                           lambda bits: bits[:16] + ["1'b0", "1'b0"] + bits[18:], ranges)

    text = re.sub(r'\n\s*fakeram7_256x34\s+\S+\s*\(.*?\);', bank, text, flags=re.S)
    text = re.sub(r'\n\s*fakeregfile_64x64\s+\S+\s*\(.*?\);', rob, text, flags=re.S)
    if banks != 8 or robs != 1:
        sys.exit('narrow: %d bank and %d ROB macros in %s, not 8 and 1' % (banks, robs, source))
    # The read data's bits 33:32 lose their driver with the narrowed pins and are
    # tied to 0, so that the checkers' flops have a source. The checkers may then
    # see a mismatch, which reaches only the tied poison and the zeroed ROB bits.
    nets = [bit for bit in undriven if not bit.startswith("1'b")]
    if len(nets) != 16:
        sys.exit('narrow: %d read data bits 33:32 are nets in %s, not 16' % (len(nets), source))
    top = re.search(r'\bmodule\s+gemv\s*\(.*?\bendmodule\b', text, re.S)
    if not top:
        sys.exit('narrow: no module gemv in %s' % source)
    ties = ''.join("  assign %s = 1'b0;\n" % (bit + ' ' if bit.startswith('\\') and not bit.endswith(']') else bit)
                   for bit in nets)
    end = top.end() - len('endmodule')
    text = text[:end] + ties + text[end:]
    open(output, 'w').write(text)


def narrow_stages(source, output):
    """Every stage netlist named by the folder's ladder, narrowed; other files copied."""
    ladder = os.path.join(source, 'ladder.txt')
    if not os.path.exists(ladder):
        sys.exit('narrow: %s has no ladder.txt' % source)
    stages = [line.split('\t')[2] for line in open(ladder) if line.startswith('stage\t')]
    if not stages:
        sys.exit('narrow: %s names no stage' % ladder)
    if os.path.exists(output):
        shutil.rmtree(output)
    os.makedirs(output)
    for name in sorted(os.listdir(source)):
        if name.endswith('.v'):
            if name not in stages:
                sys.exit('narrow: %s is not named by the ladder' % name)
            narrow_file(os.path.join(source, name), os.path.join(output, name))
        else:
            shutil.copy(os.path.join(source, name), os.path.join(output, name))
    print('%s: %d stage netlists narrowed' % (output, len(stages)))


if __name__ == '__main__':
    main()
