#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_vs_flat import read_model  # noqa: E402
from top_abstract import netlist_ports  # noqa: E402

CLOCKS = ("clk", "ring_clk")


def fail(message):
    print(f"FAIL timing model: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("models", nargs="+")
args = parser.parse_args()

ports = sorted(netlist_ports(args.netlist))
for path in args.models:
    pins = read_model(path)
    if sorted(set(pins) - {"VDD", "VSS"}) != ports:
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
        fail(f"{path}: pins differ from the netlist's ports, missing {missing[:5]}, extra {extra[:5]}")
    kinds = collections.Counter(arc.get("timing_type", "combinational") for arcs in pins.values() for arc in arcs)
    for clock in CLOCKS:
        types = {arc.get("timing_type") for arc in pins[clock]}
        if not {"max_clock_tree_path", "min_clock_tree_path"} <= types:
            fail(f"{path}: {clock} has no clock tree path arcs")
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if not kinds[kind]:
            fail(f"{path}: no {kind} arcs")
    supply = " and ".join(name for name in ("VDD", "VSS") if name in pins)
    print(f"timing model {os.path.basename(path)}: {len(ports)} pins as the netlist's ports"
          + (f", {supply} as plain input pins" if supply else "") + ", "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
