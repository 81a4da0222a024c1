import glob
import gzip
import os
import re


class NetlistError(Exception):
    pass


# TOKENS
_TOKEN = re.compile(
    r'\\\S+\s?'
    r'|//[^\n]*'
    r'|/\*.*?\*/'
    r'|\(\*.*?\*\)'
    r'|"(?:\\.|[^"\\])*"'
    r'|`[^\n]*'
    r'|;'
    r'|[^;\\/"`(]+'
    r'|[/(]',
    re.S)

_KEYWORDS = ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1',
             'wand', 'wor', 'parameter', 'localparam', 'defparam')

_NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
_INSTANCE = re.compile(r'\s*(' + _NAME + r')\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(' + _NAME +
                       r')\s*(\[[^\]]*\])?\s*\((.*)\)\s*$', re.S)
_MODULE = re.compile(r'\s*module\s+(' + _NAME + r')\s*(#\s*\(.*?\)\s*)?(\((.*)\))?\s*$', re.S)
_ASSIGN = re.compile(r'\s*assign\s+(.*?)\s*=\s*(.*?)\s*$', re.S)
_RANGE = re.compile(r'\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]')


def net_name(text):
    """Normal form of a net or bit reference: escapes dropped, spaces removed."""
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].rstrip()
    return re.sub(r'\s+', '', text)


def split_top(text, separator=','):
    """Split at separators outside parentheses, braces and escaped names."""
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in '({[':
            depth += 1
        elif char in ')}]':
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


class Instance:
    __slots__ = ('master', 'name', 'pins', 'positional')

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.positional = []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def _statements(text):
    pieces = []
    for match in _TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('//') or token.startswith('/*') or token.startswith('(*') or token.startswith('`'):
            pieces.append(' ')
            continue
        if token == ';':
            yield ''.join(pieces)
            pieces = []
            continue
        pieces.append(token)
    rest = ''.join(pieces).strip()
    if rest:
        yield rest


def _declare(module, keyword, body):
    width = None
    body = body.strip()
    for word in ('wire', 'reg', 'logic', 'signed'):
        body = re.sub(r'^' + word + r'\b', '', body).strip()
    match = _RANGE.match(body)
    if match:
        width = (int(match.group(1)), int(match.group(2)))
        body = body[match.end():]
    for name in split_top(body):
        name = net_name(name.split('=')[0])
        if not name:
            continue
        if keyword in ('input', 'output', 'inout'):
            module.directions[name] = keyword
        if width:
            module.widths[name] = width


def _connections(instance, body):
    body = body.strip()
    if not body:
        return
    for part in split_top(body):
        part = part.strip()
        if not part:
            continue
        if part.startswith('.'):
            match = re.match(r'\.\s*(' + _NAME + r')\s*\((.*)\)\s*$', part, re.S)
            if not match:
                raise NetlistError('unparsed connection %r of %s' % (part[:80], instance.name))
            instance.pins[net_name(match.group(1))] = match.group(2).strip()
        else:
            instance.positional.append(part)


def read_verilog(path):
    """Modules of a structural netlist, by name. Any statement that is not a
    declaration, an assign or an instance raises NetlistError."""
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in _statements(text):
        statement = statement.strip()
        while statement.startswith('endmodule'):
            if module is None:
                raise NetlistError('endmodule outside a module')
            module = None
            statement = statement[len('endmodule'):].strip()
        if not statement:
            continue
        if statement.startswith('module'):
            match = _MODULE.match(statement)
            if not match or module is not None:
                raise NetlistError('unparsed module header %r' % statement[:80])
            module = Module(net_name(match.group(1)))
            modules[module.name] = module
            if match.group(4):
                for port in split_top(match.group(4)):
                    port = port.strip()
                    if not port:
                        continue
                    words = port.split()
                    if words[0] in ('input', 'output', 'inout'):
                        _declare(module, words[0], port[len(words[0]):])
                        port = port.split()[-1]
                    module.ports.append(net_name(port))
            continue
        if module is None:
            raise NetlistError('text outside a module: %r' % statement[:80])
        keyword = statement.split(None, 1)[0]
        if keyword in _KEYWORDS:
            if keyword in ('parameter', 'localparam', 'defparam'):
                continue
            _declare(module, keyword, statement[len(keyword):])
            continue
        if keyword == 'assign':
            match = _ASSIGN.match(statement)
            if not match:
                raise NetlistError('unparsed assign %r' % statement[:80])
            module.assigns.append((match.group(1), match.group(2)))
            continue
        match = _INSTANCE.match(statement)
        if not match:
            raise NetlistError('unparsed statement %r' % statement[:80])
        instance = Instance(net_name(match.group(1)), net_name(match.group(3)))
        _connections(instance, match.group(5))
        module.instances.append(instance)
    if module is not None:
        raise NetlistError('module %s has no endmodule' % module.name)
    if not modules:
        raise NetlistError('no module in %s' % path)
    return modules


def top_module(modules, top=None):
    if top:
        if top not in modules:
            raise NetlistError('no module %s' % top)
        return modules[top]
    used = {instance.master for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError('cannot tell the top module among %s' % ', '.join(sorted(roots)))
    return modules[roots[0]]


def flat_masters(modules, top):
    """Count of leaf instances by master, through every level of hierarchy."""
    cache = {}

    def count(module, trail):
        if module.name in cache:
            return cache[module.name]
        if module.name in trail:
            raise NetlistError('recursive instance of %s' % module.name)
        totals = {}
        for instance in module.instances:
            if instance.master in modules:
                below = count(modules[instance.master], trail + (module.name,))
                for master, number in below.items():
                    totals[master] = totals.get(master, 0) + number
            else:
                totals[instance.master] = totals.get(instance.master, 0) + 1
        cache[module.name] = totals
        return totals

    return count(top, ())


def read_def_components(path):
    """Component masters of a DEF, by instance name, with the declared count checked."""
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    match = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, re.S | re.M)
    if not match:
        raise NetlistError('no COMPONENTS section in %s' % path)
    declared = int(match.group(1))
    components = {}
    for statement in split_top(match.group(2), ';'):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != '-' or len(words) < 3:
            raise NetlistError('unparsed component %r' % statement[:80])
        components[words[1]] = words[2]
    if len(components) != declared:
        raise NetlistError('COMPONENTS declares %d, %d read' % (declared, len(components)))
    return components


# LEF CELL DATA
class Cell:
    __slots__ = ('name', 'kind', 'pins')

    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.pins = {}


def read_lef_cells(directory):
    """Class and pin directions of every macro in the LEF files of a folder."""
    cells = {}
    files = sorted(glob.glob(os.path.join(directory, '*.lef')))
    if not files:
        raise NetlistError('no LEF file in %s' % directory)
    for path in files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    cell.kind = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    cell.pins[pin] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        cell = None
    return cells
