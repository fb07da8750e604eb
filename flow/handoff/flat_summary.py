#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "setup", "fast": "hold"}
CONTEXTS = ["top"] + [f"u_bank{bank}" for bank in range(8)]
CHECK = re.compile(r"^check (setup|hold) corner (slow|fast) context ([a-z_0-9]+) worst (-?\d+\.\d+) ps at (\S+)$")


def fail(message):
    print(f"FAIL flat timing summary: {message}")
    sys.exit(1)


def read_log(path, mode, corner):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    worst = {}
    finished = False
    mode_line = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FAIL"):
                fail(f"{path}: {line}")
            if line.startswith(f"mode {mode}, corner {corner},"):
                mode_line = True
            if re.match(r"^flat timing done, \d+ endpoints$", line):
                finished = True
            if not line.startswith("check "):
                continue
            match = CHECK.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            check, line_corner, context, slack, endpoint = match.groups()
            if check != CORNERS[corner] or line_corner != corner:
                fail(f"{path} reports {check} at {line_corner}: {line}")
            if context in worst:
                fail(f"{path} reports {context} twice")
            worst[context] = (float(slack), endpoint)
    if not mode_line:
        fail(f"{path} has no mode line for {mode} at {corner}")
    if not finished:
        fail(f"{path}: the run did not finish")
    missing = [context for context in CONTEXTS if context not in worst]
    if missing:
        fail(f"{path} has no figure for {', '.join(missing)}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.path.isdir(args.dir):
        fail(f"missing folder {args.dir}")

    results = {(mode, corner): read_log(os.path.join(args.dir, f"{mode}.{corner}.log"), mode, corner)
               for mode in MODES for corner in CORNERS}
    lines = [f"flat timing of {args.dir}", "",
             f"{'context':<8} {'mode':<5} {'corner':<6} {'check':<5} {'worst ps':>9}  endpoint"]
    failing = 0
    for context in CONTEXTS:
        for mode in MODES:
            for corner, check in CORNERS.items():
                slack, endpoint = results[(mode, corner)][context]
                failing += slack < 0
                lines.append(f"{context:<8} {mode:<5} {corner:<6} {check:<5} {slack:9.2f}  {endpoint}")
    lines += ["", f"{failing} of {len(CONTEXTS) * len(MODES) * len(CORNERS)} figures negative"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    print(f"flat timing summary written to {args.out}")


if __name__ == "__main__":
    main()
