#!/usr/bin/env python3
"""usage: slvt_share.py [--limit PERCENT] TOP_FILE [BLOCK_FILE ...]
       slvt_share.py --selftest
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PERCENT = 35.0
VT_FLAVOURS = ("R", "L", "SL")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x128", "fakeram_256x64")
SKIPPED = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = collections.Counter()
        self.physical = 0
        self.macros = 0
        self.children = collections.Counter()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            match = re.match(r"module\s+(\\\S+|\w+)", statement)
            if not match:
                raise ValueError(f"{path}: unparsed module line: {statement[:120]}")
            current = Module(match.group(1))
            modules[current.name] = current
            continue
        if word == "endmodule":
            current = None
            continue
        if current is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:120]}")
        if word in SKIPPED:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement in {current.name}: {statement[:120]}")
        add_instance(current, match.group(1))
    if current is not None:
        raise ValueError(f"{path}: module {current.name} has no endmodule")
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def add_instance(module, master):
    cell = CELL.match(master)
    if cell and PHYSICAL.match(cell.group(1)):
        module.physical += 1
    elif cell:
        module.cells[cell.group(2)] += 1
    elif master in MACROS:
        module.macros += 1
    else:
        module.children[master] += 1


def read_database(path):
    try:
        import odb
    except ImportError:
        if os.environ.get("SLVT_SHARE_IN_OPENROAD"):
            raise ValueError("openroad's python has no odb module")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path}: no design in the database")
    block = chip.getBlock()
    module = Module(block.getName())
    for inst in block.getInsts():
        add_instance(module, inst.getMaster().getName())
    return {module.name: module}


def count(modules, name, stack=()):
    if name in stack:
        raise ValueError(f"module {name} instantiates itself")
    module = modules[name]
    total = collections.Counter(module.cells)
    for child, copies in module.children.items():
        if child not in modules:
            raise ValueError(f"{name} instantiates {child}, which no given file defines")
        for flavour, cells in count(modules, child, stack + (name,)).items():
            total[flavour] += cells * copies
    return total


def share(paths, limit):
    modules = {}
    order = []
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ValueError(f"missing or empty file {path}")
        if path.endswith(".odb"):
            found = read_database(path)
            if found is None:
                return rerun_in_openroad()
        else:
            found = read_netlist(path)
        for name in found:
            if name in modules:
                raise ValueError(f"module {name} is defined twice")
            order.append(name)
        modules.update(found)
    used = {child for module in modules.values() for child in module.children}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {', '.join(tops) or 'none'}")
    total = count(modules, tops[0])
    cells = sum(total.values())
    if cells == 0:
        raise ValueError(f"no standard cells in {tops[0]}")
    print(f"{tops[0]}: {cells} standard cells")
    for flavour in VT_FLAVOURS:
        print(f"  {flavour:2} {total[flavour]:8d} {100.0 * total[flavour] / cells:6.1f}%")
    percent = 100.0 * total["SL"] / cells
    verdict = "PASS" if percent <= limit else "FAIL"
    print(f"{verdict} SLVT share {percent:.1f}% (at most {limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


# odb is importable only inside openroad's python
def rerun_in_openroad():
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    environment = dict(os.environ, SLVT_SHARE_IN_OPENROAD="1")
    try:
        return subprocess.run(command, env=environment, timeout=1800).returncode
    except FileNotFoundError:
        raise ValueError("a database needs openroad, which is not on PATH")


def selftest():
    cases = {
        "pass": ("module top (a, y);\n  input a;\n  output y;\n  wire n;\n"
                 "  INVx1_ASAP7_75t_R u0 (.A(a), .Y(n));\n  block u1 (.a(n), .y(y));\n"
                 "  TAPCELL_ASAP7_75t_SL tap0 ();\nendmodule\n"
                 "module block (a, y);\n  input a;\n  output y;\n"
                 "  BUFx2_ASAP7_75t_SL u0 (.A(a), .Y(y));\n  BUFx2_ASAP7_75t_L u1 (.A(a), .Y());\n"
                 "  BUFx2_ASAP7_75t_R u2 (.A(a), .Y());\nendmodule\n"),
        "share": ("module top (a, y);\n  input a;\n  output y;\n"
                  "  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(y));\n  INVx1_ASAP7_75t_R u1 (.A(a), .Y());\nendmodule\n"),
        "unparsed": ("module top (a, y);\n  input a;\n  output y;\n"
                     "  INVx1_ASAP7_75t_R (.A(a), .Y(y));\nendmodule\n"),
        "missing": ("module top (a, y);\n  input a;\n  output y;\n"
                    "  block u1 (.a(a), .y(y));\nendmodule\n"),
    }
    status = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text in cases.items():
            path = os.path.join(folder, f"{name}.v")
            with open(path, "w") as handle:
                handle.write(text)
            try:
                result = share([path], LIMIT_PERCENT)
                message = "passes" if result == 0 else "fails on its share"
            except ValueError as error:
                result = 1
                message = f"fails: {error}"
            expected = 0 if name == "pass" else 1
            print(f"selftest: {name} netlist {message}")
            if result != expected:
                status = 1
    print("PASS slvt selftest" if status == 0 else "FAIL slvt selftest")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.files:
        parser.error("give a netlist or database")
    try:
        return share(args.files, args.limit)
    except (ValueError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
