# A used spare gate with a floating input: the output of the first logic
# gate of spare cluster 0 drives a second one, and its own first input is
# taken off its tie net
gates = [inst for inst in block.getInsts()
         if inst.getName().startswith("spare_0_") and not inst.getMaster().getName().startswith("sg13g2_tie")]
used, load = gates[0], gates[1]
used.setDoNotTouch(False)
load.setDoNotTouch(False)
net = odb.dbNet.create(block, "case_spare_used")
for iterm in used.getITerms():
    if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == "OUTPUT":
        iterm.connect(net)
for iterm in load.getITerms():
    if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == "INPUT":
        iterm.getNet().setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(net)
        break
for iterm in used.getITerms():
    if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == "INPUT":
        iterm.getNet().setDoNotTouch(False)
        iterm.disconnect()
        break
