# Places the block RAM, and the flop behind its DIB13 where the shortest route into port B was seen, with the
# rest of the logic kept to the left so that nothing else takes that route (nextpnr --pre-place)
ram_bel = "X69/Y22/EBR0"
flop_bel = "X70/Y21/SLICEB.FF1"

rams = []
for item in ctx.cells:
    if item.second.type == "DP16KD":
        rams.append(item.second)
assert len(rams) == 1, "one DP16KD expected"
ram = rams[0]
driver = ram.ports["DIB13"].net.driver.cell
free = {ram.name, driver.name}

# Through the delay LUT when there is one
if driver.type != "TRELLIS_FF":
    flops = []
    for item in driver.ports:
        net = item.second.net
        if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_FF":
            flops.append(net.driver.cell)
    assert len(flops) == 1, "DIB13 is driven by neither a flop nor a LUT after one"
    driver = flops[0]
    free.add(driver.name)

ram.setAttr("BEL", ram_bel)
driver.setAttr("BEL", flop_bel)

ctx.createRectangularRegion("left", 40, 10, 60, 35)
for item in ctx.cells:
    if item.first not in free and item.second.type in ("TRELLIS_FF", "TRELLIS_COMB"):
        ctx.constrainCellToRegion(item.first, "left")
print(f"ram_port_b: {ram.name} at {ram_bel}, {driver.name} at {flop_bel}")
