#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

OWN = re.compile(r"^chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$")
PARTITION = re.compile(r"^chain (\d+) partition (u_bank\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] "
                       r"through scan_in\[(\d+)\] scan_out\[(\d+)\]$")
EMPTY = re.compile(r"^chain (\d+) empty\b")


def fail(message):
    print(f"FAIL scan chain table: {message}")
    sys.exit(1)


def read_chains(path):
    """Returns {chain: dict} from a scan_chains.txt, with the flops of each own chain."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("  ") and current is not None and "flops" in current:
                current["flops"].append(line.strip())
                continue
            own = OWN.match(line)
            partition = PARTITION.match(line)
            if own:
                chain, clock, length, port_in, port_out = own.groups()
                current = {"kind": "own", "clock": clock, "length": int(length), "flops": []}
            elif partition:
                chain, bank, port_in, port_out, bank_in, bank_out = partition.groups()
                if bank_in != bank_out:
                    fail(f"{path} line {number}: chain enters scan_in[{bank_in}] and leaves scan_out[{bank_out}]")
                current = {"kind": "partition", "bank": bank, "bank_chain": int(bank_in)}
            elif EMPTY.match(line):
                chain = EMPTY.match(line).group(1)
                port_in = port_out = chain
                current = {"kind": "empty"}
            else:
                fail(f"{path} line {number} unparsed: {line}")
            if int(port_in) != int(chain) or int(port_out) != int(chain):
                fail(f"{path} line {number}: chain {chain} on scan_in[{port_in}] and scan_out[{port_out}]")
            if int(chain) in chains:
                fail(f"{path}: chain {chain} listed twice")
            chains[int(chain)] = current
    for chain, entry in chains.items():
        if entry["kind"] == "own" and len(entry["flops"]) != entry["length"]:
            fail(f"{path}: chain {chain} has length {entry['length']} and {len(entry['flops'])} flops")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def ring_chains(sdc_dir):
    """The chains that the top's SDC times on ring_clk."""
    found = []
    for path in sorted(glob.glob(os.path.join(sdc_dir, "dde_top.*.sdc"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set ring_chains \{([\d ]+)\}$", line.strip())
                if match:
                    found.append([int(value) for value in match.group(1).split()])
    if len(found) != 1:
        fail(f"expected one ring_chains list in {sdc_dir}/dde_top.*.sdc, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--bank-out", required=True)
    parser.add_argument("--top-out", required=True)
    args = parser.parse_args()

    bank = read_chains(args.bank_chains)
    top = read_chains(args.top_chains)
    ring = set(ring_chains(args.sdc_dir))

    lines = [f"{'chain':>5} {'clock':<8} {'length':>6}  first flop (scan_in side) / last flop (scan_out side)"]
    for chain, entry in sorted(bank.items()):
        if entry["kind"] != "own":
            fail(f"bank chain {chain} is {entry['kind']}")
        lines.append(f"{chain:>5} {entry['clock']:<8} {entry['length']:>6}  {entry['flops'][0]} / {entry['flops'][-1]}")
    lines += ["", f"{len(bank)} chains, {sum(entry['length'] for entry in bank.values())} flops, "
              f"from {args.bank_chains}"]
    with open(args.bank_out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [f"{'chain':>5} {'ports':<26} {'holds':<26} {'clock':<8} {'length':>6}"]
    mismatched = []
    for chain, entry in sorted(top.items()):
        ports = f"scan_in[{chain}] scan_out[{chain}]"
        if entry["kind"] == "own":
            holds, clock, length = "top flops", entry["clock"], entry["length"]
        elif entry["kind"] == "partition":
            inner = bank.get(entry["bank_chain"])
            if inner is None:
                fail(f"top chain {chain} passes through bank chain {entry['bank_chain']}, which the bank lacks")
            holds = f"{entry['bank']} chain {entry['bank_chain']}"
            clock, length = inner["clock"], inner["length"]
        else:
            holds, clock, length = "empty", "-", 0
        if entry["kind"] != "empty" and (clock == "ring_clk") != (chain in ring):
            mismatched.append(chain)
        lines.append(f"{chain:>5} {ports:<26} {holds:<26} {clock:<8} {length:>6}")
    if mismatched:
        fail(f"chains {mismatched} shift on a clock other than the one the top's SDC gives them")
    own = [entry for entry in top.values() if entry["kind"] == "own"]
    through = [entry for entry in top.values() if entry["kind"] == "partition"]
    lines += ["", f"{len(top)} chains: {len(own)} of top flops ({sum(entry['length'] for entry in own)} flops), "
              f"{len(through)} through the banks; ring_clk chains {' '.join(str(chain) for chain in sorted(ring))} "
              f"as in the SDC", f"from {args.top_chains} and {args.bank_chains}"]
    with open(args.top_out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-2])


if __name__ == "__main__":
    main()
