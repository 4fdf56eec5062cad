# ----------------------------------------------------------------------------
# si_leaf.py  Scan inputs launched from the same leaf driver
# ----------------------------------------------------------------------------

import sys
from openroad import Design, Tech

design = Design(Tech())
design.readDb(sys.argv[1])
block = design.getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Each SI pin is traced back through single-input cells to the register or
# port that launches it, and marked 1 when both registers hang on one clock
# net.
with open(sys.argv[2], "w") as out:
    out.write("endpoint,same\n")
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        net = inst.findITerm("SI").getNet()
        source = None
        for _ in range(40):
            if net is None:
                break
            if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                source = "port"
                break
            pin = driver(net)
            if pin is None:
                break
            if pin.getInst().getMaster().getName().startswith(("SDFH", "DFF")):
                source = pin.getInst()
                break
            inputs = [iterm for iterm in pin.getInst().getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
        name = inst.getName() + "/SI"
        if source is None or source == "port":
            out.write(f"{name},{source or 'unknown'}\n")
            continue
        same = source.findITerm("CLK").getNet().getName() == inst.findITerm("CLK").getNet().getName()
        out.write(f"{name},{int(same)}\n")
