# A spare gate with a floating input: the first input of the first logic
# gate of spare cluster 0 is taken off its tie net
spare = None
for inst in block.getInsts():
    if inst.getName().startswith("spare_0_") and not inst.getMaster().getName().startswith("sg13g2_tie"):
        spare = inst
        break
spare.setDoNotTouch(False)
for iterm in spare.getITerms():
    if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == "INPUT":
        iterm.getNet().setDoNotTouch(False)
        iterm.disconnect()
        break
