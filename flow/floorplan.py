# nextpnr pre-place script of the whole design, run from the repository root
import os

# the tx PLL sits at the lower right corner, beside bank 3 and its edge clock
FIXED = {
    "tx_gear.pll": "X124/Y94/EHXPLL_LR",
}


class StagingView:
    """ctx with every block RAM outside the staging banks hidden, so that the
    staging area's own floorplan script places its banks unchanged"""

    def __init__(self, context):
        self._context = context

    def __getattr__(self, name):
        return getattr(self._context, name)

    @property
    def cells(self):
        # the map's iterator cannot be taken by a comprehension, only by a for loop
        visible = []
        for name, cell in self._context.cells:
            if cell.type != "DP16KD" or ".staging.bank[" in name:
                visible.append((name, cell))
        return visible


# staging banks in the four EBR rows
exec(open("flow/floorplan/staging_banks.py").read(), {"ctx": StagingView(ctx)})

# clock primitives
fixed = 0
for name, cell in ctx.cells:
    if name in FIXED:
        ctx.bindBel(FIXED[name], cell, STRENGTH_USER)
        fixed += 1
assert fixed == len(FIXED), f"{fixed} of {len(FIXED)} clock primitives found"

# unit regions, or with C2R_REGIONS=sites only their block RAM and multiplier sites
if os.environ.get("C2R_REGIONS", "0") in ("1", "sites"):
    exec(open("flow/floorplan/units.py").read(), {"ctx": ctx})
else:
    print("floorplan: unit regions off")
