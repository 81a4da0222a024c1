#!/usr/bin/env python3
import os
import argparse
import fnmatch
import math
import re
import sys
import time

MACROS = ("fakeram7_256x32", "fakeram7_256x34", "fakeregfile_64x64")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_(\d\d)_(\w+)$")
TIE_NET = re.compile(r"spare_\d\d_tie_lo$")
FLOP = re.compile(r"SDFH")
ICG = re.compile(r"ICG")
SCAN_ENABLE = "scan_en"
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")
SCAN_FLOP_PINS = ("CLK", "SE", "SI")  # the spare stage ties every other input low
SWAPPED = ("E", "W", "FE", "FW")
SHOWN = 10  # offenders printed under a failing check


class SpareError(Exception):
    pass


# SETTINGS
def read_settings(path):
    """Plain `set` lines of a Tcl settings file; a braced value may span lines."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|[^\s;]+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def spare_plan(settings):
    missing = [key for key in ("spare_reach", "spare_modules", "spare_module", "spare_tie") if key not in settings]
    if missing:
        raise SpareError("the settings lack %s" % ", ".join(missing))
    words = settings["spare_module"].split()
    if not words or len(words) % 2:
        raise SpareError("spare_module is not a list of role and cell pairs: %r" % settings["spare_module"])
    try:
        reach = float(settings["spare_reach"])
        count = int(settings["spare_modules"])
    except ValueError as error:
        raise SpareError("spare_reach or spare_modules is not a number (%s)" % error)
    roles = [("tie", settings["spare_tie"])] + list(zip(words[0::2], words[1::2]))
    return {"reach": reach, "count": count, "roles": roles,
            "clock_gate": settings.get("spare_clock_gate")}


# LEF
def read_lef(paths):
    """Size, class and signal pin directions of every macro."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = {"size": None, "class": "", "pins": {}}
                    cells[words[1]] = cell
                    name = words[1]
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cell["pins"][pin] = "inout"
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del cell["pins"][pin]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        cell = None
    if not cells:
        raise SpareError("no MACRO in the LEF files")
    return cells


# DEF
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with origin and orientation, and the terminals of every net."""
    units = None
    components = {}
    declared = None
    nets = {}
    section = None
    statement = []
    placed = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            if section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = plain(words[1])
                    nets[net] = []
                    collecting = True
                    stripped = words[2] if len(words) > 2 else ""
                elif stripped.startswith("END NETS"):
                    section = "done"
                    break
                if collecting:
                    cut = len(stripped)
                    for mark in ("+", ";"):
                        position = stripped.find(mark)
                        if position >= 0:
                            cut = min(cut, position)
                    nets[net].extend((plain(inst), pin) for inst, pin in terminal.findall(stripped[:cut]))
                    if cut < len(stripped):
                        collecting = False
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    raise SpareError("unparsed component %r" % text.strip()[:80])
                match = placed.search(text)
                location = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
                components[plain(words[1])] = (words[2], location)
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
    if units is None:
        raise SpareError("no UNITS DISTANCE MICRONS line in %s" % path)
    if declared is None or section == "components":
        raise SpareError("no complete COMPONENTS section in %s" % path)
    if len(components) != declared:
        raise SpareError("COMPONENTS declares %d, %d read" % (declared, len(components)))
    if section != "done":
        raise SpareError("no complete NETS section in %s" % path)
    return build(units, components, nets)


def build(units, components, nets):
    pin_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
    return {"units": units, "components": components, "nets": nets, "pin_net": pin_net}


# GEOMETRY
def outline(design, cells, name):
    """Box of a placed component in um, or None."""
    master, location = design["components"][name]
    if location is None or cells.get(master, {}).get("size") is None:
        return None
    width, height = cells[master]["size"]
    x, y, orient = location
    if orient in SWAPPED:
        width, height = height, width
    x0 = x / design["units"]
    y0 = y / design["units"]
    return (x0, y0, x0 + width, y0 + height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# MODULES
def find_modules(design):
    """Spare cells by module index and role."""
    modules = {}
    for name in design["components"]:
        match = SPARE.match(name)
        if match:
            modules.setdefault(int(match.group(1)), {})[match.group(2)] = name
    return modules


def logic_cells(design, cells):
    found = []
    for name, (master, _) in design["components"].items():
        if PHYSICAL.match(master) or SPARE.match(name) or master in MACROS:
            continue
        if cells.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        found.append(name)
    return found


def module_geometry(design, cells, members):
    """Cell centres, mean centre and bounding box of one module, None if a cell has no place."""
    boxes = [outline(design, cells, name) for name in members.values()]
    if not boxes or any(box is None for box in boxes):
        return None
    centres = [centre(box) for box in boxes]
    sums = [x + y for x, y in centres]
    differences = [x - y for x, y in centres]
    return {
        "centre": (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres)),
        "box": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)),
        "extremes": (min(sums), max(sums), min(differences), max(differences)),
    }


# CONNECTIVITY
def driver(design, cells, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            continue
        master = design["components"].get(inst, ("", None))[0]
        if cells.get(master, {}).get("pins", {}).get(pin) == "output":
            return inst, pin
    return None


def single_input(design, cells, inst):
    master = design["components"][inst][0]
    inputs = [pin for pin, direction in cells.get(master, {}).get("pins", {}).items() if direction == "input"]
    return inputs[0] if len(inputs) == 1 else None


def trace_back(design, cells, net, stop, limit=64):
    """Follow a net back through buffers and inverters; return what stop() accepts or None."""
    for _ in range(limit):
        if net is None:
            return None
        source = driver(design, cells, net)
        if source is None:
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            return stop(("PIN", ports[0])) if ports else None
        found = stop(source)
        if found:
            return found
        pin = single_input(design, cells, source[0])
        if pin is None:
            return None
        net = design["pin_net"].get((source[0], pin))
    return None


def trace_forward(design, cells, net, stop, limit=64):
    """Follow a net forward through buffers and inverters to a load that stop() accepts."""
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, depth = pending.pop()
        if net is None or net in seen or depth > limit:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if stop((inst, pin)):
                return (inst, pin)
            if inst == "PIN" or inst not in design["components"]:
                continue
            if single_input(design, cells, inst) == pin:
                master = design["components"][inst][0]
                outputs = [p for p, d in cells[master]["pins"].items() if d == "output"]
                for output in outputs:
                    pending.append((design["pin_net"].get((inst, output)), depth + 1))
    return None


def loads(design, net, own):
    return [terminal for terminal in design["nets"].get(net, []) if terminal != own]


# USE
def tied_pins(cells, master):
    return [pin for pin, direction in sorted(cells.get(master, {}).get("pins", {}).items())
            if direction == "input" and not (FLOP.match(master) and pin in SCAN_FLOP_PINS)]


def off_scan_path(design, cells, net):
    """First load of a flop output, through buffers and inverters, that is not on a scan path."""
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if SCAN_PORT.match(pin):
                    continue
                return (inst, pin)
            master = design["components"].get(inst, ("", None))[0]
            pins = cells.get(master, {}).get("pins", {})
            if pins.get(pin) == "output" or (pin == "SI" and FLOP.match(master)):
                continue
            if single_input(design, cells, inst) == pin:
                pending.extend(design["pin_net"].get((inst, output))
                               for output, direction in pins.items() if direction == "output")
                continue
            return (inst, pin)
    return None


def find_use(design, cells, modules):
    """Spare cells that a fix has taken into the logic, with the pins that left the module.

    An input left open or put on another module's tie net counts as a fault of
    the tie check, not as a use.
    """
    used = {}
    for index in sorted(modules):
        members = modules[index]
        own = set(members.values())
        tie_net = "spare_%02d_tie_lo" % index
        for role, name in sorted(members.items()):
            master = design["components"][name][0]
            pins = []
            if role == "tie":
                net = design["pin_net"].get((name, "L"))
                outside = [terminal for terminal in design["nets"].get(net, []) if terminal[0] not in own]
                if net is not None and outside:
                    pins.append(("L", net, outside))
            else:
                for pin in tied_pins(cells, master):
                    net = design["pin_net"].get((name, pin))
                    if net is not None and net != tie_net and not TIE_NET.match(net):
                        pins.append((pin, net, []))
                for pin, direction in sorted(cells.get(master, {}).get("pins", {}).items()):
                    net = design["pin_net"].get((name, pin))
                    if direction != "output" or net is None:
                        continue
                    if FLOP.match(master):
                        load = off_scan_path(design, cells, net)
                        if load:
                            pins.append((pin, net, [load]))
                    elif loads(design, net, (name, pin)):
                        pins.append((pin, net, loads(design, net, (name, pin))))
            if pins:
                used[name] = {"module": index, "role": role, "master": master, "pins": pins}
    return used


# CHECKS
class Report:
    def __init__(self):
        self.results = []
        self.notes = {}

    def add(self, name, faults, detail, notes=()):
        self.results.append((name, faults, detail))
        self.notes[name] = list(notes)

    def inform(self, name, detail, notes=()):
        """A figure that is printed but never fails."""
        self.add(name, None, detail, notes)

    def failed(self, name=None):
        return [result for result in self.results if result[1] and (name is None or result[0] == name)]

    def detail(self, name):
        return next(detail for result_name, _, detail in self.results if result_name == name)

    def checks(self):
        return [result for result in self.results if result[1] is not None]

    def lines(self):
        text = []
        for name, faults, detail in self.results:
            status = "INFO" if faults is None else "FAIL" if faults else "PASS"
            text.append("%s %s: %s" % (status, name, detail))
            listed = (faults or []) + self.notes[name]
            for line in listed[:SHOWN]:
                text.append("  %s" % line)
            if len(listed) > SHOWN:
                text.append("  and %d more" % (len(listed) - SHOWN))
        return text


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def left_out(used, only=lambda use: True):
    number = sum(1 for use in used.values() if only(use))
    return "; %s used and left out" % counted(number, "cell") if number else ""


def check_modules(report, design, plan, modules):
    expected = set(range(plan["count"]))
    faults = []
    if not modules:
        faults.append("no cell named spare_NN_<role> in the DEF")
    for index in sorted(set(modules) - expected):
        faults.append("module %02d is outside 00 to %02d" % (index, plan["count"] - 1))
    for index in sorted(expected - set(modules)):
        faults.append("module %02d is missing" % index)
    report.add("module count", faults, "%d modules found, %d expected" % (len(modules), plan["count"]))

    faults = []
    roles = dict(plan["roles"])
    for index in sorted(modules):
        members = modules[index]
        for role, master in plan["roles"]:
            if role not in members:
                faults.append("spare_%02d_%s (%s) is missing" % (index, role, master))
            elif design["components"][members[role]][0] != master:
                faults.append("%s is %s, not %s" % (members[role], design["components"][members[role]][0], master))
        for role in sorted(set(members) - set(roles)):
            faults.append("%s is not a role of the module" % members[role])
    if not modules:
        faults.append("no spare module")
    report.add("whole modules", faults, "%d modules checked for %d cells each (tie and %s)"
               % (len(modules), len(plan["roles"]), " ".join(role for role, _ in plan["roles"][1:])))


def check_ties(report, design, cells, plan, modules, used):
    faults = []
    tied = 0
    for index in sorted(modules):
        members = modules[index]
        tie = members.get("tie")
        tie_net = design["pin_net"].get((tie, "L")) if tie else None
        expected = "spare_%02d_tie_lo" % index
        if tie_net is None:
            cause = "no tie cell" if tie is None else tie + "/L is open"
            faults.append("module %02d has no tie net (%s)" % (index, cause))
        elif tie_net != expected:
            faults.append("%s/L drives %s, not %s" % (tie, tie_net, expected))
        own = set(members.values())
        for role, name in sorted(members.items()):
            if role == "tie" or name in used:
                continue
            master = design["components"][name][0]
            if master not in cells:
                faults.append("%s: no LEF pins for %s" % (name, master))
            for pin in tied_pins(cells, master):
                net = design["pin_net"].get((name, pin))
                if tie_net is None or net != tie_net:
                    faults.append("%s/%s is on %s, not on %s" % (name, pin, net or "no net", tie_net or expected))
                else:
                    tied += 1
        if tie_net is not None and tie not in used:
            foreign = [f"{inst}/{pin}" for inst, pin in design["nets"][tie_net] if inst not in own]
            if foreign:
                faults.append("%s also reaches %s" % (tie_net, ", ".join(sorted(foreign)[:5])))
    if tied == 0:
        faults.append("no spare input found to check")
    report.add("tie inputs", faults, "%d spare inputs on their own module's tie net%s" % (tied, left_out(used)))


def check_flops(report, design, cells, plan, modules, used):
    faults = []
    flops = 0
    gate = plan["clock_gate"]

    def clock_gate(source):
        inst, _ = source
        master = design["components"].get(inst, ("", None))[0]
        return (inst, master) if ICG.match(master) else None

    for index in sorted(modules):
        for role, name in sorted(modules[index].items()):
            master = design["components"][name][0]
            if not FLOP.match(master) or name in used:
                continue
            flops += 1
            pins = {pin: design["pin_net"].get((name, pin)) for pin in ("CLK", "SE", "SI", "QN")}
            for pin, net in pins.items():
                if net is None:
                    faults.append("%s/%s is open" % (name, pin))
            if pins["CLK"]:
                found = trace_back(design, cells, pins["CLK"], clock_gate)
                if found is None or found[0] == "PIN":
                    faults.append("%s/CLK reaches no clock gate" % name)
                elif gate and not fnmatch.fnmatchcase(found[0], gate):
                    faults.append("%s/CLK is below %s, not %s" % (name, found[0], gate))
            if pins["SE"]:
                found = trace_back(design, cells, pins["SE"], lambda source: source if source[0] == "PIN" else None)
                if found != ("PIN", SCAN_ENABLE):
                    faults.append("%s/SE does not come from %s" % (name, SCAN_ENABLE))
            if pins["SI"]:
                found = trace_back(design, cells, pins["SI"], lambda source: source if source[0] == "PIN" or (
                    source[1] == "QN" and FLOP.match(design["components"][source[0]][0])) else None)
                if found is None:
                    faults.append("%s/SI comes from no scan flop or scan input" % name)
            if pins["QN"]:
                found = trace_forward(design, cells, pins["QN"], lambda load: (
                    load[0] == "PIN" and SCAN_PORT.match(load[1])) or (
                    load[1] == "SI" and FLOP.match(design["components"].get(load[0], ("", None))[0])))
                if found is None:
                    faults.append("%s/QN reaches no scan input or scan output" % name)
    if flops == 0:
        faults.append("no spare flop")
    report.add("spare flops", faults, "%d flops checked for CLK below %s, SE from %s, SI and QN on a chain%s"
               % (flops, gate or "a clock gate", SCAN_ENABLE, left_out(used, lambda use: FLOP.match(use["master"]))))


def check_outputs(report, design, cells, modules, used):
    faults = []
    outputs = 0
    for index in sorted(modules):
        for role, name in sorted(modules[index].items()):
            master = design["components"][name][0]
            if role == "tie" or FLOP.match(master) or name in used:
                continue
            if master not in cells:
                faults.append("%s: no LEF pins for %s" % (name, master))
            for pin, direction in sorted(cells.get(master, {}).get("pins", {}).items()):
                if direction != "output":
                    continue
                outputs += 1
                net = design["pin_net"].get((name, pin))
                if net and loads(design, net, (name, pin)):
                    faults.append("%s/%s drives %s (%s)" % (name, pin, net, ", ".join(
                        "%s/%s" % terminal for terminal in loads(design, net, (name, pin))[:3])))
    if outputs == 0:
        faults.append("no spare gate output found to check")
    report.add("open outputs", faults, "%d spare gate outputs checked for loads%s" % (outputs, left_out(
        used, lambda use: use["role"] != "tie" and not FLOP.match(use["master"]))))


def check_placement(report, design, cells, modules):
    faults = []
    count = 0
    for index in sorted(modules):
        for name in sorted(modules[index].values()):
            count += 1
            master, location = design["components"][name]
            if location is None:
                faults.append("%s is unplaced" % name)
            elif cells.get(master, {}).get("size") is None:
                faults.append("%s: no LEF size for %s" % (name, master))
    if count == 0:
        faults.append("no spare cell")
    report.add("placement", faults, "%d spare cells checked for a place and a size" % count)


def percentile(values, share):
    """Nearest rank of a sorted list."""
    return values[max(0, math.ceil(share * len(values)) - 1)]


def measure_reach(design, cells, modules):
    """Distance from every logic cell to its nearest placed module."""
    geometry = {}
    for index, members in modules.items():
        shape = module_geometry(design, cells, members)
        if shape:
            geometry[index] = shape
    names = []
    points = []
    missing = []
    for name in logic_cells(design, cells):
        box = outline(design, cells, name)
        if box is None:
            missing.append(name)
            continue
        names.append(name)
        points.append(centre(box))
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]

    # One pass a module over every cell: the farthest cell of a module from a
    # point is the largest of four differences of x+y and x-y.
    distances = {}
    best = [math.inf] * len(points)
    for index in sorted(geometry):
        low_sum, high_sum, low_difference, high_difference = geometry[index]["extremes"]
        row = [max(s - low_sum, high_sum - s, d - low_difference, high_difference - d)
               for s, d in zip(sums, differences)]
        distances[index] = row
        best = list(map(min, best, row))
    return {"geometry": geometry, "names": names, "points": points, "best": best,
            "distances": distances, "missing": missing}


def nearest_module(reach, position):
    return min(reach["distances"], key=lambda index: (reach["distances"][index][position], index))


def check_reach(report, design, cells, plan, modules):
    limit = plan["reach"]
    reach = measure_reach(design, cells, modules)
    faults = []
    for name in reach["missing"]:
        master = design["components"][name][0]
        faults.append("%s (%s) has no place or no LEF size" % (name, master))
    if not reach["geometry"]:
        faults.append("no placed spare module")
    if not reach["points"]:
        faults.append("no logic cell")
    if faults:
        report.add("reach", faults, "cannot measure")
        return reach
    best = reach["best"]
    ranked = sorted(range(len(best)), key=lambda position: (-best[position], reach["names"][position]))
    worst = ranked[0]
    module = nearest_module(reach, worst)
    reach["worst"] = (worst, module)
    values = sorted(best)
    median = (values[(len(values) - 1) // 2] + values[len(values) // 2]) / 2.0
    for position in ranked:
        if best[position] <= limit:
            break
        x, y = reach["points"][position]
        faults.append("%s at (%.3f, %.3f) um is %.3f um from module %02d"
                      % (reach["names"][position], x, y, best[position], nearest_module(reach, position)))
    beyond = len(faults)
    x, y = reach["points"][worst]
    detail = ("largest %.3f um (limit %.1f), %s at (%.3f, %.3f) um to module %02d; median %.3f um, "
              "p99 %.3f um; %d logic cells, %d beyond reach"
              % (best[worst], limit, reach["names"][worst], x, y, module, median, percentile(values, 0.99),
                 len(values), beyond))
    report.add("reach", faults, detail)
    return reach


def describe_use(use):
    parts = []
    for pin, net, ends in use["pins"]:
        if not ends:
            parts.append("%s on %s" % (pin, net))
        else:
            more = ", and %d more" % (len(ends) - 3) if len(ends) > 3 else ""
            parts.append("%s drives %s (%s%s)" % (pin, net, ", ".join("%s/%s" % end for end in ends[:3]), more))
    return "; ".join(parts)


def check_use(report, modules, used, expected):
    spare_names = {name for members in modules.values() for name in members.values()}
    notes = ["used %s (module %02d, %s): %s" % (name, use["module"], use["master"], describe_use(use))
             for name, use in sorted(used.items())]
    modules_used = {use["module"] for use in used.values()}
    detail = "%s used in %s" % (counted(len(used), "cell"), counted(len(modules_used), "module"))
    if expected is None:
        report.inform("used spares", detail + ", no list of used cells given", notes)
        return
    faults = []
    for name in sorted(expected - spare_names):
        faults.append("%s is listed as used but is not a spare cell" % name)
    for name in sorted((expected & spare_names) - set(used)):
        faults.append("%s is listed as used but is free" % name)
    for name in sorted(set(used) - expected):
        faults.append("%s is used but not listed" % name)
    report.add("used spares", faults, "%s, %d listed" % (detail, len(expected)), notes)


def far_distance(extremes, point):
    low_sum, high_sum, low_difference, high_difference = extremes
    s = point[0] + point[1]
    d = point[0] - point[1]
    return max(s - low_sum, high_sum - s, d - low_difference, high_difference - d)


def measure_whole_reach(design, cells, reach, used):
    """Distance from every logic cell and used spare to its nearest module without a used cell."""
    taken = {use["module"] for use in used.values()}
    whole = [index for index in sorted(reach["geometry"]) if index not in taken]
    names = list(reach["names"])
    points = list(reach["points"])
    best = [math.inf] * len(points)
    for index in whole:
        best = list(map(min, best, reach["distances"][index]))
    for name in sorted(used):
        box = outline(design, cells, name)
        if box is None:
            continue
        names.append(name)
        points.append(centre(box))
        best.append(min((far_distance(reach["geometry"][index]["extremes"], points[-1]) for index in whole),
                        default=math.inf))

    def nearest(position):
        return min(whole, key=lambda index: (
            far_distance(reach["geometry"][index]["extremes"], points[position]), index))

    return {"modules": whole, "names": names, "points": points, "best": best, "nearest": nearest}


def report_whole_reach(report, design, cells, plan, reach, used):
    """The reach that is left for the next fix: a figure, since a fix may take the nearest modules."""
    if "worst" not in reach:
        report.inform("reach of whole modules", "cannot measure")
        return
    whole = measure_whole_reach(design, cells, reach, used)
    reach["whole"] = whole
    whole["beyond"] = []
    if not whole["modules"]:
        report.inform("reach of whole modules", "no module is whole")
        return
    best = whole["best"]
    ranked = sorted(range(len(best)), key=lambda position: (-best[position], whole["names"][position]))
    notes = []
    for position in ranked:
        if best[position] <= plan["reach"]:
            break
        x, y = whole["points"][position]
        module = whole["nearest"](position)
        whole["beyond"].append((whole["names"][position], x, y, best[position], module))
        notes.append("%s at (%.3f, %.3f) um is %.3f um from module %02d"
                     % (whole["names"][position], x, y, best[position], module))
    worst = ranked[0]
    x, y = whole["points"][worst]
    whole["worst"] = (whole["names"][worst], x, y, best[worst], whole["nearest"](worst))
    detail = ("%d of %d modules whole; largest %.3f um (limit %.1f), %s at (%.3f, %.3f) um to module %02d; "
              "%s beyond reach" % (len(whole["modules"]), len(reach["geometry"]), best[worst], plan["reach"],
                                   whole["names"][worst], x, y, whole["worst"][4],
                                   counted(len(whole["beyond"]), "cell")))
    report.inform("reach of whole modules", detail, notes)


def run_checks(design, cells, plan, expected=None):
    report = Report()
    modules = find_modules(design)
    used = find_use(design, cells, modules)
    check_modules(report, design, plan, modules)
    check_ties(report, design, cells, plan, modules, used)
    check_flops(report, design, cells, plan, modules, used)
    check_outputs(report, design, cells, modules, used)
    check_placement(report, design, cells, modules)
    check_use(report, modules, used, expected)
    reach = check_reach(report, design, cells, plan, modules)
    report_whole_reach(report, design, cells, plan, reach, used)
    return report, modules, reach, used


# SPARE LIST
def free_pins(design, cells, name, tie_net):
    """Inputs on the module's tie net and outputs without a load."""
    master = design["components"][name][0]
    free = []
    for pin, direction in sorted(cells.get(master, {}).get("pins", {}).items()):
        net = design["pin_net"].get((name, pin))
        if direction == "input" and net is not None and net == tie_net:
            free.append(pin)
        elif direction == "output" and (net is None or not loads(design, net, (name, pin))):
            free.append(pin)
    return free


def place_text(design, location):
    if location is None:
        return "unplaced unplaced -"
    return "%8.3f %8.3f %-2s" % (location[0] / design["units"], location[1] / design["units"], location[2])


def write_list(path, def_path, design, cells, plan, modules, reach, used):
    order = [role for role, _ in plan["roles"]]
    rank = {role: position for position, role in enumerate(order)}
    whole = reach.get("whole", {})
    taken = {}
    for use in used.values():
        taken[use["module"]] = taken.get(use["module"], 0) + 1
    if whole.get("worst"):
        summary = "%d modules whole, reaching every cell within %.3f um, %s beyond %.1f um" % (
            len(whole["modules"]), whole["worst"][3], counted(len(whole["beyond"]), "cell"), plan["reach"])
    else:
        summary = "%d modules whole" % len(whole.get("modules", []))
    lines = [
        "# Generated by scripts/spares.py from %s. Do not edit by hand." % os.path.relpath(def_path),
        "# Spare modules of %d cells, reach %.1f um from a logic cell to the farthest cell of a module."
        % (len(order), plan["reach"]),
        "# A cell is used once a tied input has left its module's tie net or an output drives a load off the",
        "# scan chain. A module is whole while none of its cells is used.",
        "# %s used in %s; %s." % (counted(len(used), "cell"), counted(len(taken), "module"), summary),
        "# module <index> <centre x y> <box x0 y0 x1 y1> <logic cells within reach> <used cells>, in um",
    ]
    for index in sorted(modules):
        shape = reach["geometry"].get(index)
        if shape is None:
            lines.append("module %02d unplaced %d" % (index, taken.get(index, 0)))
            continue
        within = sum(1 for distance in reach["distances"][index] if distance <= plan["reach"])
        lines.append("module %02d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %6d %2d"
                     % ((index,) + shape["centre"] + shape["box"] + (within, taken.get(index, 0))))
    lines.append("# used <module> <role> <instance> <cell> <origin x y in um> <orientation> <moved pins as pin:net>")
    for name in sorted(used):
        use = used[name]
        pins = ",".join("%s:%s" % (pin, net) for pin, net, _ in use["pins"])
        lines.append("used %02d %-6s %-16s %-20s %s %s" % (use["module"], use["role"], name, use["master"],
                                                             place_text(design, design["components"][name][1]), pins))
    lines.append("# cell <module> <role> <instance> <cell> <origin x y in um> <orientation> <free pins>")
    for index in sorted(modules):
        members = modules[index]
        tie_net = design["pin_net"].get((members["tie"], "L")) if "tie" in members else None
        for role in sorted(members, key=lambda role: (rank.get(role, len(rank)), role)):
            name = members[role]
            master, location = design["components"][name]
            free = free_pins(design, cells, name, tie_net)
            lines.append("cell %02d %-6s %-16s %-20s %s %s"
                         % (index, role, name, master, place_text(design, location), ",".join(free) or "-"))
    lines.append("# beyond <cell> <centre x y> <distance to its nearest whole module> <that module>, in um")
    for name, x, y, distance, module in whole.get("beyond", []):
        lines.append("beyond %s %8.3f %8.3f %7.3f %02d" % (name, x, y, distance, module))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# BAD COPIES
def without_cells(design, removed):
    nets = {}
    for net, terminals in design["nets"].items():
        kept = [terminal for terminal in terminals if terminal[0] not in removed]
        nets[net] = kept if len(kept) != len(terminals) else terminals
    components = {name: value for name, value in design["components"].items() if name not in removed}
    return build(design["units"], components, nets)


def without_terminal(design, terminal):
    nets = dict(design["nets"])
    net = design["pin_net"][terminal]
    nets[net] = [other for other in nets[net] if other != terminal]
    pin_net = dict(design["pin_net"])
    del pin_net[terminal]
    return {"units": design["units"], "components": design["components"], "nets": nets, "pin_net": pin_net}


def moved(design, terminal, net):
    """A copy with one terminal taken off its net and put on another, which may be new."""
    nets = dict(design["nets"])
    old = design["pin_net"].get(terminal)
    if old is not None:
        nets[old] = [other for other in nets[old] if other != terminal]
    nets[net] = nets.get(net, []) + [terminal]
    pin_net = dict(design["pin_net"])
    pin_net[terminal] = net
    return {"units": design["units"], "components": design["components"], "nets": nets, "pin_net": pin_net}


def free_gate(design, cells, plan, members, direction):
    """First free gate of a module with a pin of the given direction, as (name, pin)."""
    tie_net = design["pin_net"].get((members.get("tie"), "L"))
    for role, _ in plan["roles"][1:]:
        name = members.get(role)
        master = design["components"].get(name, ("", None))[0]
        if name is None or FLOP.match(master):
            continue
        for pin, pin_direction in sorted(cells[master]["pins"].items()):
            net = design["pin_net"].get((name, pin))
            if pin_direction != direction:
                continue
            free = net == tie_net if direction == "input" else not loads(design, net, (name, pin))
            if free:
                return name, pin
    return None


def logic_input(design, cells, names):
    """First input of the named gates that is on a net with a driver, as (cell, pin, net).

    Buffers, inverters, flops and clock gates are passed over, so that the
    copy keeps the clock, scan enable and scan paths that other checks trace.
    """
    for name in names:
        master = design["components"].get(name, ("", None))[0]
        if FLOP.match(master) or ICG.match(master) or single_input(design, cells, name):
            continue
        for pin, direction in sorted(cells.get(master, {}).get("pins", {}).items()):
            net = design["pin_net"].get((name, pin))
            if direction == "input" and net and not TIE_NET.match(net) and driver(design, cells, net):
                return name, pin, net
    return None


def self_test(design, cells, plan, modules, report, reach, used, expected):
    """Each bad copy must give a fault in its check that the design itself does not have."""
    if "worst" not in reach or not reach.get("whole", {}).get("worst"):
        print("self-test: the reach could not be measured on the design, so no bad copy can be made")
        return False
    listed = set(used) if expected is None else expected
    trials = []

    # Every module within reach of the farthest cell goes, since a cover may reach
    # a cell from more than its nearest module.
    worst, module = reach["worst"]
    close = sorted(index for index, row in reach["distances"].items() if row[worst] <= plan["reach"])
    removed = set(name for index in close for name in modules[index].values())
    trials.append(("modules %s removed, every one within %.1f um of %s (nearest %02d at %.3f um)"
                   % (", ".join("%02d" % index for index in close), plan["reach"], reach["names"][worst],
                      module, reach["best"][worst]),
                   without_cells(design, removed), listed, "reach", None))

    gate = None
    for index in sorted(modules):
        found = free_gate(design, cells, plan, modules[index], "input")
        if found:
            gate = found + (design["pin_net"][found],)
            break
    if gate is None:
        print("self-test: no spare gate input on a tie net to disconnect")
        return False
    trials.append(("%s/%s disconnected from %s" % gate, without_terminal(design, gate[:2]), listed,
                   "tie inputs", None))

    # Uses that the list of used cells does not give
    whole = reach["whole"]
    ranked = sorted(range(len(whole["best"])), key=lambda position: -whole["best"][position])
    load = logic_input(design, cells, [whole["names"][position] for position in ranked])
    if load is None:
        print("self-test: no logic input on a driven net to take for a spare")
        return False
    trials.append(("%s/%s moved onto %s, not listed as used" % (gate[0], gate[1], load[2]),
                   moved(design, gate[:2], load[2]), listed, "used spares", None))

    name, x, y, distance, module = whole["worst"]
    output = free_gate(design, cells, plan, modules[module], "output")
    if output is None:
        print("self-test: module %02d has no free gate output" % module)
        return False
    copy = moved(moved(design, output, "spare_self_test"), load[:2], "spare_self_test")
    trials.append(("%s/%s drives %s/%s, so module %02d, the nearest whole one to %s (%.3f um), is no longer whole"
                   % (output + load[:2] + (module, name, distance)),
                   copy, listed, "used spares",
                   lambda result: module not in result["whole"]["modules"]))

    spare_names = sorted(name for members in modules.values() for name in members.values() if name not in used)
    free = next((name for name in spare_names if name.endswith("_fa")), spare_names[0])
    trials.append(("%s listed as used while it is free" % free, design, listed | {free}, "used spares", None))

    known = {(name, fault) for name, faults, _ in report.results for fault in faults or []}
    good = True
    for description, copy, copy_listed, expected_check, condition in trials:
        result, _, copy_reach, _ = run_checks(copy, cells, plan, copy_listed)
        new = [(name, [fault for fault in faults if (name, fault) not in known], detail)
               for name, faults, detail in result.failed()]
        new = [entry for entry in new if entry[1]]
        caught = any(name == expected_check for name, _, _ in new)
        if condition is not None:
            caught = caught and condition(copy_reach)
        good = good and caught
        print("self-test: %s: %s %s" % (description, "FAIL from" if caught else "NOT caught by", expected_check))
        for name, faults, detail in new:
            print("  FAIL %s: %s" % (name, detail))
            for fault in faults[:3]:
                print("    %s" % fault)
            if len(faults) > 3:
                print("    and %d more" % (len(faults) - 3))
        if condition is not None:
            print("  INFO reach of whole modules: %s" % result.detail("reach of whole modules"))
    return good


def read_names(values, files):
    if values is None and not files:
        return None
    names = set(values or [])
    for path in files or []:
        with open(path) as handle:
            for line in handle:
                names.update(line.split("#")[0].split())
    return names


def main():
    parser = argparse.ArgumentParser(
        description="spare modules of a placed or routed DEF: whole, tied and within reach, and the cells a fix used")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--list", dest="list_file", help="write the spare list to this file")
    parser.add_argument("--expect-used", nargs="*", metavar="CELL",
                        help="spare cells that the fix used; without a name, none")
    parser.add_argument("--expect-used-file", action="append", metavar="FILE",
                        help="file of spare cells that the fix used, by whitespace, with # comments")
    parser.add_argument("--self-test", action="store_true",
                        help="remove the module nearest the worst-served cell, untie one gate input, give a spare "
                             "a use or a list entry that the other does not have, and expect a failure from each")
    arguments = parser.parse_args()
    start = time.time()

    try:
        plan = spare_plan(read_settings(arguments.settings))
        expected = read_names(arguments.expect_used, arguments.expect_used_file)
        cells = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, ValueError, SpareError) as error:
        print("FAIL read: %s" % error)
        print("spares FAIL")
        return 1
    read_time = time.time() - start

    report, modules, reach, used = run_checks(design, cells, plan, expected)
    good = not report.failed()
    if arguments.self_test:
        print("design %s: %d checks, failed: %s; %d spare cells used" % (
            arguments.def_file, len(report.checks()),
            ", ".join(name for name, _, _ in report.failed()) or "none", len(used)))
    else:
        print("design %s" % arguments.def_file)
        for line in report.lines():
            print(line)
        print("time %.1f s (reading %.1f s)" % (time.time() - start, read_time))

    if arguments.list_file:
        if modules and reach["geometry"]:
            write_list(arguments.list_file, arguments.def_file, design, cells, plan, modules, reach, used)
            print("list %s" % arguments.list_file)
        else:
            print("FAIL list: no placed spare module to list")
            good = False

    # A design that already fails a check still has a self-test: only the faults
    # that a bad copy adds count for it.
    if arguments.self_test:
        passed = self_test(design, cells, plan, modules, report, reach, used, expected)
        print("spares self-test PASS" if passed else "spares self-test FAIL")
        return 0 if passed else 1
    print("spares PASS" if good else "spares FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
