"""Scan chain reorder by clock-tree leaf on the database after the tree.

openroad -python flow/scan_reorder.py IN.odb OUT.odb [SCAN_FOLDER]
"""

import heapq
import json
import os
import sys

import odb

SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")
LOCKUP = "sg13g2_dllrq_1"
BUFFERS = ("sg13g2_buf_",)
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_PORTS = ("core_clk", "rp3_rx_clk", "rp3_tx_clk", "cpri_rx_clk", "cpri_tx_clk")
CHAIN_PORTS = [(f"rp3_rx_data[{index}]", f"rp3_tx_data[{index}]") for index in range(4)] + \
              [(f"cpri_rx_data[{index}]", f"cpri_tx_data[{index}]") for index in range(4)]
# The kit's Liberty fanout limit, which the leaf clusters of the tree already fill up to.
MAX_FANOUT = 8
# A change of leaf between two flops is weighed as this much scan wire (um). Leaves here span about
# 90 um, so a chain that keeps every leaf whole runs about twice as long as one ordered by location alone.
# At 80 um the hold repairs after the tree saved 89% of the cells that whole leaves saved, for 59% more
# scan wire.
LEAF_CHANGE = 80
NEIGHBOURS = 8
PASSES = 8


def fail(message):
    sys.exit(f"scan_reorder: {message}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(net, seen=0):
    """Trace a clock net back through the tree, gates and pads to its clock port."""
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


def port_pad(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPadIn") and iterm.getMTerm().getName() == "pad":
            return iterm.getInst()
    fail(f"port {port} has no input pad")


def centre(inst):
    """Centre of a cell in um."""
    box = inst.getBBox()
    dbu = inst.getBlock().getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def readable(inst):
    return inst.getName().replace("\\", "")


def input_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.getIoType() == "INPUT") + \
        sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def scan_input(inst):
    return inst.findITerm("D" if inst.getMaster().getName() == LOCKUP else "SCD")


def scan_sinks(net):
    """Scan inputs that a net reaches, directly or through buffers, each with the net it sits on."""
    found = []
    stack = [net]
    while stack:
        net = stack.pop()
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith(SCAN_FLOPS) and pin == "SCD") or (master == LOCKUP and pin == "D"):
                found.append((inst, net))
            elif master.startswith(BUFFERS) and iterm.getInst().findITerm("X").getNet() is not None:
                stack.append(inst.findITerm("X").getNet())
    return found


class Unit:
    """One flop, or a synchronizer's first stage with its second, which must stay together."""

    def __init__(self, flops, point=None):
        self.flops = flops or []
        if flops:
            self.entry = centre(flops[0])
            self.exit = centre(flops[-1])
            self.entry_leaf = flops[0].findITerm("CLK").getNet().getName()
            self.exit_leaf = flops[-1].findITerm("CLK").getNet().getName()
        else:
            self.entry = self.exit = point
            self.entry_leaf = self.exit_leaf = None


def trace(block, index, domains):
    """Elements of one chain in shift order, and the net on which each hands on its bit."""
    pad = port_pad(block, CHAIN_PORTS[index][0])
    elements = [pad]
    slots = {}
    net = pad.findITerm("p2c").getNet()
    seen = set()
    while True:
        sinks = scan_sinks(net)
        if not sinks:
            break
        if len(sinks) > 1:
            fail(f"chain {index}: {net.getName()} reaches {len(sinks)} scan inputs")
        inst, slot = sinks[0]
        if inst.getName() in seen:
            fail(f"chain {index} loops at {inst.getName()}")
        seen.add(inst.getName())
        slots[elements[-1].getName()] = slot
        elements.append(inst)
        net = inst.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {index}: {inst.getName()} has no output net")
    if len(elements) < 2 or elements[-1].getMaster().getName() == LOCKUP:
        fail(f"chain {index} does not end on a scan flop")

    # segments between the lockups
    segments = [[]]
    lockups = []
    for position, inst in enumerate(elements[1:], 1):
        if inst.getMaster().getName() == LOCKUP:
            if position == 1 or elements[position - 1].getMaster().getName() == LOCKUP:
                fail(f"chain {index}: {inst.getName()} is not between two flops")
            lockups.append(inst)
            segments.append([])
        else:
            segments[-1].append(inst)
    for segment in segments:
        if not segment:
            fail(f"chain {index} has an empty domain segment")
        if len({domains[flop.getName()] for flop in segment}) != 1:
            fail(f"chain {index} changes domain without a lockup at {segment[0].getName()}")
    for before, after in zip(segments, segments[1:]):
        if domains[before[0].getName()] == domains[after[0].getName()]:
            fail(f"chain {index} has a lockup inside {domains[before[0].getName()]}")
    return elements, slots, segments, lockups


def build_units(segment, chain):
    names = {flop.getName() for flop in segment}
    units = []
    position = 0
    while position < len(segment):
        flop = segment[position]
        if ".stage1_q" not in flop.getName():
            units.append(Unit([flop]))
            position += 1
            continue
        seconds = [iterm.getInst() for iterm in flop.findITerm("Q").getNet().getITerms()
                   if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in names]
        if len(seconds) != 1 or position + 1 == len(segment) or segment[position + 1] != seconds[0]:
            fail(f"chain {chain}: synchronizer first stage {flop.getName()} is not followed by its second stage")
        units.append(Unit([flop, seconds[0]]))
        position += 2
    return units


def can_launch(unit, slots, gate, joined):
    """Whether the unit's last flop can drive a lockup latch: Q carries its scan bit itself, and its leaf
    has room for the latch's enable."""
    flop = unit.flops[-1]
    leaf = flop.findITerm("CLK").getNet()
    extra = joined.get(leaf.getName(), 0) + (leaf.getName() != gate.getName())
    return slots[flop.getName()].getName() == flop.findITerm("Q").getNet().getName() and \
        input_count(leaf) + extra <= MAX_FANOUT


def cost(a, b):
    """Wire from one unit to the next, with a leaf change counted as LEAF_CHANGE of wire."""
    step = distance(a.exit, b.entry)
    if a.exit_leaf is not None and a.exit_leaf != b.entry_leaf:
        step += LEAF_CHANGE
    return step


def neighbours(units, count):
    """The nearest units to each unit, and the units of its own leaves."""
    by_leaf = {}
    for unit in units:
        by_leaf.setdefault(unit.entry_leaf, []).append(unit)
    found = {}
    for unit in units:
        near = heapq.nsmallest(count + 1, units, key=lambda other: distance(unit.exit, other.entry))
        same = by_leaf.get(unit.exit_leaf, [])
        found[unit] = [other for other in dict.fromkeys(near + same) if other is not unit]
    return found


def order_segment(units, start, last):
    """A short path from start through the units of one domain segment that ends on last."""
    entry = Unit(None, start)
    left = [unit for unit in units if unit is not last]

    # nearest neighbour with the leaf change counted
    order = [entry]
    while left:
        best = min(range(len(left)), key=lambda item: cost(order[-1], left[item]))
        order.append(left[best])
        left[best] = left[-1]
        left.pop()
    order.append(last)

    # 2-opt and or-opt
    # A run that holds a synchronizer pair is never reversed, since the pair must keep its direction.
    near = neighbours(order[1:], NEIGHBOURS)
    for _ in range(PASSES):
        improved = False
        position = {unit: index for index, unit in enumerate(order)}
        for i in range(len(order) - 2):
            a, b = order[i], order[i + 1]
            for c in near.get(a, ()):
                j = position[c]
                if j <= i + 1 or j >= len(order) - 1:
                    continue
                d = order[j + 1]
                gain = cost(a, b) + cost(c, d) - cost(a, c) - cost(b, d)
                if gain > 1e-6 and all(len(unit.flops) == 1 for unit in order[i + 1:j + 1]):
                    order[i + 1:j + 1] = reversed(order[i + 1:j + 1])
                    for k in range(i + 1, j + 1):
                        position[order[k]] = k
                    improved = True
                    break
        for size in (1, 2, 3):
            i = 1
            while i + size < len(order):
                run = order[i:i + size]
                p, q = order[i - 1], order[i + size]
                removed = cost(p, run[0]) + cost(run[-1], q) - cost(p, q)
                best = None
                for c in near.get(run[0], ()) + near.get(run[-1], ()):
                    j = position[c]
                    if i - 1 <= j < i + size or j >= len(order) - 1:
                        continue
                    d = order[j + 1]
                    gain = removed - (cost(c, run[0]) + cost(run[-1], d) - cost(c, d))
                    if gain > 1e-6 and (best is None or gain > best[0]):
                        best = (gain, j)
                if best is not None:
                    j = best[1]
                    rest = order[:i] + order[i + size:]
                    at = j + 1 if j < i else j + 1 - size
                    order = rest[:at] + run + rest[at:]
                    position = {unit: index for index, unit in enumerate(order)}
                    improved = True
                else:
                    i += 1
        if not improved:
            break
    return order[1:]


def flops_of(units):
    return [flop for unit in units for flop in unit.flops]


def measure(chain_elements):
    """Scan wire length (um) between consecutive scan inputs, and flop-to-flop hops across leaves."""
    length = 0
    pins = [scan_input(inst).getAvgXY()[1:] for inst in chain_elements]
    for a, b in zip(pins, pins[1:]):
        length += distance(a, b)
    flops = [inst for inst in chain_elements if inst.getMaster().getName() != LOCKUP]
    hops = sum(1 for a, b in zip(flops, flops[1:])
               if a.findITerm("CLK").getNet().getName() != b.findITerm("CLK").getNet().getName())
    return length, hops, len(flops) - 1


def drop_empty_leaf(block, net):
    """Remove a clock buffer or gate copy, and the tree above it, that drives nothing any more."""
    while net is not None and input_count(net) == 0:
        source = driver(net)
        if source is None:
            fail(f"{net.getName()} is left without loads")
        master = source.getInst().getMaster().getName()
        if master.startswith(BUFFERS):
            above = source.getInst().findITerm("A").getNet()
        elif master == CLOCK_GATE:
            above = source.getInst().findITerm("CLK").getNet()
        else:
            fail(f"{net.getName()} is left without loads")
        print(f"scan_reorder: {source.getInst().getName()} drives nothing now and is removed")
        odb.dbInst.destroy(source.getInst())
        odb.dbNet.destroy(net)
        net = above


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:3]
    folder = sys.argv[3] if len(sys.argv) == 4 else "build/flow/scan_cts"
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Chains as stitched
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOPS)]
    if not flops:
        fail("no scan flops")
    domains = {flop.getName(): clock_domain(flop.findITerm("CLK").getNet()) for flop in flops}
    chains = [trace(block, index, domains) for index in range(len(CHAIN_PORTS))]
    traced = sum(len(segment) for _, _, segments, _ in chains for segment in segments)
    if traced != len(flops):
        fail(f"{len(flops)} scan flops but {traced} in the chains")
    before = [measure(elements[1:]) for elements, _, _, _ in chains]

    # New order
    # Each segment ends on the flop nearest its lockup latch that can launch it, and the latch's enable
    # moves to that flop's leaf. The latch then moves beside that flop. The last flop of a chain stays,
    # so that its test-mode mux keeps its net.
    orders = []
    joined = {}
    for index, (elements, slots, segments, lockups) in enumerate(chains):
        start = centre(elements[0])
        order = []
        for position, segment in enumerate(segments):
            units = build_units(segment, index)
            if position == len(segments) - 1:
                last = units[-1]
            else:
                lockup = lockups[position]
                end = centre(lockup)
                gate = lockup.findITerm("GATE_N").getNet()
                candidates = [unit for unit in units if can_launch(unit, slots, gate, joined)]
                if not candidates:
                    fail(f"chain {index}: no flop in its {domains[segment[0].getName()]} segment can launch "
                         f"{lockup.getName()}")
                stitched = [unit for unit in candidates if unit.flops[-1] == segment[-1]]
                last = stitched[0] if stitched else min(candidates, key=lambda unit: distance(unit.exit, end))
                leaf = last.flops[-1].findITerm("CLK").getNet().getName()
                if leaf != gate.getName():
                    joined[leaf] = joined.get(leaf, 0) + 1
            order.append(flops_of(order_segment(units, start, last)))
            if position < len(lockups):
                start = centre(lockups[position])
        orders.append(order)

    # Checks of the new order
    for index, ((elements, slots, segments, lockups), order) in enumerate(zip(chains, orders)):
        for old, new in zip(segments, order):
            if sorted(flop.getName() for flop in old) != sorted(flop.getName() for flop in new):
                fail(f"chain {index}: a segment lost or gained flops")
        if ".stage1_q" in order[-1][-1].getName():
            fail(f"chain {index} ends on a synchronizer's first stage")
        if order[-1][-1] != segments[-1][-1]:
            fail(f"chain {index} changed its last flop")

    # Reconnect
    # Every flop and lockup hands on its bit on the net where it handed it on before, so each scan net keeps
    # one scan load, and no net is left without loads.
    for index, ((elements, slots, segments, lockups), order) in enumerate(zip(chains, orders)):
        for inst in elements[1:]:
            scan_input(inst).disconnect()
        previous = elements[0]
        for position, segment in enumerate(order):
            for flop in segment:
                flop.findITerm("SCD").connect(slots[previous.getName()])
                previous = flop
            if position < len(lockups):
                lockup = lockups[position]
                launch = segment[-1]
                lockup.findITerm("D").connect(launch.findITerm("Q").getNet())
                gate = lockup.findITerm("GATE_N")
                old = gate.getNet()
                gate.disconnect()
                gate.connect(launch.findITerm("CLK").getNet())
                drop_empty_leaf(block, old)
                # Beside its launch flop, the latch shares that flop's leaf and the hop to it needs no hold buffer.
                x, y = launch.getLocation()
                lockup.setLocation(x, y)
                lockup.setPlacementStatus("PLACED")
                previous = lockup

    # Checks of the database
    for index, (elements, slots, segments, lockups) in enumerate(chains):
        for net in slots.values():
            if driver(net) is None or input_count(net) == 0:
                fail(f"chain {index}: scan net {net.getName()} is left floating or dangling")
        for lockup in lockups:
            leaf = lockup.findITerm("GATE_N").getNet()
            if input_count(leaf) > MAX_FANOUT:
                fail(f"{leaf.getName()} drives {input_count(leaf)} clock pins after {lockup.getName()} joined it")
    for flop in flops:
        if flop.findITerm("SCD").getNet() is None:
            fail(f"{flop.getName()} has no scan input")
    retraced = [trace(block, index, domains) for index in range(len(CHAIN_PORTS))]
    for index, ((elements, _, segments, lockups), order) in enumerate(zip(retraced, orders)):
        if [[flop.getName() for flop in segment] for segment in segments] != \
           [[flop.getName() for flop in segment] for segment in order]:
            fail(f"chain {index} does not trace in its new order")

    # Chains and lockups
    report = []
    lockup_lines = []
    after = []
    for index, ((elements, _, segments, lockups), (scan_in, scan_out)) in enumerate(zip(retraced, CHAIN_PORTS)):
        flops_out = [{"name": flop.getName(), "domain": domains[flop.getName()]} for segment in segments for flop in segment]
        lockups_out = []
        for number, (lockup, launch, capture) in enumerate(zip(lockups, segments, segments[1:])):
            launch, capture = launch[-1], capture[0]
            lockups_out.append({
                "name": lockup.getName(),
                "launch": launch.getName(),
                "capture": capture.getName(),
                "from": domains[launch.getName()],
                "to": domains[capture.getName()],
            })
            lockup_lines.append(f"{lockup.getName()} chain {index} {domains[launch.getName()]} -> "
                                f"{domains[capture.getName()]} {readable(launch)} -> {readable(capture)}")
        report.append({
            "chain": index,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "length": len(flops_out),
            "flops": flops_out,
            "lockups": lockups_out,
        })
        after.append(measure(elements[1:]))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "chains.json"), "w") as stream:
        json.dump({"chains": report}, stream, indent=1)
    with open(os.path.join(folder, "lockups.txt"), "w") as stream:
        stream.write("\n".join(lockup_lines) + "\n")
    odb.write_db(db, target)

    # Figures
    print(f"scan_reorder: {'chain':>5} {'flops':>6} {'wire before':>12} {'wire after':>11} "
          f"{'leaf changes before':>20} {'after':>6}")
    for index, (old, new) in enumerate(zip(before, after)):
        print(f"scan_reorder: {index:>5} {new[2] + 1:>6} {old[0] / dbu:>9.0f} um {new[0] / dbu:>8.0f} um "
              f"{old[1]:>20} {new[1]:>6}")
    print(f"scan_reorder: {len(flops)} flops, {sum(len(chain[3]) for chain in retraced)} lockup latches, "
          f"scan wire {sum(item[0] for item in before) / dbu:.0f} um before and {sum(item[0] for item in after) / dbu:.0f} um after, "
          f"{sum(item[1] for item in before)} and {sum(item[1] for item in after)} of "
          f"{sum(item[2] for item in after)} hops between different leaves")


main()
