# nextpnr pre-route script: every placed cell and its tile, for placement_map.py
import os

with open(os.environ.get("C2R_PLACED_CELLS", "build/pnr/cells.csv"), "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            location = ctx.getBelLocation(cell.bel)
            out.write(f"{name},{cell.type},{location.x},{location.y}\n")
