#!/usr/bin/env python3
"""The proof copy of the parity-protected derivative against the low-power revision.

`rtl FILE` ties the ROB's poison to 0 in a copy of gemv_rob.sv. `netlist IN OUT` narrows the
synthesized copy's 256x34 bank macros to the earlier level's 256x32 and writes ROB bits 47:46 as 0.
"""
import argparse
import re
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


def rewrite_pin(body, pin, width, change):
    pattern = re.compile(r'\.%s\(\{(.*?)\}\)' % pin, re.S)
    match = pattern.search(body)
    if not match:
        raise SystemExit('narrow: no concatenation on pin %s' % pin)
    bits = split_bits(match.group(1))
    if len(bits) != width:
        raise SystemExit('narrow: pin %s has %d bits, not %d' % (pin, len(bits), width))
    # An escaped name ends at white space, so each element keeps one before its comma.
    kept = ', '.join(bit + ' ' if bit.startswith('\\') else bit for bit in change(bits))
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
    parser.add_argument('kind', choices=('rtl', 'netlist'))
    parser.add_argument('netlist')
    parser.add_argument('output', nargs='?')
    arguments = parser.parse_args()
    if arguments.kind == 'rtl':
        tie_poison(arguments.netlist)
        return
    if not arguments.output:
        parser.error('netlist needs an output file')
    text = open(arguments.netlist).read()

    banks = 0
    robs = 0

    # Bits 33:32 of a bank word are the parity, which the earlier level's
    # 256x32 bank has no pins for: dropped on both data pins.
    def bank(match):
        nonlocal banks
        banks += 1
        body = match.group(0).replace('fakeram7_256x34', 'fakeram7_256x32', 1)
        body = rewrite_pin(body, 'wd_in', 34, lambda bits: bits[2:])
        return rewrite_pin(body, 'rd_out', 34, lambda bits: bits[2:])

    # Bits 47:46 of an ROB entry hold the parity and the poison flag, which the
    # earlier level writes as 0.
    def rob(match):
        nonlocal robs
        robs += 1
        return rewrite_pin(match.group(0), 'wdata_in', 64, lambda bits: bits[:16] + ["1'b0", "1'b0"] + bits[18:])

    text = re.sub(r'\n\s*fakeram7_256x34\s+\S+\s*\(.*?\);', bank, text, flags=re.S)
    text = re.sub(r'\n\s*fakeregfile_64x64\s+\S+\s*\(.*?\);', rob, text, flags=re.S)
    if banks != 8 or robs != 1:
        sys.exit('narrow: %d bank and %d ROB macros in %s, not 8 and 1' % (banks, robs, arguments.netlist))
    open(arguments.output, 'w').write(text)
    print('%s: 8 bank macros narrowed to 32 bits, ROB bits 47:46 written 0' % arguments.output)


if __name__ == '__main__':
    main()
