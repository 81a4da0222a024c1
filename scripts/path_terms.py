#!/usr/bin/env python3
"""Split timing path reports into their clock, cell and wire terms, side by side.

Reads reports written by scripts/port_path.tcl (the tool's full_clock_expanded format with input pins) and
prints one column a report: the launch reference's clock arrival, the external delay, the data path's cell
and wire delays, the capture clock arrival, uncertainty, setup time and slack, all in ps. Every line of the
report's path section must parse; an unparsed line ends the script with status 2.
"""
import re
import sys

NUMBER = r"-?\d+\.\d+"


def terms(path):
    text = open(path).read()
    start = text.find("Startpoint:")
    if start < 0:
        sys.exit(f"{path}: no path in the report")
    following = text.find("Startpoint:", start + 1)
    text = text[start:following] if following > 0 else text[start:]
    lines = text.splitlines()
    # The capture edge line gives the report's time unit: 893 in ps, 0.893 in ns.
    periods = [float(x) for x in re.findall(rf"^\s*({NUMBER})\s+{NUMBER}\s+clock \S+ \((?:rise|fall) edge\)",
                                            text, re.M)]
    period = max(periods) if periods else 0.0
    if period <= 0:
        sys.exit(f"{path}: no capture edge line")
    scale = 1.0 if period > 10 else 1000.0
    out = {"launch clock": 0.0, "external delay": 0.0, "data cells": 0.0, "data wires": 0.0,
           "data cell count": 0, "capture clock": 0.0, "uncertainty": 0.0, "setup time": 0.0,
           "slack": None}
    section = "launch"
    last_time = 0.0
    for line in lines:
        body = line.strip()
        if not body or body.startswith(("Startpoint", "Endpoint", "(", "Path Group", "Path Type", "Fanout", "Mode:", "Corner:", "Scene:",
                                        "---")):
            continue
        if body.endswith("data arrival time") and section == "data":
            section = "capture"
            continue
        if body.endswith("data arrival time") or body.endswith("data required time"):
            continue
        m = re.match(rf"^(?:(\d+)\s+)?(?:({NUMBER})\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+(.*)$", body)
        if not m:
            m2 = re.match(rf"^({NUMBER})\s+slack", body)
            if m2:
                out["slack"] = float(m2.group(1)) * scale
                continue
            sys.exit(f"{path}: unparsed line: {line}")
        delay = float(m.group(4)) * scale
        desc = re.sub(r"^[\^v] ", "", m.group(6))
        if desc.startswith("clock ") and "edge" in desc or desc.startswith("clock source latency"):
            continue
        if desc == "input external delay":
            out["external delay"] = delay
            out["launch clock"] = float(m.group(5)) * scale - delay
            section = "data"
            continue
        if desc == "clock uncertainty":
            out["uncertainty"] = delay
            continue
        if desc == "clock reconvergence pessimism":
            out["crpr"] = delay
            continue
        if desc == "library setup time":
            out["setup time"] = delay
            continue
        if section == "data":
            pin = desc.split()[0]
            is_port = "/" not in pin
            if m.group(1) is not None or is_port:
                # a driver's output pin (or the port itself): the cell's delay
                out["data cells"] += delay
                if not is_port:
                    out["data cell count"] += 1
            else:
                out["data wires"] += delay
        elif section == "capture":
            last_time = float(m.group(5)) * scale
    out["capture clock"] = last_time - period * scale
    if out["slack"] is None:
        sys.exit(f"{path}: no slack line")
    return out


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: path_terms.py NAME REPORT [NAME REPORT ...]")
    pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))
    cols = [(name, terms(path)) for name, path in pairs]
    keys = ["launch clock", "external delay", "data cells", "data wires", "data cell count", "capture clock",
            "uncertainty", "setup time", "slack"]
    print(f"{'term (ps)':<18}" + "".join(f"{name:>14}" for name, _ in cols)
          + ("  difference" if len(cols) == 2 else ""))
    for key in keys:
        row = [c[key] for _, c in cols]
        diff = f"  {row[1] - row[0]:+10.1f}" if len(cols) == 2 else ""
        print(f"{key:<18}" + "".join(f"{v:>14.1f}" for v in row) + diff)


if __name__ == "__main__":
    main()
