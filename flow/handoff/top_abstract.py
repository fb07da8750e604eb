#!/usr/bin/env python3
import argparse
import os
import re
import sys

SUPPLY = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")
BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# edge and span of each port group, in um from the die's vertical centre line, west
# negative (doc/floorplan.rst, Pins); None leaves a side of the span open
PORT_GROUPS = [
    (r"^(clk|rst_n|scan_en)$", "south", -3.0, 3.0),
    (r"^s_axis_", "south", -75.0, -4.0),
    (r"^match_", "south", 4.0, 60.0),
    (r"^dix_", "north", -10.0, 10.0),
    (r"^ring_", "south", None, None),
    (r"^scan_in\[", "north", None, 0.0),
    (r"^scan_out\[", "north", 0.0, None),
]
# the ring's 20 um start at the core's west edge, 1.08 um inside the die
RING_CORNER_SPAN = 21.08


def fail(message):
    print(f"FAIL top abstract: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")


def netlist_ports(path):
    """Port bits of module dde_top, from the declarations that follow its header."""
    ports = []
    state = "before"
    with open(path) as handle:
        for line in handle:
            if state == "before":
                state = "header" if line.startswith("module dde_top") else state
            if state == "header":
                state = "body" if ");" in line else state
                continue
            if state != "body" or not line.strip():
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if not match:
                break
            _, high, low, name = match.groups()
            if high is None:
                ports.append(name)
            else:
                step = 1 if int(low) <= int(high) else -1
                ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
    if not ports:
        fail(f"no ports of dde_top in {path}")
    return ports


def signal_layers(def_path):
    """Routing layers used by the signal nets of a DEF."""
    layers = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return layers
            if inside:
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", line):
                    layers.add(match.group(1))
    fail(f"no NETS section in {def_path}")


def read_lef(lines):
    """Returns size, pins {name: {use, rects: [(layer, x1, y1, x2, y2)]}} and OBS layers of one macro."""
    size = None
    pins = {}
    obs = []
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": [], "ports": 0}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "PORT" and pin is not None:
            pins[pin]["ports"] += 1
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obs.append(layer)
        elif words[0] == "RECT" and pin is not None:
            pins[pin]["rects"].append((layer,) + tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None:
        fail("no SIZE in the abstract")
    return size, pins, obs


def merge_straps(lines, straps):
    """Drops the M8 and M9 obstructions and gives each supply pin its M8 and M9 straps."""
    out = []
    in_obs = False
    skip = False
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            skip = False
        elif in_obs and words[:1] == ["LAYER"]:
            skip = words[1] in SUPPLY_LAYERS
        if in_obs and skip:
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin in SUPPLY and words[:1] == ["PORT"]:
            out.append(line)
            for layer in SUPPLY_LAYERS:
                out.append(f"      LAYER {layer} ;\n")
                for x1, y1, x2, y2 in straps[pin][layer]:
                    out.append(f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n")
            continue
        if pin in SUPPLY and words[:1] in (["LAYER"], ["RECT"]):
            continue
        if words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.raw, args.straps, args.netlist, args.def_path):
        need(path)

    with open(args.raw) as handle:
        raw = handle.readlines()
    _, raw_pins, raw_obs = read_lef(raw)
    for name in SUPPLY:
        if name not in raw_pins:
            fail(f"the writer gave no pin {name}")
        if raw_pins[name]["ports"] != 1:
            fail(f"{name} has {raw_pins[name]['ports']} PORT groups, not one")
    print("abstract writer: supply pins on " + ", ".join(
        f"{name} {' '.join(sorted({rect[0] for rect in raw_pins[name]['rects']}))}" for name in SUPPLY)
        + f"; obstructions on {' '.join(raw_obs)}")

    straps = {name: {layer: [] for layer in SUPPLY_LAYERS} for name in SUPPLY}
    with open(args.straps) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6 or words[0] not in SUPPLY or words[1] not in SUPPLY_LAYERS:
                fail(f"unparsed strap line: {line.strip()}")
            straps[words[0]][words[1]].append(tuple(float(value) for value in words[2:]))
    for name in SUPPLY:
        for layer in SUPPLY_LAYERS:
            if not straps[name][layer]:
                fail(f"no {name} straps on {layer} in {args.straps}")
        written = sorted(rect[1:] for rect in raw_pins[name]["rects"] if rect[0] == "M9")
        if written and written != sorted(straps[name]["M9"]):
            fail(f"{name}: the writer's M9 pins differ from the database's M9 straps")

    # M8 and M9 may lose their obstructions only if no signal is routed there
    used = signal_layers(args.def_path)
    above = sorted(used - set(BLOCKED))
    if above:
        fail(f"signal nets are routed on {' '.join(above)}, which the abstract would leave open")

    merged = merge_straps(raw, straps)
    size, pins, obs = read_lef(merged)
    width, height = size
    problems = []

    ports = netlist_ports(args.netlist)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if sorted(signals) != sorted(ports):
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        problems.append(f"pins differ from the netlist's ports: missing {missing[:5]}, extra {extra[:5]}")

    for name, pin in signals.items():
        layers = {rect[0] for rect in pin["rects"]}
        if layers != {"M5"}:
            problems.append(f"{name} on {' '.join(sorted(layers))}, not M5")
            continue
        group = next((group for group in PORT_GROUPS if re.match(group[0], name)), None)
        if group is None:
            problems.append(f"{name} belongs to no port group")
            continue
        _, edge, low, high = group
        x1 = min(rect[1] for rect in pin["rects"])
        x2 = max(rect[3] for rect in pin["rects"])
        y1 = min(rect[2] for rect in pin["rects"])
        y2 = max(rect[4] for rect in pin["rects"])
        side = "south" if y1 <= 0.0 else "north" if y2 >= height else "inside"
        centre = (x1 + x2) / 2 - width / 2
        if side != edge:
            problems.append(f"{name} on the {side} edge, not {edge}")
        elif name.startswith("ring_") and x2 > RING_CORNER_SPAN:
            problems.append(f"{name} at {x1:.3f} um from the west edge, beyond {RING_CORNER_SPAN:g} um")
        elif (low is not None and centre < low) or (high is not None and centre > high):
            problems.append(f"{name} at {centre:+.3f} um from the centre line, outside {low} to {high}")

    metals = sorted({layer for layer in obs if re.match(r"^M\d$", layer)})
    if metals != BLOCKED:
        problems.append(f"obstructions on {' '.join(metals)}, not {' '.join(BLOCKED)}")
    for name in SUPPLY:
        if name not in pins:
            problems.append(f"no pin {name}")
            continue
        layers = sorted({rect[0] for rect in pins[name]["rects"]})
        if layers != list(SUPPLY_LAYERS):
            problems.append(f"{name} pins on {' '.join(layers)}, not M8 and M9")

    if problems:
        for problem in problems[:20]:
            print(f"FAIL top abstract: {problem}")
        fail(f"{len(problems)} problems in the abstract from {args.raw}")
    with open(args.out, "w") as handle:
        handle.writelines(merged)
    print(f"top abstract: {len(signals)} signal pins as the netlist's {len(ports)} ports, on M5 at their "
          f"edges and spans; obstructions {' '.join(BLOCKED)}; " + ", ".join(
              f"{name} {len(straps[name]['M8'])} M8 and {len(straps[name]['M9'])} M9 straps" for name in SUPPLY))
    print(f"top abstract written to {args.out}")


if __name__ == "__main__":
    main()
