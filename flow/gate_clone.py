"""Clock gates cloned down to the tree's leaves, and every register put the same number of cells below them.

openroad -python flow/gate_clone.py IN.odb OUT.odb
"""

import math
import os
import sys

import odb

CLOCK_GATE = "sg13g2_slgcp_1"
STAND_IN = os.environ["CTS_STAND_IN"]
LEAF_BUFFER = os.environ["CTS_LEAF_BUFFER"]
LEAF_LOADS = int(os.environ.get("CTS_CLUSTER_SIZE", "8"))
LEAF_SPAN = float(os.environ["CTS_GATE_SPAN"])
ENABLE_BUFFER = os.environ["CTS_ENABLE_BUFFER"]
REGISTER_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = iterm.getInst().getLocation()
    return x, y


def groups(items, span):
    """Location groups of at most LEAF_LOADS and span, by bisection across the longer side."""
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(items) <= LEAF_LOADS and width + height <= span:
        return [items]
    axis = 0 if width >= height else 1
    items = sorted(items, key=lambda item: item[axis])
    count = max(2, math.ceil(len(items) / LEAF_LOADS))
    cut = round(len(items) * (count // 2) / count)
    return groups(items[:cut], span) + groups(items[cut:], span)


def centre(group):
    return (sum(item[0] for item in group) // len(group), sum(item[1] for item in group) // len(group))


def is_gate(inst):
    return inst.getMaster().getName() == CLOCK_GATE


def depth(gate, memo):
    """Gates below this one, counted down to the registers."""
    name = gate.getName()
    if name not in memo:
        below = [iterm.getInst() for iterm in loads(gate.findITerm("GCLK").getNet()) if is_gate(iterm.getInst())]
        memo[name] = 1 + max((depth(inst, memo) for inst in below), default=0)
    return memo[name]


def clone(block, gate, serial, span):
    output = gate.findITerm("GCLK").getNet()
    members = [(*location(iterm), iterm) for iterm in loads(output)]
    parts = groups(members, span)
    x, y = centre(parts[0])
    gate.setLocation(x, y)
    for index, part in enumerate(parts[1:], start=1):
        copy = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_leaf{index}")
        net = odb.dbNet_create(block, f"{output.getName()}_leaf{index}")
        if copy is None or net is None:
            sys.exit(f"gate_clone: cannot copy {gate.getName()}")
        net.setSigType("CLOCK")
        for pin in ("CLK", "GATE", "SCE"):
            copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
        copy.findITerm("GCLK").connect(net)
        for _, _, iterm in part:
            iterm.disconnect()
            iterm.connect(net)
        x, y = centre(part)
        copy.setLocation(x, y)
        copy.setPlacementStatus("PLACED")
        serial.append(copy)
    return len(parts)


def enable_tree(block, master, net, serial, span):
    """A buffer tree on an enable net, one buffer among each cluster of the gates that it enables."""
    pins = [(*location(iterm), iterm) for iterm in loads(net)
            if is_gate(iterm.getInst()) and iterm.getMTerm().getName() == "GATE"]
    if len(pins) <= 1:
        return
    level = 0
    while len(pins) > 1:
        inputs = []
        for part in groups(pins, span * (2 ** level)):
            x, y = centre(part)
            buffer = odb.dbInst_create(block, master, f"enable_buf_{len(serial)}")
            output = odb.dbNet_create(block, f"enable_net_{len(serial)}")
            if buffer is None or output is None:
                sys.exit(f"gate_clone: cannot buffer {net.getName()}")
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(output)
            for _, _, iterm in part:
                iterm.disconnect()
                iterm.connect(output)
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            serial.append(buffer)
            inputs.append((x, y, buffer.findITerm("A")))
        if len(inputs) <= LEAF_LOADS:
            break
        pins = inputs
        level += 1


def is_register_pin(iterm):
    master = iterm.getInst().getMaster()
    name = iterm.getMTerm().getName()
    if master.isBlock():
        return name in ("A_CLK", "B_CLK")
    return name in REGISTER_PINS and not is_gate(iterm.getInst())


def add_buffer(block, master, source, x, y, serial):
    """A clock buffer on source at (x, y), returning its output net."""
    buffer = odb.dbInst_create(block, master, f"clkbuf_level_{len(serial)}")
    output = odb.dbNet_create(block, f"clknet_level_{len(serial)}")
    output.setSigType("CLOCK")
    buffer.findITerm("A").connect(source)
    buffer.findITerm("X").connect(output)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    serial.append(buffer)
    return output


def stand_ins(block, masters, net, part, stages, serial):
    """For each missing gate level, a stand-in and a leaf buffer from net to the loads of part."""
    x, y = centre(part)
    source = net
    for stage in range(stages):
        for master in masters:
            source = add_buffer(block, master, source, x, y, serial)
    for _, _, iterm in part:
        iterm.disconnect()
        iterm.connect(source)


def drive(block, master, gate, serial):
    """A leaf buffer between a gate and its loads, for sharp edges at the registers."""
    output = gate.findITerm("GCLK").getNet()
    members = [(*location(iterm), iterm) for iterm in loads(output)]
    x, y = centre(members)
    inner = odb.dbNet_create(block, f"{output.getName()}_gate")
    inner.setSigType("CLOCK")
    gcl = gate.findITerm("GCLK")
    gcl.disconnect()
    gcl.connect(inner)
    buffer = odb.dbInst_create(block, master, f"clkbuf_gate_{len(serial)}")
    buffer.findITerm("A").connect(inner)
    buffer.findITerm("X").connect(output)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    serial.append(buffer)


def gate_output(gate):
    """The net that a gate's leaf buffer drives."""
    inner = gate.findITerm("GCLK").getNet()
    buffers = loads(inner)
    if len(buffers) != 1:
        sys.exit(f"gate_clone: {gate.getName()} has no single leaf buffer")
    return buffers[0].getInst().findITerm("X").getNet()


def balance(block, masters, net, serial, span):
    """Gate levels between this net and its registers, made equal for every register by stand-ins."""
    needs = []
    for iterm in loads(net):
        inst = iterm.getInst()
        if is_gate(inst) and iterm.getMTerm().getName() == "CLK":
            needs.append((1 + balance(block, masters, gate_output(inst), serial, span), iterm))
        elif is_register_pin(iterm):
            needs.append((0, iterm))
    if not needs:
        return 0
    depth = max(need for need, _ in needs)
    for level in range(depth):
        short = [(*location(iterm), iterm) for need, iterm in needs if need == level]
        if short:
            for part in groups(short, span):
                stand_ins(block, masters, net, part, depth - level, serial)
    return depth


def main():
    source, target = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    gates = [inst for inst in block.getInsts() if is_gate(inst)]
    if not gates:
        sys.exit("gate_clone: no clock gates found")
    for gate in gates:
        for pin in ("CLK", "GATE", "SCE", "GCLK"):
            if gate.findITerm(pin).getNet() is None:
                sys.exit(f"gate_clone: {gate.getName()}/{pin} is unconnected")

    # lowest gates first, so that an upper gate groups the copies below it
    memo = {}
    gates.sort(key=lambda gate: depth(gate, memo))
    copies = []
    dbu = block.getDbUnitsPerMicron()
    for gate in gates:
        clone(block, gate, copies, LEAF_SPAN * dbu)

    # The copies' enables come from one register or gate each and would cross the die unbuffered, while
    # the gate copies see the clock a few cells ahead of their registers. Each cluster of copies gets its
    # own enable buffer beside it, ahead of the tree and the repairs.
    enable_master = db.findMaster(ENABLE_BUFFER)
    if enable_master is None:
        sys.exit(f"gate_clone: no cell {ENABLE_BUFFER}")
    enable_buffers = []
    enable_nets = {}
    for gate in gates:
        net = gate.findITerm("GATE").getNet()
        enable_nets[net.getName()] = net
    for name, net in sorted(enable_nets.items()):
        enable_tree(block, enable_master, net, enable_buffers, 2 * LEAF_SPAN * dbu)
    print(f"gate_clone: {len(enable_buffers)} enable buffers on {len(enable_nets)} enable nets")

    widest = max(len(loads(inst.findITerm("GCLK").getNet())) for inst in gates + copies)
    if widest > LEAF_LOADS:
        sys.exit(f"gate_clone: a gate still drives {widest} loads")
    levels = {}
    for level in memo.values():
        levels[level] = levels.get(level, 0) + 1
    print(f"gate_clone: {len(gates)} gates ({', '.join(f'{n} at level {level}' for level, n in sorted(levels.items()))}) "
          f"became {len(gates) + len(copies)}, at most {widest} loads each")

    # level balance from each tree root, the nets that drive gates and are driven by none
    roots = {}
    for gate in gates + copies:
        net = gate.findITerm("CLK").getNet()
        driver = net.getFirstOutput()
        if driver is None or not is_gate(driver.getInst()):
            roots[net.getName()] = net
    masters = [db.findMaster(name) for name in (STAND_IN, LEAF_BUFFER)]
    if None in masters:
        sys.exit(f"gate_clone: no cell {STAND_IN} or {LEAF_BUFFER}")

    # Each gate drives its loads through a leaf buffer, because the gate's own output edge is slow.
    drivers = []
    for gate in gates + copies:
        drive(block, masters[1], gate, drivers)

    buffers = []
    depths = {name: balance(block, masters, net, buffers, LEAF_SPAN * dbu) for name, net in sorted(roots.items())}
    print(f"gate_clone: {len(drivers)} leaf buffers, {len(buffers)} stand-in cells, depths "
          + ", ".join(f"{name} {depth}" for name, depth in depths.items()))
    odb.write_db(db, target)


main()
