import os
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds check: {message}")
    sys.exit(1)


path = os.environ.get("GDS", "")
top_name = os.environ.get("TOP_CELL", "")
if not os.path.isfile(path):
    fail(f"missing {path}")

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{path} has top cells {tops}, not {top_name}")
top = layout.cell(top_name)

# a bank that is merged holds shapes of its own under its cell
if top_name == "dde_top":
    bank = layout.cell("dde_bank")
    if bank is None:
        fail(f"no cell dde_bank in {path}")
    shapes = sum(bank.shapes(layer).size() for layer in layout.layer_indexes())
    placements = sum(1 for instance in top.each_inst() if instance.cell.name == "dde_bank")
    if shapes == 0 or bank.bbox().empty():
        fail(f"dde_bank in {path} has no shapes of its own")
    if placements != 8:
        fail(f"dde_top places dde_bank {placements} times, not 8")
    box = bank.dbbox()
    print(f"gds check: dde_bank has {shapes} shapes of its own, {box.width():.3f} x {box.height():.3f} um, "
          f"placed 8 times in dde_top")

box = top.dbbox()
print(f"gds check: {path} top cell {top_name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells")
