import argparse
import os
import re
import sys
import tomllib

import odb

UTILIZATION = 0.56
# The routed bank must stand within this many points of the specification's 56%.
UTILIZATION_TOLERANCE = 0.01
# The placed bank has not yet grown by the flow's allowance for taps, the clock tree and
# repair, so at placement its floor is the 56% that the allowance plans for, over one plus
# the allowance, less this tolerance.
PLACED_TOLERANCE = 0.03
BUCKET_CHANNEL_UM = 20.0
CHANNEL_MAX_UM = 10.0
SCAN_MAX_LENGTH = 350
MACRO_HALO_UM = (2.0, 1.08)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BOTTOM_PINS = ["s_axis_*", "match_*", "clk", "rst_n", "scan_en"]
TOP_PINS = ["dix_*", "scan_in*", "scan_out*"]
CORNER_PINS = ["ring_*"]
CORNER_REACH_UM = 25.0
TOLERANCE_UM = 0.005
# place_macro moves a bank so that its pins, on M4, land on the top's M4 tracks (pitch
# 48 nm). The banks of run W2 moved by 6 to 42 nm from the positions that the floorplan
# asked for, pair 3 by 18 nm above the core's top, so its top edge is held within one
# M4 pitch of the core's top.
PIN_TRACK_UM = 0.048


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail):
        print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def platform_lefs(build):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeram_256x64.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def load(args):
    database = odb.dbDatabase.create()
    if args.def_file:
        lefs = platform_lefs(args.build)
        if args.level == "dde_top":
            lefs.append(os.path.join(args.build, "dde_bank", "abstract", "dde_bank.lef"))
        for path in lefs:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing {path}")
        odb.read_lef(database, lefs[0])
        for path in lefs[1:]:
            odb.read_lef(database, path)
        if not os.path.isfile(args.def_file):
            raise RuntimeError(f"missing {args.def_file}")
        odb.read_def(database.getTech(), args.def_file)
    else:
        path = os.path.join(args.build, args.level, "6_final.odb" if args.routed else "4_place.odb")
        if not os.path.isfile(path):
            raise RuntimeError(f"missing {path}")
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in the database")
    return chip.getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(um(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def matches(name, patterns):
    return any(re.fullmatch(p.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name) for p in patterns)


def planned_growth():
    """The allowance that flow/floorplan_bank.tcl plans the bank's outline with."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan_bank.tcl")
    with open(path) as handle:
        found = re.findall(r"^set growth ([0-9.]+)\s*$", handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"expected one 'set growth' line in {path}, found {len(found)}")
    return float(found[0])


def check_utilization(block, checks, level, routed):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    core = box_um(block.getCoreArea(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    spec = cells / (core_area - macros)
    total = (cells + macros) / core_area
    print(f"utilization, cells over core less macros: {cells:.1f} / ({core_area:.1f} - {macros:.1f}) = {100 * spec:.1f}%")
    print(f"utilization, cells and macros over core: ({cells:.1f} + {macros:.1f}) / {core_area:.1f} = {100 * total:.1f}%")
    if level == "dde_bank":
        if routed:
            floor = UTILIZATION - UTILIZATION_TOLERANCE
            ceiling = UTILIZATION + UTILIZATION_TOLERANCE
            note = "routed"
        else:
            growth = planned_growth()
            floor = UTILIZATION / (1 + growth) - PLACED_TOLERANCE
            ceiling = UTILIZATION
            note = f"placed, floor {100 * UTILIZATION:.0f}% / (1 + {growth:.2f}) - {100 * PLACED_TOLERANCE:.0f} points"
        checks.expect(floor <= spec <= ceiling, "utilization",
                      f"{100 * spec:.1f}% within {100 * floor:.1f}% to {100 * ceiling:.1f}% ({note})")


def macros_of(block, master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


def check_keepouts(block, checks):
    halo_x, halo_y = MACRO_HALO_UM
    halos = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_um(inst.getBBox(), block)
            halos.append((inst.getName(), x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox(), block)
        for name, hx0, hy0, hx1, hy1 in halos:
            if x0 < hx1 - TOLERANCE_UM and x1 > hx0 + TOLERANCE_UM and y0 < hy1 - TOLERANCE_UM and y1 > hy0 + TOLERANCE_UM:
                intruders.append(f"{inst.getName()} in the halo of {name}")
                break
    checks.expect(not intruders, "macro halos", f"{len(intruders)} cells inside {len(halos)} halos"
                  + (f", first {intruders[0]}" if intruders else ""))


def pin_edges(block, bterm):
    die = box_um(block.getDieArea(), block)
    edges = set()
    layers = set()
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() == "NONE":
            continue
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            x0, y0, x1, y1 = box_um(box, block)
            if abs(x0 - die[0]) < TOLERANCE_UM:
                edges.add("west")
            if abs(x1 - die[2]) < TOLERANCE_UM:
                edges.add("east")
            if abs(y0 - die[1]) < TOLERANCE_UM:
                edges.add("south")
            if abs(y1 - die[3]) < TOLERANCE_UM:
                edges.add("north")
    return edges, layers


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def check_pins_bank(block, checks):
    misplaced = []
    for bterm in signal_bterms(block):
        edges, _ = pin_edges(block, bterm)
        if edges != {"east"}:
            misplaced.append(f"{bterm.getName()} on {sorted(edges) or 'no edge'}")
    checks.expect(not misplaced, "pin side", f"{len(signal_bterms(block))} pins, {len(misplaced)} off the spine-facing east edge"
                  + (f", first {misplaced[0]}" if misplaced else ""))


def check_pins_top(block, checks):
    die = box_um(block.getDieArea(), block)
    misplaced = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        edges, _ = pin_edges(block, bterm)
        if matches(name, CORNER_PINS):
            box = bterm.getBBox()
            x0, y0, _, _ = box_um(box, block)
            near = (x0 - die[0]) + (y0 - die[1]) <= CORNER_REACH_UM
            ok = bool(edges & {"south", "west"}) and near
        elif matches(name, BOTTOM_PINS):
            ok = edges == {"south"}
        elif matches(name, TOP_PINS):
            ok = edges == {"north"}
        else:
            ok = False
        if not ok:
            misplaced.append(f"{name} on {sorted(edges) or 'no edge'}")
    checks.expect(not misplaced, "pin sides", f"{len(signal_bterms(block))} pins, {len(misplaced)} off their edge"
                  + (f", first {misplaced[0]}" if misplaced else ""))


def check_bank_macros(block, checks):
    buckets = macros_of(block, "fakeram_256x128")
    descriptors = macros_of(block, "fakeram_256x64")
    checks.expect(len(buckets) == 2 and len(descriptors) == 2, "SRAM count",
                  f"{len(buckets)} fakeram_256x128, {len(descriptors)} fakeram_256x64")
    if len(buckets) != 2 or len(descriptors) != 2:
        return
    outer, inner = sorted(buckets, key=lambda inst: inst.getBBox().xMin())
    core = box_um(block.getCoreArea(), block)
    outer_box = box_um(outer.getBBox(), block)
    inner_box = box_um(inner.getBBox(), block)
    checks.expect(outer.getOrient() == "MY" and inner.getOrient() == "R0", "bucket SRAMs facing",
                  f"outer {outer.getName()} {outer.getOrient()}, inner {inner.getName()} {inner.getOrient()}")
    checks.expect(abs(outer_box[0] - core[0]) < TOLERANCE_UM, "outer bucket SRAM flush with the west core edge",
                  f"x {outer_box[0]:.3f} against {core[0]:.3f}")
    channel = inner_box[0] - outer_box[2]
    checks.expect(abs(channel - BUCKET_CHANNEL_UM) < TOLERANCE_UM, "bucket channel",
                  f"{channel:.3f} um, specified {BUCKET_CHANNEL_UM:.0f}")
    stacked = sorted(descriptors, key=lambda inst: inst.getBBox().yMin())
    boxes = [box_um(inst.getBBox(), block) for inst in stacked]
    back_to_back = all(abs(box[0] - inner_box[2]) < TOLERANCE_UM for box in boxes)
    checks.expect(all(inst.getOrient() == "MY" for inst in stacked) and back_to_back,
                  "descriptor SRAMs back to back with the inner bucket, pins toward the spine",
                  ", ".join(f"{inst.getName()} {inst.getOrient()} x {box[0]:.3f}" for inst, box in zip(stacked, boxes)))


def check_blockages(block, checks, level):
    blockages = [box_um(b.getBBox(), block) for b in block.getBlockages()]
    if level == "dde_bank":
        buckets = sorted(macros_of(block, "fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
        if len(buckets) != 2:
            return
        x0 = um(buckets[0].getBBox().xMax(), block)
        x1 = um(buckets[1].getBBox().xMin(), block)
        covered = [b for b in blockages if b[0] <= x0 + TOLERANCE_UM and b[2] >= x1 - TOLERANCE_UM]
        checks.expect(len(covered) >= 2, "channel mouth keep-outs", f"{len(covered)} blockages across the bucket channel")


def bank_instances(block):
    banks = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"u_bank(\d)", inst.getName())
        if found and inst.getMaster().isBlock():
            banks[int(found.group(1))] = inst
    return banks


def check_top_macros(block, checks):
    banks = bank_instances(block)
    checks.expect(sorted(banks) == list(range(8)), "banks", f"found {sorted(banks)}")
    if sorted(banks) != list(range(8)):
        return
    die = box_um(block.getDieArea(), block)
    core = box_um(block.getCoreArea(), block)
    centre = (die[0] + die[2]) / 2
    wrong = []
    for index, inst in banks.items():
        box = box_um(inst.getBBox(), block)
        side_ok = (box[2] <= centre and inst.getOrient() == "R0") if index % 2 == 0 else \
                  (box[0] >= centre and inst.getOrient() == "MY")
        if not side_ok:
            wrong.append(f"u_bank{index} {inst.getOrient()} at x {box[0]:.1f}")
    checks.expect(not wrong, "bank orientation", "even banks west in R0, odd banks east in MY"
                  + (f", wrong: {wrong}" if wrong else ""))

    pairs = []
    for pair in range(4):
        west = box_um(banks[2 * pair].getBBox(), block)
        east = box_um(banks[2 * pair + 1].getBBox(), block)
        pairs.append((west, east))
    aligned = all(abs(w[1] - e[1]) < TOLERANCE_UM for w, e in pairs)
    ordered = all(pairs[p][0][1] < pairs[p + 1][0][1] for p in range(3))
    checks.expect(aligned and ordered, "pairs", "each pair level, pair 0 lowest")
    checks.expect(abs(pairs[3][0][3] - core[3]) < PIN_TRACK_UM + TOLERANCE_UM, "pair 3 at the north edge",
                  f"top {pairs[3][0][3]:.3f}, core top {core[3]:.3f}, within one M4 track pitch "
                  f"({PIN_TRACK_UM * 1000:.0f} nm)")
    gaps = [pairs[p + 1][0][1] - pairs[p][0][3] for p in range(3)]
    foot_top = max(um(row.getBBox().yMax(), block) for row in block.getRows()
                   if um(row.getBBox().yMax(), block) <= pairs[0][0][1] + TOLERANCE_UM
                   and um(row.getBBox().xMin(), block) < pairs[0][0][2])
    widths = [pairs[0][0][1] - foot_top] + gaps
    spans = [(foot_top, pairs[0][0][1])] + [(pairs[p][0][3], pairs[p + 1][0][1]) for p in range(3)]
    rows_inside = 0
    for row in block.getRows():
        x0, y0, x1, y1 = box_um(row.getBBox(), block)
        for low, high in spans:
            for bank in pairs[0]:
                if y0 < high - TOLERANCE_UM and y1 > low + TOLERANCE_UM and x0 < bank[2] and x1 > bank[0]:
                    rows_inside += 1
    checks.expect(rows_inside == 0 and max(widths) <= CHANNEL_MAX_UM, "plain channels",
                  "widths " + ", ".join(f"{w:.2f}" for w in widths) + f" um, at most {CHANNEL_MAX_UM:.0f}, "
                  + f"{rows_inside} rows inside")


def check_spine_cells(block, checks):
    banks = bank_instances(block)
    if sorted(banks) != list(range(8)):
        return
    spine_x0 = um(banks[0].getBBox().xMax(), block)
    spine_x1 = um(banks[1].getBBox().xMin(), block)
    spans = [(um(banks[2 * p].getBBox().yMin(), block), um(banks[2 * p].getBBox().yMax(), block)) for p in range(4)]
    link_floor = (spans[3][0] + spans[3][1]) / 2
    counts = {}
    astray = []
    for inst in block.getInsts():
        found = re.match(r"u_spine_pair(\d)[./]", inst.getName())
        in_link = re.match(r"u_dix_link[./]", inst.getName())
        if not found and not in_link:
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox(), block)
        inside_spine = spine_x0 - TOLERANCE_UM <= x0 and x1 <= spine_x1 + TOLERANCE_UM
        if found:
            pair = int(found.group(1))
            low, high = spans[pair]
            ok = inside_spine and low - CHANNEL_MAX_UM / 2 <= y0 and y1 <= high + CHANNEL_MAX_UM / 2
            key = f"spine_pair{pair}"
        else:
            ok = inside_spine and y0 >= link_floor
            key = "dix_link"
        counts[key] = counts.get(key, 0) + 1
        if not ok:
            astray.append(f"{inst.getName()} at {x0:.1f} {y0:.1f}")
    checks.expect(len(counts) == 5 and not astray, "spine pair registers beside their pair, link FIFO at the north end",
                  ", ".join(f"{key} {count}" for key, count in sorted(counts.items()))
                  + f", {len(astray)} astray" + (f", first {astray[0]}" if astray else ""))


def is_chain_stage(master):
    return master.getName().startswith("SDFH")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        name = source.getMaster().getName()
        if is_repeater(source.getMaster()):
            net = source.findITerm("A").getNet()
        elif name.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        else:
            return None
    return None


def first_stage(inst, roots):
    if re.search(r"sync[^./]*[./].*capture", inst.getName()):
        return True
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        if net.getBTerms():
            return True
        driver = driver_of(net)
        if driver is None:
            return False
        source = driver.getInst()
        if is_repeater(source.getMaster()):
            net = source.findITerm("A").getNet()
            continue
        return source.getName() in roots and roots[source.getName()] != roots[inst.getName()]
    return False


def scan_loads(net):
    """Scan sinks behind a net, through buffers and inverters."""
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            term = iterm.getMTerm().getName()
            if is_chain_stage(master) and term == "SI":
                sinks.append(("flop", inst))
            elif master.isBlock() and term.startswith("scan_in"):
                sinks.append(("partition", iterm))
            elif is_repeater(master):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        pending.append(out.getNet())
    return sinks


def check_scan(block, checks, chain_file):
    flops = [inst for inst in block.getInsts() if is_chain_stage(inst.getMaster())]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
    checks.expect(not plain, "full scan", f"{len(flops)} scan flops, {len(plain)} other flops or latches")
    roots = {inst.getName(): clock_root(inst) for inst in flops}
    unclocked = [name for name, root in roots.items() if root is None]
    checks.expect(not unclocked, "scan flop clocks", f"{len(unclocked)} scan flops whose clock reaches no port"
                  + (f", first {unclocked[0]}" if unclocked else ""))

    inputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())),
                    key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    problems = []
    visited = set()
    chains = {}
    for bterm in inputs:
        index = int(re.search(r"\d+", bterm.getName()).group())
        order = []
        sinks = scan_loads(bterm.getNet())
        end = None
        while True:
            if len(sinks) != 1:
                problems.append(f"chain {index} forks or breaks after {len(order)} flops ({len(sinks)} sinks)")
                break
            kind, sink = sinks[0]
            if kind == "port":
                end = sink
                break
            if kind == "partition":
                iterm = sink
                k = re.search(r"\d+", iterm.getMTerm().getName()).group()
                out = iterm.getInst().findITerm(f"scan_out[{k}]")
                after = scan_loads(out.getNet()) if out is not None and out.getNet() is not None else []
                if order or len(after) != 1 or after[0][0] != "port":
                    problems.append(f"chain {index} through {iterm.getInst().getName()} mixes top flops or breaks")
                    break
                order.append(iterm.getInst().getName())
                end = after[0][1]
                break
            inst = sink
            if inst.getName() in visited:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            visited.add(inst.getName())
            order.append(inst.getName())
            sinks = scan_loads(inst.findITerm("QN").getNet())
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} leaves on {end}")
        chains[index] = order

    own = {index: order for index, order in chains.items() if order and order[0] in roots}
    longest = max((len(order) for order in own.values()), default=0)
    checks.expect(longest <= SCAN_MAX_LENGTH, "chain length",
                  f"{len(own)} chains of own flops, longest {longest}, at most {SCAN_MAX_LENGTH}")
    mixed = [index for index, order in own.items() if len({roots[name] for name in order}) != 1]
    checks.expect(not mixed, "one clock a chain", f"chains mixing clocks: {mixed}" if mixed else
                  ", ".join(f"{clock} {sum(1 for o in own.values() if roots[o[0]] == clock)}"
                            for clock in sorted({roots[o[0]] for o in own.values()})))
    inst_of = {inst.getName(): inst for inst in flops}
    bad_ends = [index for index, order in own.items() if first_stage(inst_of[order[-1]], roots)]
    checks.expect(not bad_ends, "chain ends", f"chains ending on a synchronizer's first stage: {bad_ends}"
                  if bad_ends else "no chain ends on a synchronizer's first stage")
    unstitched = len(flops) - len(visited)
    checks.expect(not problems and unstitched == 0, "stitching",
                  f"{len(inputs)} chains traced, {unstitched} flops on no chain" + (f", {problems[:3]}" if problems else ""))

    listed = {}
    current = None
    with open(chain_file) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                listed[current] = []
                found = re.search(r"partition (\S+)", line)
                if found:
                    listed[current].append(found.group(1))
            elif line.startswith("  ") and current is not None:
                listed[current].append(line.strip())
            elif line.strip():
                raise RuntimeError(f"unparsed line in {chain_file}: {line.rstrip()}")
    checks.expect(listed == chains, "chain list", f"{chain_file} "
                  + ("matches the netlist" if listed == chains else "differs from the netlist"))


def check_layers(block, checks, level, guide_file):
    limits_file = f"signoff/{level}.limits.toml"
    with open(limits_file, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    top = LAYERS.index(routing["top_layer"])
    supply = routing["top_supply_layer"]
    high = []
    for bterm in signal_bterms(block):
        _, layers = pin_edges(block, bterm)
        high += [f"{bterm.getName()} on {layer}" for layer in layers if LAYERS.index(layer) > top]
    checks.expect(not high, "signal pin layers", f"none above {routing['top_layer']}" if not high else f"{high[:3]}")

    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    supply_layers.add((net.getSigType(), layer.getName()))
    signal_special = sorted(layer for kind, layer in supply_layers if kind not in ("POWER", "GROUND"))
    highest = max((LAYERS.index(layer) for kind, layer in supply_layers if kind in ("POWER", "GROUND")), default=-1)
    checks.expect(not signal_special and LAYERS[highest] == supply, "supply layers",
                  f"power grid up to {LAYERS[highest] if highest >= 0 else 'none'}, specified {supply}"
                  + (f", signal special wires on {signal_special}" if signal_special else ""))
    power_pins = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    pin_layers = set()
    for bterm in power_pins:
        pin_layers |= pin_edges(block, bterm)[1]
    checks.expect(pin_layers == {supply}, "supply pin layer", f"{sorted(pin_layers)}, specified {supply}")

    used = set()
    with open(guide_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                used.add(fields[4])
            elif fields and fields[0] not in ("(", ")") and len(fields) != 1:
                raise RuntimeError(f"unparsed line in {guide_file}: {line.rstrip()}")
    over = sorted(layer for layer in used if LAYERS.index(layer) > top)
    checks.expect(not over, "global route layers", f"{sorted(used)}, at most {routing['top_layer']}")


def floorplan_checks(block, checks, level, stage_dir):
    check_keepouts(block, checks)
    check_blockages(block, checks, level)
    if level == "dde_bank":
        check_pins_bank(block, checks)
        check_bank_macros(block, checks)
    else:
        check_pins_top(block, checks)
        check_top_macros(block, checks)
        check_spine_cells(block, checks)
    check_scan(block, checks, os.path.join(stage_dir, "scan_chains.txt"))
    check_layers(block, checks, level, os.path.join(stage_dir, "reports", "4_place.guide"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dde_bank", "dde_top"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--routed", action="store_true",
                        help="check only the utilization, on the routed 6_final.odb")
    args = parser.parse_args()

    checks = Checks()
    try:
        block = load(args)
        stage_dir = os.path.join(args.build, args.level)
        stage = "6_final" if args.routed else "4_place"
        print(f"check_floorplan {args.level}: {args.def_file or os.path.join(stage_dir, stage + '.odb')}")
        check_utilization(block, checks, args.level, args.routed)
        if not args.routed:
            floorplan_checks(block, checks, args.level, stage_dir)
    except Exception as error:  # any unreadable input or crash fails the check
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        checks.failed += 1
    print(f"check_floorplan {args.level}: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


main()
