#!/usr/bin/env python3
import os
import argparse
import fnmatch
import math
import re
import sys
import time

MACROS = ("fakeram7_256x32", "fakeregfile_64x64")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_(\d\d)_(\w+)$")
FLOP = re.compile(r"SDFH")
ICG = re.compile(r"ICG")
SCAN_ENABLE = "scan_en"
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")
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


# CHECKS
class Report:
    def __init__(self):
        self.results = []

    def add(self, name, faults, detail):
        self.results.append((name, faults, detail))

    def failed(self, name=None):
        return [result for result in self.results if result[1] and (name is None or result[0] == name)]

    def lines(self):
        text = []
        for name, faults, detail in self.results:
            text.append("%s %s: %s" % ("FAIL" if faults else "PASS", name, detail))
            for fault in faults[:SHOWN]:
                text.append("  %s" % fault)
            if len(faults) > SHOWN:
                text.append("  and %d more" % (len(faults) - SHOWN))
        return text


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


def check_ties(report, design, cells, plan, modules):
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
            if role == "tie":
                continue
            master = design["components"][name][0]
            if master not in cells:
                faults.append("%s: no LEF pins for %s" % (name, master))
            for pin, direction in sorted(cells.get(master, {}).get("pins", {}).items()):
                if direction != "input" or (FLOP.match(master) and pin in ("CLK", "SE", "SI")):
                    continue
                net = design["pin_net"].get((name, pin))
                if tie_net is None or net != tie_net:
                    faults.append("%s/%s is on %s, not on %s" % (name, pin, net or "no net", tie_net or expected))
                else:
                    tied += 1
        if tie_net is not None:
            foreign = [f"{inst}/{pin}" for inst, pin in design["nets"][tie_net] if inst not in own]
            if foreign:
                faults.append("%s also reaches %s" % (tie_net, ", ".join(sorted(foreign)[:5])))
    if tied == 0:
        faults.append("no spare input found to check")
    report.add("tie inputs", faults, "%d spare inputs on their own module's tie net" % tied)


def check_flops(report, design, cells, plan, modules):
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
            if not FLOP.match(master):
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
    report.add("spare flops", faults, "%d flops checked for CLK below %s, SE from %s, SI and QN on a chain"
               % (flops, gate or "a clock gate", SCAN_ENABLE))


def check_outputs(report, design, cells, modules):
    faults = []
    outputs = 0
    for index in sorted(modules):
        for role, name in sorted(modules[index].items()):
            master = design["components"][name][0]
            if role == "tie" or FLOP.match(master):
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
    report.add("open outputs", faults, "%d spare gate outputs checked for loads" % outputs)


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
    """Distance from every logic cell to its nearest whole module."""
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


def run_checks(design, cells, plan):
    report = Report()
    modules = find_modules(design)
    check_modules(report, design, plan, modules)
    check_ties(report, design, cells, plan, modules)
    check_flops(report, design, cells, plan, modules)
    check_outputs(report, design, cells, modules)
    check_placement(report, design, cells, modules)
    reach = check_reach(report, design, cells, plan, modules)
    return report, modules, reach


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


def write_list(path, def_path, design, cells, plan, modules, reach):
    order = [role for role, _ in plan["roles"]]
    rank = {role: position for position, role in enumerate(order)}
    lines = [
        "# Generated by scripts/spares.py from %s. Do not edit by hand." % os.path.relpath(def_path),
        "# Spare modules of %d cells, reach %.1f um from a logic cell to the farthest cell of a module."
        % (len(order), plan["reach"]),
        "# module <index> <centre x y> <box x0 y0 x1 y1> <logic cells within reach>, in um",
    ]
    for index in sorted(modules):
        shape = reach["geometry"].get(index)
        if shape is None:
            lines.append("module %02d unplaced" % index)
            continue
        within = sum(1 for distance in reach["distances"][index] if distance <= plan["reach"])
        lines.append("module %02d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %6d"
                     % ((index,) + shape["centre"] + shape["box"] + (within,)))
    lines.append("# cell <module> <role> <instance> <cell> <origin x y in um> <orientation> <free pins>")
    for index in sorted(modules):
        members = modules[index]
        tie_net = design["pin_net"].get((members["tie"], "L")) if "tie" in members else None
        for role in sorted(members, key=lambda role: (rank.get(role, len(rank)), role)):
            name = members[role]
            master, location = design["components"][name]
            if location is None:
                place = "unplaced unplaced -"
            else:
                place = "%8.3f %8.3f %-2s" % (location[0] / design["units"], location[1] / design["units"], location[2])
            free = free_pins(design, cells, name, tie_net)
            lines.append("cell %02d %-6s %-16s %-20s %s %s" % (index, role, name, master, place, ",".join(free) or "-"))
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


def self_test(design, cells, plan, modules, report, reach):
    """Each bad copy must give a fault in its check that the design itself does not have."""
    if "worst" not in reach:
        print("self-test: the reach could not be measured on the design, so no bad copy can be made")
        return False
    trials = []

    worst, module = reach["worst"]
    removed = set(modules[module].values())
    trials.append(("module %02d removed, the nearest to %s (%.3f um)"
                   % (module, reach["names"][worst], reach["best"][worst]),
                   without_cells(design, removed), "reach"))

    gate = None
    for index in sorted(modules):
        tie_net = design["pin_net"].get((modules[index].get("tie"), "L"))
        for role, _ in plan["roles"][1:]:
            name = modules[index].get(role)
            master = design["components"].get(name, ("", None))[0]
            if name is None or FLOP.match(master):
                continue
            pins = [pin for pin, direction in sorted(cells[master]["pins"].items()) if direction == "input"
                    and design["pin_net"].get((name, pin)) == tie_net]
            if pins:
                gate = (name, pins[0], tie_net)
                break
        if gate:
            break
    if gate is None:
        print("self-test: no spare gate input on a tie net to disconnect")
        return False
    trials.append(("%s/%s disconnected from %s" % gate, without_terminal(design, gate[:2]), "tie inputs"))

    known = {(name, fault) for name, faults, _ in report.results for fault in faults}
    good = True
    for description, copy, expected in trials:
        result, _, _ = run_checks(copy, cells, plan)
        new = [(name, [fault for fault in faults if (name, fault) not in known], detail)
               for name, faults, detail in result.failed()]
        new = [entry for entry in new if entry[1]]
        caught = any(name == expected for name, _, _ in new)
        good = good and caught
        print("self-test: %s: %s %s" % (description, "FAIL from" if caught else "NOT caught by", expected))
        for name, faults, detail in new:
            print("  FAIL %s: %s" % (name, detail))
            for fault in faults[:3]:
                print("    %s" % fault)
            if len(faults) > 3:
                print("    and %d more" % (len(faults) - 3))
    return good


def main():
    parser = argparse.ArgumentParser(
        description="spare modules of a placed or routed DEF: whole, tied and within reach")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--list", dest="list_file", help="write the spare list to this file")
    parser.add_argument("--self-test", action="store_true",
                        help="remove the module nearest the worst-served cell, then untie one gate input, "
                             "and expect a failure from each")
    arguments = parser.parse_args()
    start = time.time()

    try:
        plan = spare_plan(read_settings(arguments.settings))
        cells = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, ValueError, SpareError) as error:
        print("FAIL read: %s" % error)
        print("spares FAIL")
        return 1
    read_time = time.time() - start

    report, modules, reach = run_checks(design, cells, plan)
    good = not report.failed()
    if arguments.self_test:
        print("design %s: %d checks, failed: %s" % (arguments.def_file, len(report.results),
                                                     ", ".join(name for name, _, _ in report.failed()) or "none"))
    else:
        print("design %s" % arguments.def_file)
        for line in report.lines():
            print(line)
        print("time %.1f s (reading %.1f s)" % (time.time() - start, read_time))

    if arguments.list_file:
        if modules and reach["geometry"]:
            write_list(arguments.list_file, arguments.def_file, design, cells, plan, modules, reach)
            print("list %s" % arguments.list_file)
        else:
            print("FAIL list: no placed spare module to list")
            good = False

    # A design that already fails a check still has a self-test: only the faults
    # that a bad copy adds count for it.
    if arguments.self_test:
        passed = self_test(design, cells, plan, modules, report, reach)
        print("spares self-test PASS" if passed else "spares self-test FAIL")
        return 0 if passed else 1
    print("spares PASS" if good else "spares FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
