# ======================================================================
# fill_case.py
# One SRAM with fill too close to it, on which check_fill.py fails
# ======================================================================

# klayout -zz -r tests/cases/fill_case.py -rd gds=OUT -rd areas=OUT -rd sram=KIT_GDS
# An Activ fill square stands 0.6 um west of the SRAM, whose n-well reaches
# its outline (AFil.d) and whose contacts lie 0.32 um inside it (AFil.c).
# A second square 10 um away breaks nothing.

import pya

layout = pya.Layout()
layout.read(sram)
macro = layout.top_cell()
top = layout.create_cell("tbaq")
top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans(pya.Point(20000, 20000))))

fill = layout.layer(1, 22)
middle = 20000 + macro.bbox().height() // 2 // 10 * 10
top.shapes(fill).insert(pya.Box(20000 - 600 - 3400, middle, 20000 - 600, middle + 3400))
top.shapes(fill).insert(pya.Box(20000 - 10000 - 3400, middle, 20000 - 10000, middle + 3400))

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(gds, options)

die = top.dbbox().enlarged(20.0, 20.0)
with open(areas, "w") as handle:
    handle.write(f"die {0.0:.3f} {0.0:.3f} {die.right:.3f} {die.top:.3f}\n")
