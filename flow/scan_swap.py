"""Scan flop swap on the floorplan database, ahead of the power grid.

openroad -python flow/scan_swap.py IN.odb OUT.odb
"""

import re
import sys

import odb

SCAN_TWIN = {
    re.compile(r"sg13g2_dfrbp_(\d)$"): r"sg13g2_sdfrbp_\1",
    re.compile(r"sg13g2_dfrbpq_(\d)$"): r"sg13g2_sdfrbpq_\1",
}
CLOCK_GATE = "sg13g2_slgcp_1"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


def core_side_net(block, port):
    """The net that the core sees for a top port: behind its pad cell where there is one."""
    bterm = block.findBTerm(port)
    if bterm is None:
        sys.exit(f"scan_swap: no port {port}")
    net = bterm.getNet()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.getName().startswith("sg13g2_IOPad") and iterm.getMTerm().getName() == "pad":
            return iterm.getInst().findITerm("p2c").getNet()
    return net


def scan_master(db, name):
    for pattern, twin in SCAN_TWIN.items():
        if pattern.match(name):
            master = db.findMaster(pattern.sub(twin, name))
            if master is None:
                sys.exit(f"scan_swap: the kit has no scan twin for {name}")
            return master
    return None


def drop_dangling_tie(net):
    """Remove a tie cell and its net once nothing reads the net."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        return
    for iterm in list(net.getITerms()):
        if iterm.getInst().getMaster().getName() in TIE_CELLS:
            odb.dbInst.destroy(iterm.getInst())
    odb.dbNet.destroy(net)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    scan_en = core_side_net(block, "scan_en")

    # Flops to their scan twins
    swapped = 0
    for inst in list(block.getInsts()):
        master = scan_master(db, inst.getMaster().getName())
        if master is None:
            continue
        name = inst.getName()
        connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        inst.rename(name + "__plain")
        twin = odb.dbInst.create(block, master, name)
        for pin, net in connections.items():
            if net is not None:
                twin.findITerm(pin).connect(net)
        twin.findITerm("SCE").connect(scan_en)
        twin.setLocation(*location)
        twin.setOrient(orient)
        twin.setPlacementStatus(status)
        odb.dbInst.destroy(inst)
        swapped += 1

    # Test enable of every clock gate
    gates = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() != CLOCK_GATE:
            continue
        sce = inst.findITerm("SCE")
        old = sce.getNet()
        if old is not None and old.getId() == scan_en.getId():
            continue
        sce.disconnect()
        sce.connect(scan_en)
        if old is not None:
            drop_dangling_tie(old)
        gates += 1

    plain = [inst.getName() for inst in block.getInsts() if scan_master(db, inst.getMaster().getName())]
    if plain:
        sys.exit(f"scan_swap: {len(plain)} flops left without scan, first {plain[0]}")
    odb.write_db(db, target)
    print(f"scan_swap: {swapped} flops swapped, {gates} clock gates moved to {scan_en.getName()}")


main()
