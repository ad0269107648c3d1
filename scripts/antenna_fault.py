#!/usr/bin/env python3
# ==============================================================================
# antenna_fault.py  A layout that breaks the antenna rules, for the antenna check
# ==============================================================================
"""Write a small GDS whose top cell holds one sg13g2_inv_1 from the kit's
cell library and a Metal1 wire of about 270 um2 on its input A, with no
driver and no diode: a ratio of about 1,100 to the gate area of 0.2418 um2,
against the kit's limit of 200. The stricter antenna deck of make
antenna-strict must report it.

Usage (with the klayout module):
  antenna_fault.py CELL_GDS OUT.gds
"""

import sys

import klayout.db as db

TOP = 'antenna_fault'
METAL1 = (8, 0)
WIRE = (-1000.0, 1.55, 0.5, 1.82)   # um, over pin A (0.31 to 0.625, 1.52 to 1.85)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells, out = sys.argv[1:]
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell('sg13g2_inv_1')
    if inverter is None:
        sys.exit(f'antenna_fault: no sg13g2_inv_1 in {cells}')
    top = layout.create_cell(TOP)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(db.DBox(*WIRE))
    # Keep the top cell and what it uses.
    keep = {top.cell_index(), inverter.cell_index()} | set(inverter.called_cells())
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    layout.write(out)
    print(f'{out}: {TOP} with a {WIRE[2] - WIRE[0]:.1f} x {WIRE[3] - WIRE[1]:.2f} um Metal1 wire on sg13g2_inv_1/A')


if __name__ == '__main__':
    main()
