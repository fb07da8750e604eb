#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# ports sampled, with the modes in which they are timed; scan_en is held by case analysis
# in func, so it has no path there
SAMPLES = [
    ("s_axis_tdata[0]", "both"),
    ("s_axis_tdata[127]", "both"),
    ("s_axis_tvalid", "both"),
    ("match_ready", "both"),
    ("dix_credit", "both"),
    ("ring_in_data[0]", "both"),
    ("ring_in_frame", "both"),
    ("scan_en", "shift"),
    ("scan_in[0]", "both"),
    ("scan_in[37]", "both"),
    ("scan_in[38]", "both"),
    ("scan_in[157]", "both"),
    ("s_axis_tready", "both"),
    ("match_data[0]", "both"),
    ("match_valid", "both"),
    ("dix_data[62]", "both"),
    ("ring_out_frame", "both"),
    ("scan_out[0]", "both"),
    ("scan_out[38]", "both"),
    ("scan_out[157]", "both"),
]
MODES = ("func", "shift")
CORNERS = {"slow": "setup", "fast": "hold"}
TAGS = {"slow": "SS", "fast": "FF"}
PERIODS = {("func", "clk"): 941.0, ("shift", "clk"): 10000.0,
           ("func", "ring_clk"): 10000.0, ("shift", "ring_clk"): 10000.0}
RUN_LIMIT = 3600


def fail(message):
    print(f"FAIL liberty against flat: {message}")
    sys.exit(1)


# The SDC's set_load does not count on a port net with extracted parasitics: the top's
# model is the same with the ports' loads set to 0, and the flat arrival at an output is
# the model's delay at 0 fF. So the model is read at 0 fF.
OUTPUT_LOAD = 0.0

# flat arrivals are printed to 0.01 ps
ARRIVAL_ROUNDING = 0.005


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(stream, position):
    """Returns the statements of a group body as (name, args, body) until its closing brace."""
    statements = []
    while position < len(stream):
        token = stream[position]
        if token == "}":
            return statements, position + 1
        name = token
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if stream[position] == ";":
                position += 1
            statements.append((name, [value.strip('"')], None))
            continue
        if stream[position] != "(":
            raise ValueError(f"unexpected token after {name}: {stream[position]}")
        args = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            body, position = parse_group(stream, position + 1)
            statements.append((name, args, body))
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            statements.append((name, args, None))
    return statements, position


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(value) for value in arg.replace(" ", "").split(",") if value)
    return values


def read_model(path):
    """Returns {pin: [{related_pin, timing_type, tables: {name: (index, values)}}]}."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        stream = tokens(handle.read())
    top, _ = parse_group(stream, 0)
    pins = {}

    def walk(statements):
        for name, args, body in statements:
            if body is None:
                continue
            if name == "pin":
                arcs = []
                for child, _, timing in body:
                    if child != "timing" or timing is None:
                        continue
                    arc = {"tables": {}}
                    for key, values, table in timing:
                        if table is None:
                            arc[key] = values[0] if values else ""
                            continue
                        index = []
                        entries = []
                        for field, field_args, _ in table:
                            if field == "index_1":
                                index = numbers(field_args)
                            elif field == "values":
                                entries = numbers(field_args)
                        arc["tables"][key] = (index, entries)
                    arcs.append(arc)
                pins[args[0]] = arcs
            else:
                walk(body)

    walk(top)
    if not pins:
        fail(f"no pins parsed from {path}")
    return pins


def lookup(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    if len(index) != len(values) or len(values) < 2:
        raise ValueError("table without a matching index")
    upper = next((i for i, value in enumerate(index) if value >= load), len(index) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    slope = (values[upper] - values[lower]) / (index[upper] - index[lower])
    return values[lower] + slope * (load - index[lower])


def model_value(pins, port, check):
    """The model's number for a port: constraint of an input, clock-to-output of an output."""
    if port not in pins:
        fail(f"no pin {port} in the model")
    wanted = {"setup": "setup_rising", "hold": "hold_rising"}[check]
    # scan_en has arcs to both clocks, and the flat run can retime it against clk alone
    arcs = sorted(pins[port], key=lambda arc: arc.get("related_pin") != "clk")
    for arc in arcs:
        if arc.get("timing_type") == wanted:
            values = [lookup(arc["tables"][name], 0.0) for name in ("rise_constraint", "fall_constraint")
                      if name in arc["tables"]]
            if not values:
                fail(f"{port} {wanted} has no constraint table")
            return "input", arc["related_pin"], max(values)
    for arc in arcs:
        if arc.get("timing_type") == "rising_edge":
            load = OUTPUT_LOAD
            values = [lookup(arc["tables"][name], load) for name in ("cell_rise", "cell_fall")
                      if name in arc["tables"]]
            if not values:
                fail(f"{port} rising_edge has no delay table")
            return "output", arc["related_pin"], max(values) if check == "setup" else min(values)
    fail(f"{port} has neither a {wanted} nor a rising_edge arc in the model")


LINE = re.compile(r"^port (\S+) (input|output) (\S+) (setup|hold) (-?\d+\.\d+) slack (-?\d+\.\d+) at (\S+)$")


def read_measured(path, expected, check):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    measured = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match or match.group(4) != check:
                fail(f"unparsed line in {path}: {line}")
            measured[match.group(1)] = (float(match.group(5)), match.group(7))
    missing = [port for port in expected if port not in measured]
    if missing:
        fail(f"{path} has no figure for {', '.join(missing)}")
    return measured


def run_session(args, mode, corner, samples, prefix):
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_BANK_NETLIST=args.bank_netlist,
               FLAT_TOP_SPEF=os.path.join(args.top_parasitics, f"{TAGS[corner]}.spef"),
               FLAT_BANK_SPEF=os.path.join(args.bank_parasitics, f"{TAGS[corner]}.spef"),
               SDC_DIR=args.sdc_dir, SAMPLES=samples, OUT_PREFIX=prefix)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_vs_flat.tcl")
    with open(prefix + ".log", "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    env=env, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return f"{mode} {corner} timed out after {RUN_LIMIT} s"
    with open(prefix + ".log") as log:
        text = log.read()
    if status != 0 or f"liberty against flat: {mode} {corner} measured" not in text:
        return f"{mode} {corner} failed with status {status}, log {prefix}.log"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-dir", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True)
    parser.add_argument("--bank-parasitics", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sessions", type=int, default=4)
    args = parser.parse_args()

    inputs = [args.top_netlist, args.bank_netlist]
    for corner, tag in TAGS.items():
        inputs += [os.path.join(args.top_parasitics, f"{tag}.spef"), os.path.join(args.bank_parasitics, f"{tag}.spef")]
    for mode in MODES:
        inputs.append(os.path.join(args.sdc_dir, f"dde_top.{mode}.sdc"))
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    models = {corner: read_model(os.path.join(args.model_dir, f"dde_top_{corner}.lib")) for corner in CORNERS}
    expected = {}
    jobs = []
    for mode in MODES:
        ports = [port for port, modes in SAMPLES if modes in ("both", mode)]
        for corner, check in CORNERS.items():
            rows = []
            for port in ports:
                direction, clock, value = model_value(models[corner], port, check)
                rows.append((port, direction, clock, value))
            expected[(mode, corner)] = rows
            samples = os.path.join(args.work, f"{mode}.{corner}.samples")
            with open(samples, "w") as handle:
                for port, direction, clock, _ in rows:
                    if (mode, clock) not in PERIODS:
                        fail(f"{port} is related to {clock}, which has no period here")
                    handle.write(f"{port} {direction} {clock} {PERIODS[(mode, clock)]:.0f}\n")
            jobs.append((mode, corner, samples, os.path.join(args.work, f"{mode}.{corner}")))

    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        errors = [error for error in pool.map(lambda job: run_session(args, *job), jobs) if error]
    if errors:
        fail("; ".join(errors))

    header = f"{'port':<18} {'mode':<5} {'corner':<6} {'arc':<19} {'model ps':>9} {'flat ps':>9} {'diff ps':>8} " \
             f"{'flat nominal ps':>15} {'diff ps':>8}  register"
    lines = [header]
    worst = {}
    late = []
    for mode, corner, _, prefix in jobs:
        check = CORNERS[corner]
        ports = [row[0] for row in expected[(mode, corner)]]
        flat = read_measured(prefix + ".sdc.txt", ports, check)
        nominal = read_measured(prefix + ".nominal.txt", ports, check)
        for port, direction, clock, value in expected[(mode, corner)]:
            arc = f"{check} {clock}" if direction == "input" else f"{clock} to out " + {"setup": "max", "hold": "min"}[check]
            flat_value, register = flat[port]
            nominal_value = nominal[port][0]
            difference = flat_value - value
            nominal_difference = nominal_value - value
            lines.append(f"{port:<18} {mode:<5} {TAGS[corner]:<6} {arc:<19} {value:9.1f} {flat_value:9.1f} "
                         f"{difference:+8.1f} {nominal_value:15.1f} {nominal_difference:+8.1f}  {register}")
            key = (direction, check)
            worst.setdefault(key, [])
            worst[key].append((nominal_difference, difference))
            # a hold analysis with the fast model must never see an output change later than flat timing
            if direction == "output" and check == "hold" and min(difference, nominal_difference) < -ARRIVAL_ROUNDING:
                late.append(f"{port} {mode} {value:.1f} ps against {min(flat_value, nominal_value):.1f} ps")
    lines.append("")
    lines.append("difference = flat - model; flat nominal is the same session with the SDC's derates and "
                 "clock uncertainties removed")
    for (direction, check), values in sorted(worst.items()):
        nominal_values = [value[0] for value in values]
        sdc_values = [value[1] for value in values]
        lines.append(f"{direction} {check}: flat - model {min(sdc_values):+.1f} to {max(sdc_values):+.1f} ps, "
                     f"nominal {min(nominal_values):+.1f} to {max(nominal_values):+.1f} ps, {len(values)} figures")
    table = os.path.join(args.work, "liberty_vs_flat.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-5:]))
    if late:
        fail(f"{len(late)} clock-to-output arcs of the fast model lie after the flat early arrival: "
             + "; ".join(late) + f"; table in {table}")
    shutil.copyfile(table, args.out)
    print(f"liberty against flat written to {args.out}")


if __name__ == "__main__":
    main()
