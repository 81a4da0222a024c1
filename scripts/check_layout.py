#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

BANKS = ("fakeram7_256x32", "fakeram7_256x34")  # the parity-protected derivative stores 34 bits
ROB = "fakeregfile_64x64"
SIDE_LAYERS = {"M4", "M6"}
SOUTH_LAYERS = {"M5", "M7"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# A macro counts as flush with a core edge within one M4 track, by which the
# floorplan may move it to put its pins on tracks.
FLUSH_TOLERANCE = 0.05

# Side of the macro's pin edge for each DEF orientation; the LEF puts the pins
# on the west edge in N.
PIN_EDGE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [v / units for v in die]
    design["die_dbu"] = die
    design["pin_shapes"] = {}

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        design["components"][plain(words[1])] = (words[2], location)

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][plain(words[1])] = (
            layer.group(1) if layer else None,
            (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        )
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if shape and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = [int(value) for value in shape.group(2, 3, 4, 5)]
            design["pin_shapes"][plain(words[1])] = (shape.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][plain(words[1])] = [(plain(inst), pin) for inst, pin in terminals]
    return design


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = []

    def expect(self, condition, name, detail):
        if condition:
            self.passed.append(name)
        else:
            self.faults.append(f"{name}: {detail}")


def check_settings(check, settings, record, die):
    if "die_area_max" in settings:
        # A derivative's outline is bound by its die area, and its start is what that core gives.
        area = (die[2] - die[0]) * (die[3] - die[1])
        check.expect(area <= float(settings["die_area_max"]), "die area",
                     f"{area:.1f} um2, at most {settings['die_area_max']}")
        planned = float(settings["core_utilization"])
        check.expect(abs(record["utilization"] - planned) <= 0.01, "utilisation at floorplan",
                     f"{record['utilization']:.3f} against the planned {planned:.3f}")
    else:
        check.expect(abs(float(settings["core_utilization"]) - 0.46) < 1e-6, "utilisation setting",
                     f"core_utilization is {settings['core_utilization']}, target 0.46")
        check.expect(abs(record["utilization"] - 0.46) <= 0.01, "utilisation at floorplan",
                     f"{record['utilization']:.3f} against 0.46")
    aspect = record["core_width_um"] / record["core_height_um"]
    check.expect(abs(aspect - 1.3) <= 0.01, "outline", f"core aspect {aspect:.3f}, target 1.3")
    frozen = (float(settings["core_width_frozen"]), float(settings["core_height_frozen"]))
    built = (record["core_width_um"], record["core_height_um"])
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(frozen, built)), "frozen outline",
                 f"core {built[0]:.3f} x {built[1]:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
    check.expect(float(settings["bank_channel"]) >= 14.0, "bank channel setting",
                 f"{settings['bank_channel']} um, at least 14")
    check.expect(int(settings["scan_chains"]) == 8, "scan chain setting", f"{settings['scan_chains']} chains")
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and high == "M7"
                 and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 "signal layers", f"{low} to {high}, allowed M1 to M7")
    check.expect(set(settings["pin_layers_side"].split()) <= SIDE_LAYERS, "side pin layers",
                 settings["pin_layers_side"])
    check.expect(set(settings["pin_layers_south"].split()) <= SOUTH_LAYERS, "south pin layers",
                 settings["pin_layers_south"])


def check_macros(check, design, settings, sizes, core):
    left, bottom, right, top = core
    halo = float(settings["macro_halo"])
    banks = []
    robs = []
    for name, (master, location) in design["components"].items():
        if master in BANKS:
            banks.append((name, location))
        elif master == ROB:
            robs.append((name, location))
    check.expect(len(banks) == 8, "bank count", f"{len(banks)} bank macros")
    check.expect(len(robs) == 1, "reorder macro count", f"{len(robs)} reorder macros")
    bank_master = next((master for master, _ in design["components"].values() if master in BANKS), BANKS[0])
    width, height = sizes[bank_master]
    channel = float(settings["bank_channel"])

    for row, edge in (("north", top), ("south", bottom)):
        members = sorted(
            [b for b in banks if b[1] and (abs(b[1][1] + height - top) < FLUSH_TOLERANCE if row == "north"
                                           else abs(b[1][1] - bottom) < FLUSH_TOLERANCE)],
            key=lambda b: b[1][0])
        check.expect(len(members) == 4, f"{row} bank row", f"{len(members)} banks flush with the {row} core edge")
        for pair in range(len(members) // 2):
            west_bank, east_bank = members[2 * pair], members[2 * pair + 1]
            faces = (PIN_EDGE.get(west_bank[1][2]), PIN_EDGE.get(east_bank[1][2]))
            check.expect(faces == ("east", "west"), f"{row} pair {pair} orientation",
                         f"pin edges face {faces}, expected east and west")
            gap = east_bank[1][0] - (west_bank[1][0] + width)
            check.expect(gap >= 14.0 - 1e-6, f"{row} pair {pair} channel", f"{gap:.2f} um between pin edges")
        for name, location in members:
            check.expect(location[0] + width <= left + 0.5 * (right - left), f"bank {name} in west column",
                         f"x {location[0]:.2f}")
        north = [b for b in banks if b[1] and b[1][1] + height > (top + bottom) / 2]
        if row == "north" and len(north) == 4 and len(members) == 4:
            mirrored = {m[1][2] for m in members} <= {"S", "FS"}
            check.expect(mirrored, "north row mirrored", "north banks are not flipped towards the band")

    rob_width, rob_height = sizes[ROB]
    for name, location in robs:
        check.expect(PIN_EDGE.get(location[2]) == "west", "reorder macro orientation",
                     f"{location[2]} puts its pins {PIN_EDGE.get(location[2])}")
        east_gap = right - (location[0] + rob_width)
        check.expect(east_gap <= float(settings["rob_east_gap"]) + 1.0, "reorder macro near east edge",
                     f"{east_gap:.2f} um from the east core edge")
        centre = location[1] + rob_height / 2
        check.expect(abs(centre - (top + bottom) / 2) <= 0.1 * (top - bottom), "reorder macro at mid-height",
                     f"centre at {centre:.2f} um")

    # Keep-outs: no standard cell within the halo of a macro.
    boxes = []
    for name, (master, location) in design["components"].items():
        if (master in BANKS or master == ROB) and location:
            w, h = sizes[master]
            boxes.append((name, location[0] - halo, location[1] - halo, location[0] + w + halo, location[1] + h + halo))
    intruders = []
    for name, (master, location) in design["components"].items():
        if master in BANKS or master == ROB or not location or master not in sizes:
            continue
        w, h = sizes[master]
        for box in boxes:
            if location[0] < box[3] - 1e-3 and location[0] + w > box[1] + 1e-3 and \
               location[1] < box[4] - 1e-3 and location[1] + h > box[2] + 1e-3:
                intruders.append(f"{name} in the keep-out of {box[0]}")
                break
    check.expect(not intruders, "macro keep-outs", "; ".join(intruders[:5]))


def check_pins(check, design, settings, record, core):
    die_width, die_height = design["die"][2], design["die"][3]
    left, bottom, right, top = core
    band = (record["band_bottom_um"], record["band_top_um"])
    hub = (record["hub_left_um"], record["hub_right_um"])
    misplaced = []
    for port, (layer, location) in design["pins"].items():
        if location is None:
            misplaced.append(f"{port} unplaced")
            continue
        x, y = location
        if port.startswith("w_"):
            good = x <= 0.5 and band[0] <= y <= band[1] and layer in SIDE_LAYERS
            where = "west, between the bank rows, M4 or M6"
        elif port.startswith("r_"):
            middle = (bottom + top) / 2
            good = x >= die_width - 0.5 and abs(y - middle) <= 0.35 * (top - bottom) and layer in SIDE_LAYERS
            where = "east at mid-height, M4 or M6"
        elif port == "clk":
            good = y <= 0.5 and hub[0] <= x <= hub[1] and layer in SOUTH_LAYERS
            where = "south at the hub column, M5 or M7"
        elif port in ("VDD", "VSS"):
            good = layer == "M9"
            where = "M9"
        elif port == "rst_n" or port.startswith("scan_"):
            good = y <= 0.5 and layer in SOUTH_LAYERS
            where = "south, M5 or M7"
        else:
            good = False
            where = "a known port"
        if not good:
            misplaced.append(f"{port} at ({x:.2f}, {y:.2f}) on {layer}, expected {where}")
    check.expect(not misplaced, "pin sides", "; ".join(misplaced[:5]))


def edge_of(x, y, width):
    if x <= 0.5:
        return "west"
    if y <= 0.5:
        return "south"
    if x >= width - 0.5:
        return "east"
    return "other"


def released_order(path):
    places = []
    for line in open(path):
        match = re.match(r"\s*\{\{(\S+)\} (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+) \w+\}", line)
        if match:
            x0, y0, x1, y1 = (int(v) / 1000.0 for v in match.group(3, 4, 5, 6))
            places.append((match.group(1), match.group(2), (x0 + x1) / 2, (y0 + y1) / 2))
    width = max(x for _, _, x, _ in places) + 0.05
    return order_by_edge([(name + ":" + layer, x, y) for name, layer, x, y in places], width)


def order_by_edge(places, width):
    edges = {}
    for name, x, y in places:
        edge = edge_of(x, y, width)
        edges.setdefault(edge, []).append((x if edge == "south" else y, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def check_pin_order(check, design, released):
    width = design["die"][2]
    built = order_by_edge([(port + ":" + layer, location[0], location[1]) for port, (layer, location) in design["pins"].items()
                           if location is not None and layer != "M9"], width)
    for edge, names in sorted(released.items()):
        pins = built.get(edge, [])
        first = next((i for i, (a, b) in enumerate(zip(pins, names)) if a != b), min(len(pins), len(names)))
        check.expect(pins == names, f"pin order {edge}",
                     f"{len(pins)} pins against {len(names)} released, in released order and layers up to place {first}"
                     + (f" ({pins[first]} where {names[first]} was)" if first < min(len(pins), len(names)) else ""))


def check_chains(check, design, resets, chain_count):
    components = design["components"]
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in components.items() if master.startswith("DFF")]
    check.expect(not plain_flops, "every flop scanned", f"{len(plain_flops)} flops without scan, e.g. {plain_flops[:3]}")

    si_on_net = {}
    net_of_pin = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of_pin[(inst, pin)] = net
            if inst in scan_flops and pin == "SI":
                si_on_net.setdefault(net, []).append(inst)
            loads.setdefault(net, []).append((inst, pin))

    def follow(net, seen):
        """Next flop on the chain, through buffers and inverters that repair added."""
        if net in si_on_net:
            return si_on_net[net], net
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("", None))[0]
            if re.match(r"(BUF|INV|HB)", master) and inst not in seen:
                seen.add(inst)
                out = net_of_pin.get((inst, "Y"))
                if out:
                    found = follow(out, seen)
                    if found[0]:
                        return found
        return [], net

    def reaches_port(net, port, seen):
        if ("PIN", port) in loads.get(net, []):
            return True
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("", None))[0]
            if re.match(r"(BUF|INV|HB)", master) and inst not in seen:
                seen.add(inst)
                out = net_of_pin.get((inst, "Y"))
                if out and reaches_port(out, port, seen):
                    return True
        return False

    on_chain = set()
    for chain in range(chain_count):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        start_net = next((n for n, t in design["nets"].items() if ("PIN", port_in) in t), None)
        if start_net is None:
            check.expect(False, f"chain {chain}", f"{port_in} drives nothing")
            continue
        net = start_net
        length = 0
        last = None
        broken = None
        while True:
            flops, net = follow(net, set())
            if not flops:
                break
            if len(flops) > 1:
                broken = f"{len(flops)} scan inputs on one net after {last}"
                break
            last = flops[0]
            if last in on_chain:
                broken = f"{last} is on two chains"
                break
            on_chain.add(last)
            length += 1
            net = net_of_pin.get((last, "QN"))
            if net is None:
                broken = f"{last} drives nothing"
                break
        if broken is None and (last is None or not reaches_port(net, port_out, set())):
            broken = f"the chain from {port_in} does not reach {port_out}"
        check.expect(broken is None, f"chain {chain}", broken or "")
        if last is not None:
            check.expect(last in resets, f"chain {chain} ends on a reset flop", f"{last} is not set by reset")
    missing = scan_flops - on_chain
    check.expect(not missing, "every scan flop on a chain", f"{len(missing)} off any chain, e.g. {sorted(missing)[:3]}")


def read_frozen(path):
    """Die and pin shapes of the level whose place this one takes, in database units."""
    text = open(path).read()
    die = re.search(r"set\s+frozen_die\s+\{([^}]*)\}", text)
    if not die:
        raise SystemExit(f"check_layout: no frozen_die in {path}")
    pins = {}
    for name, layer, box in re.findall(r"\{\{(\S+)\}\s+(\S+)\s+(-?\d+ -?\d+ -?\d+ -?\d+)\s+\w+\}", text):
        pins[name] = (layer, tuple(int(value) for value in box.split()))
    if not pins:
        raise SystemExit(f"check_layout: no pins in {path}")
    return [int(value) for value in die.group(1).split()], pins


def check_frozen(check, design, frozen):
    die, pins = frozen
    check.expect(design["die_dbu"] == die, "frozen die",
                 f"die {design['die_dbu']} against {die} (database units)")
    missing = sorted(set(pins) - set(design["pin_shapes"]))
    extra = sorted(set(design["pin_shapes"]) - set(pins))
    check.expect(not missing and not extra, "frozen pins present",
                 f"{len(missing)} missing (such as {missing[:2]}), {len(extra)} added (such as {extra[:2]})")
    moved = [name for name in sorted(pins) if name in design["pin_shapes"] and design["pin_shapes"][name] != pins[name]]
    check.expect(not moved, "frozen pin shapes",
                 f"{len(moved)} pins differ in layer or box, such as "
                 + ", ".join(f"{name} {design['pin_shapes'][name]} against {pins[name]}" for name in moved[:2]))


def run_checks(design, settings, record, sizes, resets, released=None, frozen=None):
    check = Checker()
    margin = float(settings["core_margin"])
    core = (margin, margin, design["die"][2] - margin, design["die"][3] - margin)
    check_settings(check, settings, record, design["die"])
    check_macros(check, design, settings, sizes, core)
    check_pins(check, design, settings, record, core)
    if released is not None:
        check_pin_order(check, design, released)
    if frozen is not None:
        check_frozen(check, design, frozen)
    check_chains(check, design, resets, int(settings["scan_chains"]))
    return check


def main():
    parser = argparse.ArgumentParser(description="placed DEF and flow settings against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="shared settings, then the grade's")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--resets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="move one west pin to the east edge, then widen the core (for a derivative also take the next 1.3:1 die, swap two west pins and move one to another layer; for a level held to another's die and pins also move one pin a track and widen the die), and expect the check to fail on each")
    args = parser.parse_args()

    design = read_def(args.def_file)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    released = None
    if "pin_order_file" in settings:
        released = released_order(os.path.join(os.path.dirname(args.settings[-1]), settings["pin_order_file"]))
    frozen = None
    if "frozen_pins_file" in settings:
        frozen = read_frozen(os.path.join(os.path.dirname(args.settings[-1]), settings["frozen_pins_file"]))
    record = json.load(open(args.floorplan))
    sizes = read_lef_sizes(args.lef)
    resets = {line.strip() for line in open(args.resets) if line.strip()}

    if args.self_test:
        port = sorted(p for p in design["pins"] if p.startswith("w_data"))[0]
        layer, (x, y) = design["pins"][port]
        design["pins"][port] = (layer, (design["die"][2], y))
        check = run_checks(design, settings, record, sizes, resets, released, frozen)
        if not any(fault.startswith("pin sides") for fault in check.faults):
            print(f"self-test: {port} moved to the east edge was not caught")
            return 1
        print(f"self-test: {port} moved to the east edge is caught:")
        for fault in check.faults:
            print(f"  FAIL {fault}")

        # one site wider than the frozen outline
        design = read_def(args.def_file)
        wider = dict(record, core_width_um=record["core_width_um"] + 0.054)
        check = run_checks(design, settings, wider, sizes, resets, released, frozen)
        if not any(fault.startswith("frozen outline") for fault in check.faults):
            print("self-test: a core one site wider than the frozen outline was not caught")
            return 1
        print("self-test: a core one site wider than the frozen outline is caught:")
        for fault in check.faults:
            print(f"  FAIL {fault}")

        if "die_area_max" in settings:
            # the next 1.3:1 core (one row, six sites) over the derivative's, and two west pins swapped
            design = read_def(args.def_file)
            design["die"][2] += 0.324
            design["die"][3] += 0.270
            check = run_checks(design, settings, record, sizes, resets, released, frozen)
            if not any(fault.startswith("die area") for fault in check.faults):
                print("self-test: the next 1.3:1 die over the derivative's was not caught")
                return 1
            print("self-test: the next 1.3:1 die over the derivative's is caught:")
            for fault in check.faults:
                print(f"  FAIL {fault}")
            design = read_def(args.def_file)
            west = [entry.split(":")[0] for entry in released["west"]]
            first, second = design["pins"][west[0]], design["pins"][west[1]]
            design["pins"][west[0]], design["pins"][west[1]] = second, first
            check = run_checks(design, settings, record, sizes, resets, released, frozen)
            if not any(fault.startswith("pin order west") for fault in check.faults):
                print(f"self-test: {west[0]} and {west[1]} swapped were not caught")
                return 1
            print(f"self-test: {west[0]} and {west[1]} swapped are caught:")
            for fault in check.faults:
                print(f"  FAIL {fault}")
            design = read_def(args.def_file)
            moved = next(port for port in west if design["pins"][port][0] == "M6")
            design["pins"][moved] = ("M4", design["pins"][moved][1])
            check = run_checks(design, settings, record, sizes, resets, released, frozen)
            if not any(fault.startswith("pin order west") for fault in check.faults):
                print(f"self-test: {moved} moved from M6 to M4 was not caught")
                return 1
            print(f"self-test: {moved} moved from M6 to M4 is caught:")
            for fault in check.faults:
                print(f"  FAIL {fault}")
        if frozen is not None:
            # one pin a track along its edge, then a die one site wider, against the frozen level
            design = read_def(args.def_file)
            port = sorted(p for p in design["pin_shapes"] if p.startswith("r_data"))[0]
            layer, box = design["pin_shapes"][port]
            design["pin_shapes"][port] = (layer, (box[0], box[1] + 48, box[2], box[3] + 48))
            check = run_checks(design, settings, record, sizes, resets, released, frozen)
            if not any(fault.startswith("frozen pin shapes") for fault in check.faults):
                print(f"self-test: {port} moved by a track was not caught")
                return 1
            print(f"self-test: {port} moved by a track is caught:")
            for fault in check.faults:
                print(f"  FAIL {fault}")
            design = read_def(args.def_file)
            design["die_dbu"] = design["die_dbu"][:2] + [design["die_dbu"][2] + 54, design["die_dbu"][3]]
            check = run_checks(design, settings, record, sizes, resets, released, frozen)
            if not any(fault.startswith("frozen die") for fault in check.faults):
                print("self-test: a die one site wider than the frozen level's was not caught")
                return 1
            print("self-test: a die one site wider than the frozen level's is caught:")
            for fault in check.faults:
                print(f"  FAIL {fault}")
        return 0

    check = run_checks(design, settings, record, sizes, resets, released, frozen)
    for fault in check.faults:
        print(f"FAIL {fault}")
    print(f"layout check: {len(check.passed)} passed, {len(check.faults)} failed ({args.def_file})")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
