# A rail fed from one end: the via stacks from the longest VDD Metal1 rail
# piece to the straps are taken away east of its first 200 um, as the SRAM
# grid's halo once did beside each SRAM
net = block.findNet("VDD")
rails = []
for swire in net.getSWires():
    for box in swire.getWires():
        if not box.isVia() and box.getTechLayer().getName() == "Metal1":
            rails.append(((box.yMin() + box.yMax()) // 2, box.xMin(), box.xMax()))
rail_y, rail_x0, rail_x1 = max(rails, key=lambda rail: rail[2] - rail[1])
for swire in net.getSWires():
    for box in list(swire.getWires()):
        if not box.isVia():
            continue
        via = box.getBlockVia() or box.getTechVia()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if via.getBottomLayer().getName() == "Metal1" and y == rail_y and x > rail_x0 + 200 * dbu:
            odb.dbSBox.destroy(box)
