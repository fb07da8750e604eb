#!/usr/bin/env python3
"""Writes the port budget figures of one run of scripts/port_budgets.sh as an RST file.

usage: scripts/budget_table.py --ports DIR --run NAME --out FILE
       scripts/budget_table.py --selftest

DIR holds MODE.CORNER.ports for func and shift at slow (setup) and fast (hold), as
scripts/port_budgets.sh writes them. A bus is one row, with its worst bit. Setup figures
are the time spent outside the bank (at most the budget), hold figures the earliest
arrival after the mean clock (at least 0). A missing file, an unparsed line or a port
that is not measured in every context and mode stops the script.
"""
import argparse
import re
import sys

MODES = ("func", "shift")
CHECKS = (("setup", "slow"), ("hold", "fast"))
BANKS = tuple(f"u_bank{index}" for index in range(8))
LINE = re.compile(r"^(u_bank[0-7])\s+(\S+)\s+(input|output)\s+(clk|ring_clk)\s+"
                  r"(-?\d+\.\d+)\s+(\d+)\s+(-?\d+\.\d+)$")
UNMEASURED = re.compile(r"^(u_bank[0-7])\s+(\S+)\s+(input|output)\s+(clk|ring_clk)\s+not measured, (.+)$")


def fail(message):
    print(f"FAIL budget table: {message}", file=sys.stderr)
    sys.exit(1)


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def read(path):
    rows = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("bank "):
        fail(f"no header in {path}")
    for line in lines[1:]:
        match = LINE.match(line)
        if match:
            bank, port, direction, clock, figure, budget, margin = match.groups()
            rows.append((bank, port, direction, clock, float(figure), int(budget), float(margin)))
            continue
        match = UNMEASURED.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        bank, port, direction, clock, reason = match.groups()
        rows.append((bank, port, direction, clock, None, None, reason))
    return rows


def selftest():
    """A good set of files must pass, and each bad one must stop the script."""
    import os
    import subprocess
    import tempfile
    header = "bank     port               dir  clock     outside ps  budget margin ps"
    good = [header] + [f"{bank}  req_valid          input clk           175.84     470    294.16"
                       for bank in BANKS]
    cases = {
        "good": good,
        "unparsed": good[:3] + [good[3].replace("175.84", "175.8x")] + good[4:],
        "missing_bank": good[:-1],
        "no_header": good[1:],
    }
    status = 0
    for name, lines in cases.items():
        with tempfile.TemporaryDirectory() as folder:
            for mode in MODES:
                for check, corner in CHECKS:
                    with open(os.path.join(folder, f"{mode}.{corner}.ports"), "w") as handle:
                        handle.write("\n".join(good if (mode, corner) != ("func", "slow") else lines) + "\n")
            result = subprocess.run([sys.executable, __file__, "--ports", folder, "--run", "X",
                                     "--out", os.path.join(folder, "out.rst")],
                                    capture_output=True, text=True)
            passed = result.returncode == 0
            if passed != (name == "good"):
                print(f"selftest: {name} {'passed' if passed else 'failed'}: {result.stderr.strip()}")
                status = 1
            else:
                print(f"selftest: {name} {'passed' if passed else 'rejected'} as it should")
    print("SELFTEST PASS budget table" if status == 0 else "SELFTEST FAIL budget table")
    return status


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # worst[(bus, mode, check)] = (margin, figure, budget, bank, port)
    worst = {}
    info = {}
    bank_worst = {}
    seen = {}
    unmeasured = {}
    for mode in MODES:
        for check, corner in CHECKS:
            rows = read(f"{args.ports}/{mode}.{corner}.ports")
            for bank, port, direction, clock, figure, budget, margin in rows:
                name = bus(port)
                info.setdefault(name, (direction, clock))
                seen.setdefault((port, mode, check), set()).add(bank)
                if figure is None:
                    unmeasured.setdefault((name, mode, check), set()).add(margin)
                    continue
                key = (name, mode, check)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, figure, budget, bank, port)
                bkey = (bank, mode, check)
                if bkey not in bank_worst or margin < bank_worst[bkey][0]:
                    bank_worst[bkey] = (margin, port)
    for (port, mode, check), banks in seen.items():
        if set(banks) != set(BANKS):
            fail(f"{port} measured in {len(banks)} of 8 banks in {mode} {check}")
    for name in info:
        for mode in MODES:
            for check, _ in CHECKS:
                if (name, mode, check) not in worst and (name, mode, check) not in unmeasured:
                    fail(f"{name} has no {check} figure in {mode}")

    out = []
    out.append(f".. Generated by scripts/budget_table.py from the port budget check of run {args.run};")
    out.append("   do not edit by hand.")
    out.append("")
    out.append(f".. list-table:: Port budgets and the worst of the eight contexts, run {args.run} (ps)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Port")
    out.append("     - Dir.")
    out.append("     - Budget func / shift")
    for mode in MODES:
        out.append(f"     - Setup, {mode}: figure (bank)")
    for mode in MODES:
        out.append(f"     - Hold, {mode}: figure (bank)")
    misses = 0
    for name in sorted(info):
        direction, clock = info[name]
        budgets = [str(worst[(name, mode, "setup")][2]) if (name, mode, "setup") in worst else "-"
                   for mode in MODES]
        out.append(f"   * - ``{name}``")
        out.append(f"     - {'in' if direction == 'input' else 'out'}")
        out.append(f"     - {budgets[0]} / {budgets[1]}")
        for check, _ in CHECKS:
            for mode in MODES:
                key = (name, mode, check)
                texts = []
                if key in worst:
                    margin, figure, budget, bank, port = worst[key]
                    text = f"{figure:.1f} ({bank[len('u_bank'):]})"
                    if margin < 0:
                        misses += 1
                        text = f"**{text}**"
                    texts.append(text)
                if key in unmeasured:
                    texts.append("not measured: " + "; ".join(sorted(unmeasured[key])))
                out.append(f"     - {', '.join(texts)}")
    out.append("")
    out.append(f".. list-table:: Least margin in each context, run {args.run} (ps)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Bank")
    for check, _ in CHECKS:
        for mode in MODES:
            out.append(f"     - {check.capitalize()}, {mode}")
    for bank in BANKS:
        out.append(f"   * - {bank[len('u_bank'):]}")
        for check, _ in CHECKS:
            for mode in MODES:
                margin, port = bank_worst[(bank, mode, check)]
                out.append(f"     - {margin:+.1f} (``{port}``)")
    out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"budget table: {len(info)} port rows, {misses} figures over their budget, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
