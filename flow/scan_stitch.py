"""Scan chain stitch on the globally placed database.

openroad -python flow/scan_stitch.py IN.odb OUT.odb [SCAN_FOLDER]
"""

import json
import math
import os
import sys

import odb

CHAINS = 8
SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")
LOCKUP = "sg13g2_dllrq_1"
TIE_HIGH = "sg13g2_tiehi"
CLOCK_PORTS = ("core_clk", "rp3_rx_clk", "rp3_tx_clk", "cpri_rx_clk", "cpri_tx_clk")

# Chains 0 to 3 run from the RP3 receive pads through the core to the RP3 transmit pads, 4 to 7
# the same way on the CPRI side, so that each end sits in the domain of its own pin.
GROUPS = (
    {"chains": range(0, 4), "first": "rp3_rx_clk", "last": "rp3_tx_clk", "scan_in": "rp3_rx_data", "scan_out": "rp3_tx_data"},
    {"chains": range(4, 8), "first": "cpri_rx_clk", "last": "cpri_tx_clk", "scan_in": "cpri_rx_data", "scan_out": "cpri_tx_data"},
)


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(net, seen=0):
    """Trace a clock net back through gates and buffers to its clock port."""
    if seen > 64:
        fail(f"clock net {net.getName()} loops")
    for bterm in net.getBTerms():
        if bterm.getName() in CLOCK_PORTS:
            return bterm.getName()
    source = driver(net)
    if source is None:
        fail(f"clock net {net.getName()} has no driver")
    inst = source.getInst()
    name = inst.getMaster().getName()
    if name.startswith("sg13g2_IOPadIn"):
        return clock_domain(inst.findITerm("pad").getNet(), seen + 1)
    if name == "sg13g2_slgcp_1":
        return clock_domain(inst.findITerm("CLK").getNet(), seen + 1)
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    if len(inputs) == 1:
        return clock_domain(inputs[0].getNet(), seen + 1)
    fail(f"clock net {net.getName()} comes from {inst.getName()} ({name})")


def port_net(block, port):
    """The core side of a pad's port net."""
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPadIn") and iterm.getMTerm().getName() == "pad":
            return iterm.getInst(), iterm.getInst().findITerm("p2c").getNet()
    fail(f"port {port} has no pad")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def readable(inst):
    return inst.getName().replace("\\", "")


def output_net(block, inst, pin="Q"):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_{pin}")
        iterm.connect(net)
    return net


class Unit:
    """One flop, or a synchronizer's first stage with its second, which must stay together."""

    def __init__(self, flops, domain):
        self.flops = flops
        self.domain = domain
        points = [centre(flop) for flop in flops]
        self.x = sum(point[0] for point in points) / len(points)
        self.y = sum(point[1] for point in points) / len(points)


def build_units(flops, domains):
    paired = {}
    for flop in flops:
        if ".stage1_q" not in flop.getName():
            continue
        loads = [iterm.getInst() for iterm in output_net(flop.getBlock(), flop).getITerms()
                 if iterm.isInputSignal() and iterm.getMTerm().getName() == "D"
                 and iterm.getInst().getMaster().getName().startswith(SCAN_FLOPS)]
        if len(loads) != 1 or domains[loads[0].getName()] != domains[flop.getName()]:
            fail(f"synchronizer first stage {flop.getName()} does not feed exactly one second stage")
        paired[flop.getName()] = loads[0]
    seconds = {second.getName() for second in paired.values()}
    units = []
    for flop in flops:
        name = flop.getName()
        if name in seconds:
            continue
        members = [flop, paired[name]] if name in paired else [flop]
        units.append(Unit(members, domains[name]))
    return units


def slices(units, count):
    """Cut units into count slices of equal size along their longer extent; also gives that axis."""
    if not units:
        return [[] for _ in range(count)], 0
    width = max(unit.x for unit in units) - min(unit.x for unit in units)
    height = max(unit.y for unit in units) - min(unit.y for unit in units)
    axis = 0 if width >= height else 1
    ordered = sorted(units, key=lambda unit: (unit.x, unit.y) if axis == 0 else (unit.y, unit.x))
    bounds = [round(index * len(ordered) / count) for index in range(count + 1)]
    return [ordered[bounds[index]:bounds[index + 1]] for index in range(count)], axis


def nearest_order(units, start):
    """Greedy nearest-neighbour path through the units from a start point, on a bucket grid."""
    if not units:
        return []
    xs = [unit.x for unit in units]
    ys = [unit.y for unit in units]
    area = max(max(xs) - min(xs), 1) * max(max(ys) - min(ys), 1)
    step = max(math.sqrt(area / len(units)) * 2, 1)
    grid = {}
    for unit in units:
        grid.setdefault((int(unit.x // step), int(unit.y // step)), []).append(unit)
    order = []
    x, y = start
    while grid:
        column, row = int(x // step), int(y // step)
        best = None
        radius = 0
        while best is None or radius <= math.ceil(best[0] / step) + 1:
            for i in range(column - radius, column + radius + 1):
                for j in range(row - radius, row + radius + 1):
                    if max(abs(i - column), abs(j - row)) != radius:
                        continue
                    for unit in grid.get((i, j), ()):
                        distance = abs(unit.x - x) + abs(unit.y - y)
                        if best is None or distance < best[0]:
                            best = (distance, unit, (i, j))
            radius += 1
            if radius > 100000:
                break
        _, unit, key = best
        grid[key].remove(unit)
        if not grid[key]:
            del grid[key]
        order.append(unit)
        x, y = unit.x, unit.y
    return order


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:3]
    folder = sys.argv[3] if len(sys.argv) == 4 else "build/flow/scan"
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tie_master = db.findMaster(TIE_HIGH)
    lockup_master = db.findMaster(LOCKUP)

    # Flops and their domains
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOPS)]
    if not flops:
        fail("no scan flops; run the scan swap first")
    for flop in flops:
        if flop.findITerm("SCD").getNet() is not None:
            fail(f"{flop.getName()} is stitched already")
    domains = {flop.getName(): clock_domain(flop.findITerm("CLK").getNet()) for flop in flops}
    units = build_units(flops, domains)
    by_domain = {}
    for unit in units:
        by_domain.setdefault(unit.domain, []).append(unit)
    unknown = set(by_domain) - set(CLOCK_PORTS)
    if unknown:
        fail(f"flops on clocks {sorted(unknown)}")

    # Core flops shared between the groups so that all chains come out equally long
    total = sum(len(unit.flops) for unit in units)
    side_a = sum(len(unit.flops) for domain in ("rp3_rx_clk", "rp3_tx_clk") for unit in by_domain.get(domain, []))
    core = sorted(by_domain.get("core_clk", []), key=lambda unit: unit.x + unit.y)
    taken = 0
    split = 0
    while split < len(core) and side_a + taken + len(core[split].flops) <= total / 2:
        taken += len(core[split].flops)
        split += 1
    core_share = (core[:split], core[split:])

    chains = {}
    for group, core_units in zip(GROUPS, core_share):
        ins = [port_net(block, f"{group['scan_in']}[{index}]") for index in range(4)]
        segments = {index: [] for index in group["chains"]}
        ends = {index: centre(ins[index - group["chains"][0]][0]) for index in group["chains"]}

        for domain, members in ((group["first"], by_domain.get(group["first"], [])),
                                ("core_clk", core_units),
                                (group["last"], by_domain.get(group["last"], []))):
            # slices go to chains in the order of where each chain ends so far
            parts, axis = slices(members, 4)
            chain_order = sorted(group["chains"], key=lambda index: ends[index][axis])
            for index, part in zip(chain_order, parts):
                ordered = nearest_order(part, ends[index])
                if ordered:
                    segments[index].append((domain, ordered))
                    ends[index] = (ordered[-1].x, ordered[-1].y)

        for index in group["chains"]:
            _, scan_in = ins[index - group["chains"][0]]
            chains[index] = {
                "scan_in": f"{group['scan_in']}[{index - group['chains'][0]}]",
                "scan_in_net": scan_in.getName(),
                "scan_out": f"{group['scan_out']}[{index - group['chains'][0]}]",
                "segments": segments[index],
            }

    # Stitch
    report = []
    lockup_lines = []
    for index in sorted(chains):
        chain = chains[index]
        previous = block.findNet(chain["scan_in_net"])
        previous_flop = None
        flops_out = []
        lockups_out = []
        for domain, ordered in chain["segments"]:
            for unit in ordered:
                for flop in unit.flops:
                    if previous_flop is not None and domains[previous_flop.getName()] != domain:
                        number = len(lockups_out)
                        name = f"scan_lockup_{index}_{number}"
                        latch = odb.dbInst.create(block, lockup_master, name)
                        tie = odb.dbInst.create(block, tie_master, f"{name}_tie")
                        high = odb.dbNet.create(block, f"{name}_reset_b")
                        tie.findITerm("L_HI").connect(high)
                        latch.findITerm("RESET_B").connect(high)
                        latch.findITerm("D").connect(previous)
                        latch.findITerm("GATE_N").connect(previous_flop.findITerm("CLK").getNet())
                        latched = odb.dbNet.create(block, f"{name}_q")
                        latch.findITerm("Q").connect(latched)
                        (ax, ay), (bx, by) = centre(previous_flop), centre(flop)
                        for cell in (latch, tie):
                            cell.setLocation(int((ax + bx) / 2), int((ay + by) / 2))
                            cell.setPlacementStatus("PLACED")
                        lockups_out.append({
                            "name": name,
                            "launch": previous_flop.getName(),
                            "capture": flop.getName(),
                            "from": domains[previous_flop.getName()],
                            "to": domain,
                        })
                        lockup_lines.append(f"{name} chain {index} {domains[previous_flop.getName()]} -> {domain} "
                                            f"{readable(previous_flop)} -> {readable(flop)}")
                        previous = latched
                    flop.findITerm("SCD").connect(previous)
                    previous = output_net(block, flop)
                    previous_flop = flop
                    flops_out.append({"name": flop.getName(), "domain": domain})

        # chain end into its test-mode mux, in place of the placeholder tie
        tie = block.findInst(f"u_scan_out_tie_{index}")
        if tie is None:
            fail(f"no scan-out placeholder u_scan_out_tie_{index}")
        placeholder = tie.findITerm("L_LO").getNet()
        for iterm in list(placeholder.getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(previous)
        odb.dbInst.destroy(tie)
        odb.dbNet.destroy(placeholder)
        if ".stage1_q" in previous_flop.getName():
            fail(f"chain {index} ends on a synchronizer's first stage")

        report.append({
            "chain": index,
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": len(flops_out),
            "flops": flops_out,
            "lockups": lockups_out,
        })

    lengths = [entry["length"] for entry in report]
    if sum(lengths) != len(flops):
        fail(f"{len(flops)} flops but {sum(lengths)} stitched")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "chains.json"), "w") as stream:
        json.dump({"chains": report}, stream, indent=1)
    with open(os.path.join(folder, "lockups.txt"), "w") as stream:
        stream.write("\n".join(lockup_lines) + "\n")
    odb.write_db(db, target)
    print(f"scan_stitch: {len(flops)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(lockup_lines)} lockup latches")


main()
