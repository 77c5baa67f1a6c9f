# Run as: klayout -b -r gds_check.py -rd gds=FILE -rd top=NAME -rd report=FILE
# Cells that have no layout of their own (the kit's abstract SRAMs, the sensor) stay
# in the GDS as empty cells and are listed as such. Any other empty cell, a missing
# top cell or an empty bank at the top fails.
import re
import sys

import pya

black_boxes = re.compile(r"fake.*|thermal_droop_sensor")
layout = pya.Layout()
failures = []
try:
    layout.read(gds)
except RuntimeError as error:
    failures.append(f"{gds} cannot be read: {error}")

lines = []
cell = layout.cell(top) if not failures else None
if cell is None and not failures:
    failures.append(f"no cell {top} in {gds}")
if cell is not None:
    names = sorted(layout.cell(index).name for index in cell.each_child_cell())
    empty = sorted(layout.cell(index).name for index in cell.called_cells() if layout.cell(index).is_empty())
    macros = sorted(name for name in names if name == "l1c_bank" or black_boxes.fullmatch(name))
    lines.append(f"{top}: {len(names)} child cells, macros {', '.join(macros) or 'none'}")
    lines.append(f"{top}: empty cells {', '.join(empty) or 'none'}")
    for name in empty:
        if not black_boxes.fullmatch(name):
            failures.append(f"cell {name} is empty in {gds}")
    if top == "hyvinkaa_l1c" and "l1c_bank" not in names:
        failures.append(f"no l1c_bank in {gds}")

lines += [f"gds_check: FAIL {failure}" for failure in failures]
if not failures:
    lines.append(f"gds_check: {top} passes")
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
