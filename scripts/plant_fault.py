#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description='Replace one exact piece of text in a source file, for a planted fault.')
    parser.add_argument('file')
    parser.add_argument('old', help='text to replace; it must occur exactly once, and \\n stands for a line break')
    parser.add_argument('new', help='text put in its place, with \\n as in old')
    arguments = parser.parse_args()

    old = arguments.old.replace('\\n', '\n')
    new = arguments.new.replace('\\n', '\n')
    if old == new:
        sys.exit('plant_fault: old and new text are the same')
    with open(arguments.file) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        sys.exit('plant_fault: %r occurs %d times in %s, not once' % (arguments.old, count, arguments.file))
    with open(arguments.file, 'w') as handle:
        handle.write(text.replace(old, new))
    print('plant_fault: %s: %r -> %r' % (arguments.file, arguments.old, arguments.new))


if __name__ == '__main__':
    main()
