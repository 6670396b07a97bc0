# ============================================================================
# gds_readback.py    Read the block GDS and match its outline
# ============================================================================
# Run by KLayout: klayout -b -rd gds=mlb.gds -rd lef=mlb.lef -r gds_readback.py

import re

import pya

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
print(f"top cells {' '.join(tops)}")
if tops != ["mlb"]:
    raise RuntimeError(f"{gds} must have the one top cell mlb")

outline = layout.top_cells()[0].dbbox()
print(f"outline {outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f} um")
print(f"cells {layout.cells()}  layers {len(layout.layer_indexes())}  database unit {layout.dbu} um")

# The register files have no GDS of their own, so their cells are empty here.
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
print(f"empty cells {' '.join(empty) or 'none'}")

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
if not size:
    raise RuntimeError(f"no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))
if (outline.left, outline.bottom) != (0, 0) or abs(outline.right - width) > 0.001 or abs(outline.top - height) > 0.001:
    raise RuntimeError(f"the GDS outline differs from the LEF size {width} x {height} um")
print("GDS READBACK PASS")
