# Side regions for nextpnr --pre-place: the front pipeline units in the upper half of the die, the back ones in the lower half
logic_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
units = ("color", "window", "engine", "band", "layer")
regions = {"g_sides.front": "front_half", "g_sides.back": "back_half"}

ctx.createRectangularRegion("front_half", 0, 0, 125, 46)
ctx.createRectangularRegion("back_half", 0, 47, 125, 94)

# The receivers stay free, so that their sensor-clock logic sits by the pins,
# and so do the small register blocks, one of which the legalizer could not
# place inside a region
for name, cell in ctx.cells:
    parts = name.split(".")
    if cell.type in logic_types and len(parts) > 3 and parts[2] in units:
        region = regions.get(".".join(parts[:2]))
        if region:
            ctx.constrainCellToRegion(name, region)
