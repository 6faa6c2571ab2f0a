# Release 1.3 on the release 1.2 database: the downlink entry sweep of eco/v4_rtl.patch, made in
# the metal layers alone from the spare groups. Run by openroad -python with INPUT, OUTPUT, REPORT
# and NETS (the nets whose wires must be routed again).
#
# Synthesis folded the sample FIFOs' read enable and address into their own logic, so the patch
# cannot sit on one enable net. We find every net that depends only on the frame builder's request
# inputs (the request tag, expected_pos, the strobe, the lock and DL_ENABLE) and feeds the
# FIFOs, and give the FIFO side of each what it carries when the sweep forces a served request at
# expected_pos: an address net takes expected_pos itself, an enable net its forced value while the
# sweep is high. The sweep itself is a spare flop, set from the scheduler's cycle 35 and lock, on a
# leaf of the free core clock. The equivalence check against the patched RTL proves the result.
import collections
import itertools
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []


def note(text):
    print("eco: " + text)
    lines.append(text)


def fail(text):
    print("eco: " + text)
    sys.exit(1)


def bare(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def output_net(inst):
    nets = [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet()]
    return nets[0] if nets else None


def is_sequential(master):
    name = master.getName()
    return master.isBlock() or any(key in name for key in ("dfrbp", "dllrq", "dlhq", "lgcp"))


def is_repeater(name):
    return any(name.startswith("sg13g2_" + key) for key in ("buf_", "inv_", "dlygate"))


# cell functions
# Only the cells that synthesis and repair put into this logic are needed; an unknown one stops the script.
def evaluate_cell(master, pins):
    kind = master.replace("sg13g2_", "").rsplit("_", 1)[0]
    a = pins.get
    if kind in ("buf", "dlygate4sd3"):
        return a("A")
    if kind == "inv":
        return 1 - a("A")
    if kind == "and2":
        return a("A") & a("B")
    if kind == "nand2":
        return 1 - (a("A") & a("B"))
    if kind == "nand2b":
        return 1 - ((1 - a("A_N")) & a("B"))
    if kind == "nand3":
        return 1 - (a("A") & a("B") & a("C"))
    if kind == "nand3b":
        return 1 - ((1 - a("A_N")) & a("B") & a("C"))
    if kind == "nand4":
        return 1 - (a("A") & a("B") & a("C") & a("D"))
    if kind == "nor2":
        return 1 - (a("A") | a("B"))
    if kind == "nor3":
        return 1 - (a("A") | a("B") | a("C"))
    if kind == "nor4":
        return 1 - (a("A") | a("B") | a("C") | a("D"))
    if kind == "xor2":
        return a("A") ^ a("B")
    if kind == "xnor2":
        return 1 - (a("A") ^ a("B"))
    if kind == "a21oi":
        return 1 - ((a("A1") & a("A2")) | a("B1"))
    if kind == "o21ai":
        return 1 - ((a("A1") | a("A2")) & a("B1"))
    fail(f"no function for {master}")


# request inputs of the frame builder
flop_q = {}
for inst in block.getInsts():
    if is_sequential(inst.getMaster()):
        net = output_net(inst)
        if net:
            flop_q[bare(inst.getName()).split("$")[0]] = net

variables = {}
for name, net in flop_q.items():
    match = re.fullmatch(r"u_core\.u_cpri_tx_framer\.req_pos\[(\d+)\]", name)
    if match:
        variables[net.getName()] = "req%s" % match.group(1)
    match = re.fullmatch(r"u_core\.u_dl_frame_builder\.expected_pos\[(\d+)\]", name)
    if match:
        variables[net.getName()] = "exp%s" % match.group(1)
    if name == "u_core.u_dl_frame_builder.locked":
        variables[net.getName()] = "locked"
if sorted(variables.values()) != sorted([f"req{k}" for k in range(16)] + [f"exp{k}" for k in range(16)] + ["locked"]):
    fail("the builder's request inputs are not all found: " + " ".join(sorted(variables.values())))
expected_net = {label: block.findNet(net) for net, label in variables.items() if label.startswith("exp")}

# combinational cells
cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if is_sequential(master) or not master.isCore() or master.isFiller():
        continue
    if any(key in master.getName() for key in ("antenna", "tie", "decap", "fill")):
        continue
    inputs = {it.getMTerm().getName(): it.getNet().getName() for it in inst.getITerms()
              if it.isInputSignal() and it.getNet()}
    output = output_net(inst)
    if inputs and output:
        cells[inst.getName()] = (inputs, output.getName(), master.getName())
driver = {out: name for name, (inputs, out, master) in cells.items()}
loads = collections.defaultdict(list)
for name, (inputs, out, master) in cells.items():
    for pin, net in inputs.items():
        loads[net].append((name, pin))

# The strobe and DL_ENABLE enter as the registers behind them, because synthesis also
# rebuilt them from those registers elsewhere. A sweep forces each to 1.
def registers_behind(net, found):
    if net in driver:
        for source in cells[driver[net]][0].values():
            registers_behind(source, found)
    else:
        found.add(net)
    return found


def net_value(net, assignment):
    if net in assignment:
        return assignment[net]
    inputs, out, master = cells[driver[net]]
    return evaluate_cell(master, {pin: net_value(source, assignment) for pin, source in inputs.items()})


forcing = {}
for name, label in (("u_core.u_dl_frame_builder.strobe", "strobe"), ("u_core.cfg_dl_enable", "enable")):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    behind = sorted(registers_behind(net.getName(), set()))
    for index, source in enumerate(behind):
        variables[source] = f"{label}{index}"
    choice = next((levels for levels in itertools.product((0, 1), repeat=len(behind))
                   if net_value(net.getName(), dict(zip(behind, levels))) == 1), None)
    if choice is None:
        fail(f"{name} cannot be set")
    forcing.update({f"{label}{index}": level for index, level in enumerate(choice)})
    note(f"{name} is set by " + ", ".join(f"{bare(source)}={level}" for source, level in zip(behind, choice)))

# the request cone: nets that depend on the request inputs alone
request_nets = set(variables)
grown = True
while grown:
    grown = False
    for name, (inputs, out, master) in cells.items():
        if out not in request_nets and all(net in request_nets for net in inputs.values()):
            request_nets.add(out)
            grown = True

# state that the frontier may reach: the downlink FIFOs and the clock gates of their flops
sequential_pins = collections.defaultdict(list)
for inst in block.getInsts():
    if is_sequential(inst.getMaster()):
        for it in inst.getITerms():
            if it.isInputSignal() and it.getNet():
                sequential_pins[it.getNet().getName()].append((inst, it.getMTerm().getName()))


def gated_sinks(gate):
    sinks = []
    pending = [output_net(gate)]
    while pending:
        net = pending.pop()
        for it in net.getITerms():
            if it.isOutputSignal():
                continue
            inst = it.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf") or "lgcp" in inst.getMaster().getName():
                pending.append(output_net(inst))
            else:
                sinks.append(bare(inst.getName()))
    return sinks


fifo_pattern = re.compile(r"u_core\.g_dl_fifo\[\d\]\.u_dl_fifo\.")
tag_pattern = re.compile(r"u_core\.u_dl_frame_builder\.word_pos\[[0-7]\]")
gate_sinks = {}


# What a sequential pin is to the patch: the FIFOs' state, the W part of the builder's tag register
# (which takes expected_pos as well), scan only (either), or anything else.
def state_kind(inst, pin):
    name = bare(inst.getName()).split("$")[0]
    if pin in ("SCD", "SCE"):
        return None
    if "lgcp" in inst.getMaster().getName():
        if name not in gate_sinks:
            gate_sinks[name] = gated_sinks(inst)
        # a lockup latch on a gated leaf only passes the scan chain on
        if all(fifo_pattern.match(sink) or sink.startswith("scan_lockup_") for sink in gate_sinks[name]):
            return "fifo"
        return "other"
    if fifo_pattern.match(name):
        return "fifo"
    if tag_pattern.fullmatch(name) and pin == "D":
        return "tag"
    return "other"


def cone_kinds(cell):
    reached = set()
    seen = {cell}
    pending = [cell]
    while pending:
        out = cells[pending.pop()][1]
        for inst, pin in sequential_pins[out]:
            reached.add(state_kind(inst, pin))
        for load, pin in loads[out]:
            if load not in seen:
                seen.add(load)
                pending.append(load)
    return reached - {None}


# DL_ENABLE also gates the FIFO writes, which the sweep leaves alone, so a net that carries nothing
# but DL_ENABLE is kept out. The read enable meets it in nets that carry the request as well.
def depends_on_request(net, memo={}):
    if net not in memo:
        if net in variables:
            memo[net] = not variables[net].startswith("enable")
        else:
            memo[net] = any(depends_on_request(source) for source in cells[driver[net]][0].values())
    return memo[net]


def support(net, found):
    if net in variables:
        found.add(variables[net])
    else:
        for source in cells[driver[net]][0].values():
            support(source, found)
    return found


def address_bit(net):
    names = support(net, set())
    return int(names.pop()[3:]) if len(names) == 1 and next(iter(names)).startswith("req") else None


frontier = [name for name, (inputs, out, master) in cells.items()
            if out not in request_nets and any(net in request_nets and depends_on_request(net) for net in inputs.values())]
side = {}
for name in frontier:
    kinds = cone_kinds(name)
    if kinds in ({"fifo"}, {"tag"}):
        side[name] = kinds.pop()
    elif kinds & {"fifo", "tag"}:
        fail(f"{name} feeds {sorted(kinds)} alike")
note(f"{len(request_nets)} nets depend on the request inputs alone; {sum(1 for k in side.values() if k == 'fifo')} cells "
     f"take them into the FIFOs and {sum(1 for k in side.values() if k == 'tag')} into the tag")


# patch points
# An address net feeds the FIFOs and the tag alike, a read enable net only the FIFOs. A repeater whose
# loads all lie on that side moves as a whole; elsewhere each such pin moves.
# The tag takes a W bit only as data, through its register, so any cell whose cone ends in the tag
# alone may take expected_pos in place of the request.
tag_only = {}


def on_side(cell, address):
    if side.get(cell) == "fifo":
        return True
    if not address or is_repeater(cells[cell][2]):
        return False
    if cell not in tag_only:
        tag_only[cell] = cone_kinds(cell) == {"tag"}
    return tag_only[cell]


side_only = {}


def feeds_side_only(net, address):
    key = (net, address)
    if key not in side_only:
        side_only[key] = False
        result = bool(loads[net])
        for load, pin in loads[net]:
            if on_side(load, address):
                continue
            if load in cells and is_repeater(cells[load][2]) and cells[load][1] in request_nets \
                    and feeds_side_only(cells[load][1], address):
                continue
            result = False
        side_only[key] = result
    return side_only[key]


patch_pins = collections.defaultdict(list)
for net in request_nets:
    if not depends_on_request(net):
        continue
    address = address_bit(net) is not None
    if net in variables or not is_repeater(cells[driver[net]][2]) or not feeds_side_only(net, address):
        for load, pin in loads[net]:
            if on_side(load, address) or (is_repeater(cells[load][2]) and cells[load][1] in request_nets
                                          and feeds_side_only(cells[load][1], address)):
                patch_pins[net].append((load, pin))

# Where an address net's side pins lie far from its buffer and its other loads lie beside it, those
# loads move to the buffer's input, which carries the same bit, and the buffer takes expected_pos:
# the long wire then stays as the release routed it.
HOIST_UM = 100
hoisted = []
hoist_touched = set()
for net in sorted(patch_pins):
    if address_bit(net) is None or net in variables:
        continue
    buffer = block.findInst(driver[net])
    if not any(buffer.getMaster().getName().startswith("sg13g2_" + kind) for kind in ("buf_", "dlygate")):
        continue
    here = center(buffer)
    pins = patch_pins[net]
    if max(distance(center(block.findInst(load)), here) for load, pin in pins) <= HOIST_UM * dbu:
        continue
    others = [(load, pin) for load, pin in loads[net] if (load, pin) not in pins]
    if any(distance(center(block.findInst(load)), here) > HOIST_UM * dbu for load, pin in others):
        continue
    hoisted.append((net, others))
for net, others in hoisted:
    upstream = cells[driver[net]][0]["A"]
    for load, pin in others:
        it = block.findInst(load).findITerm(pin)
        it.disconnect()
        it.connect(block.findNet(upstream))
        loads[upstream].append((load, pin))
        loads[net].remove((load, pin))
    del patch_pins[net]
    patch_pins[upstream].append((driver[net], "A"))
    hoist_touched.update((net, upstream))
    note(f"{len(others)} loads of {bare(net)} moved to {bare(upstream)} ahead of its buffer {bare(driver[net])}")


# functions of the patched nets
def value(net, assignment, memo):
    if net in variables:
        return assignment[variables[net]]
    if net not in memo:
        inputs, out, master = cells[driver[net]]
        memo[net] = evaluate_cell(master, {pin: value(source, assignment, memo) for pin, source in inputs.items()})
    return memo[net]


def forced(assignment):
    # the sweep as a served request: strobe, lock and enable high, tag equal to expected_pos
    result = dict(assignment)
    result.update(forcing, locked=1)
    for bit in range(16):
        result[f"req{bit}"] = assignment[f"exp{bit}"]
    return result


plan = {}
for net in sorted(patch_pins):
    names = sorted(support(net, set()))
    if len(names) == 1 and names[0].startswith("req"):
        bit = names[0][3:]
        polarity = [value(net, {names[0]: level}, {}) for level in (0, 1)]
        if polarity == [0, 1]:
            plan[net] = ("address", int(bit), 0)
        elif polarity == [1, 0]:
            plan[net] = ("address", int(bit), 1)
        else:
            fail(f"{net} is constant")
        continue
    # The forced value depends on expected_pos alone: every one of its bits in the support is tried.
    free = sorted({name for name in names if name.startswith("exp")} | {"exp" + name[3:] for name in names if name.startswith("req")})
    if len(free) > 16:
        fail(f"{net} depends on too many bits")
    seen = set()
    for levels in itertools.product((0, 1), repeat=len(free)):
        assignment = {name: 0 for name in variables.values()}
        assignment.update(zip(free, levels))
        seen.add(value(net, forced(assignment), {}))
    if len(seen) != 1:
        fail(f"{net} takes both values under a forced request")
    plan[net] = ("enable", seen.pop(), None)

addresses = sum(1 for kind in plan.values() if kind[0] == "address")
enables = sum(1 for kind in plan.values() if kind[0] == "enable")
note(f"{len(plan)} nets to patch: {addresses} address nets, {enables} enable nets, {sum(len(p) for p in patch_pins.values())} pins")


# spares
# A spare is free while every input sits on its group's tie nets and its output is open. Its output
# pin had no route to keep room for, so a Metal2 wire of another net may run along it; a spare whose
# output pin is covered so for more than half of its Metal1 area is left out, since the router would
# have to move that net to reach the pin. In a trial it moved a release net that then broke the
# antenna rule, and once that net was held in place, it shorted the new net to it at the pin (87% of
# that pin was covered; 29 of 588 free outputs are over 80%, and 235 are not covered at all).
COVERED_SHARE = 0.5
BIN = 20 * dbu


def covered_outputs(candidates):
    metal2 = db.getTech().findLayer("Metal2")
    pins = {}
    for inst in candidates:
        term = [it for it in inst.getITerms() if it.isOutputSignal()][0]
        transform = inst.getTransform()
        rects = []
        for mpin in term.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "Metal1":
                    continue
                low = odb.Point(geometry.xMin(), geometry.yMin())
                high = odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(low)
                transform.apply(high)
                rects.append((min(low.getX(), high.getX()), min(low.getY(), high.getY()),
                              max(low.getX(), high.getX()), max(low.getY(), high.getY())))
        if not rects:
            fail(f"no Metal1 shape on the output pin of {inst.getName()}")
        pins[inst.getName()] = rects
    keys = {(r[0] // BIN, r[1] // BIN) for rects in pins.values() for r in rects}
    metal2_rects = collections.defaultdict(list)
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia()
                    if via is None:
                        continue
                    x, y = shape.point.getX(), shape.point.getY()
                    rects = [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                             for box in via.getBoxes() if box.getTechLayer() == metal2]
                elif item.getTechLayer() == metal2:
                    rects = [(item.xMin(), item.yMin(), item.xMax(), item.yMax())]
                else:
                    continue
                for rect in rects:
                    for bx in range(rect[0] // BIN - 1, rect[2] // BIN + 1):
                        for by in range(rect[1] // BIN - 1, rect[3] // BIN + 1):
                            if (bx, by) in keys:
                                metal2_rects[(bx, by)].append(rect)
    covered = set()
    for name, rects in pins.items():
        total = 0
        under = 0
        for x1, y1, x2, y2 in rects:
            area = (x2 - x1) * (y2 - y1)
            overlap = 0
            for a, b, c, d in metal2_rects[(x1 // BIN, y1 // BIN)]:
                width = min(x2, c) - max(x1, a)
                height = min(y2, d) - max(y1, b)
                if width > 0 and height > 0:
                    overlap += width * height
            total += area
            under += min(overlap, area)
        if under > COVERED_SHARE * total:
            covered.add(name)
    return covered


class Spares:
    def __init__(self):
        self.free = collections.defaultdict(list)
        self.high = {}
        self.low = {}
        self.used = []
        for inst in block.getInsts():
            match = re.fullmatch(r"(spare_\d+_\d+)_(\d+|tielo\d+|tiehi\d+)", inst.getName())
            if not match:
                continue
            group = match.group(1)
            if match.group(2).startswith("tiehi"):
                self.high[group] = output_net(inst)
                continue
            if match.group(2) == "tielo0":
                self.low[group] = output_net(inst)
                continue
            if match.group(2).startswith("tie"):
                continue
            if output_net(inst) is None and all(it.getNet() is None or it.getNet().getName().startswith(group)
                                                for it in inst.getITerms() if it.isInputSignal()):
                self.free[inst.getMaster().getName()].append(inst)
        covered = covered_outputs([inst for insts in self.free.values() for inst in insts])
        for master in self.free:
            self.free[master] = [inst for inst in self.free[master] if inst.getName() not in covered]
        note(f"{len(covered)} free spare cells left out, their output pin under another net's Metal2: "
             + " ".join(sorted(covered)))

    def take(self, master, point):
        if not self.free[master]:
            fail(f"no free {master} left")
        inst = min(self.free[master], key=lambda candidate: (distance(center(candidate), point), candidate.getName()))
        self.free[master].remove(inst)
        inst.setDoNotTouch(False)
        for it in inst.getITerms():
            if it.isInputSignal() and it.getNet():
                it.getNet().setDoNotTouch(False)
        self.used.append(inst)
        return inst

    def high_net(self, point):
        group = min(self.high, key=lambda name: distance(center(block.findInst(name + "_tiehi0")), point))
        net = self.high[group]
        net.setDoNotTouch(False)
        return net


spares = Spares()
touched = set(hoist_touched)
new_count = collections.Counter()


def drive(inst, inputs, name):
    for pin, net in inputs.items():
        it = inst.findITerm(pin)
        if it.getNet():
            touched.add(it.getNet().getName())
            it.disconnect()
        it.connect(net)
        touched.add(net.getName())
    out = odb.dbNet_create(block, name)
    [it for it in inst.getITerms() if it.isOutputSignal()][0].connect(out)
    touched.add(out.getName())
    new_count[inst.getMaster().getName()] += 1
    return out


# An inverter from the nearest spare that can be one: an INV, a NAND2 or NOR2 with both inputs on
# the signal, which also doubles the gate area on a long wire, or an AOI21 with B1 left tied low.
def invert(source, point, name, end_of_wire=False):
    masters = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1")
    free = [inst for master in masters for inst in spares.free[master]]
    if not free:
        fail("no free spare can invert")
    # An INV, unless only a gate lies within 150 um more. An inverted address bit at the end of a new
    # wire of over RECEIVER_UM takes a gate with both inputs joined, unless only an INV lies within
    # 150 um more: an INV there broke the antenna ratio of 200 in a trial route (204 on Metal3).
    source_point = center([it.getInst() for it in source.getITerms() if it.isOutputSignal()][0])
    far = end_of_wire and distance(source_point, point) > RECEIVER_UM * dbu
    nearest = min(free, key=lambda inst: (distance(center(inst), point)
                                          + (0 if (inst.getMaster().getName() == "sg13g2_inv_1") != far else 150 * dbu),
                                          inst.getName()))
    inst = spares.take(nearest.getMaster().getName(), center(nearest))
    master = nearest.getMaster().getName()
    if master == "sg13g2_inv_1":
        pins = {"A": source}
    elif master == "sg13g2_a21oi_1":
        # B1 stays on its tie low
        pins = {"A1": source, "A2": source}
    else:
        pins = {"A": source, "B": source}
    return drive(inst, pins, name)


def group_of(inst):
    return re.match(r"(spare_\d+_\d+)_", inst.getName()).group(1)


# The two cells of a receiver or an enable patch come from one group, the nearest that holds both:
# the gate, and anything that can invert.
def pair_point(gates, point):
    inverters = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1")
    best = None
    for first in [inst for gate in gates for inst in spares.free[gate]]:
        group = group_of(first)
        rest = [inst for master in inverters for inst in spares.free[master] if group_of(inst) == group and inst != first]
        if rest:
            key = (distance(center(first), point), first.getName())
            if best is None or key < best[0]:
                best = (key, first)
    if best is None:
        fail(f"no group holds a {' or '.join(gates)} and an inverter")
    return best[1]


def move_pins(pins, net):
    old_nets = {it.getNet().getName() for it in pins if it.getNet()}
    moved = [center(it.getInst()) for it in pins]
    for it in pins:
        if it.getNet():
            touched.add(it.getNet().getName())
            it.disconnect()
        it.connect(net)
    touched.add(net.getName())
    # An antenna diode that the flow put by the moved pins goes with them, or it would keep the old
    # net as long as before and leave the new one without it.
    for name in old_nets:
        old = block.findNet(name)
        rest = [center(it.getInst()) for it in old.getITerms() if "antenna" not in it.getInst().getMaster().getName()]
        for it in list(old.getITerms()):
            if "antenna" not in it.getInst().getMaster().getName():
                continue
            place = center(it.getInst())
            if not rest or min(distance(place, p) for p in moved) < min(distance(place, p) for p in rest):
                it.disconnect()
                it.connect(net)
                note(f"diode {it.getInst().getName()} moved from {bare(name)} to {bare(net.getName())}")


def midpoint(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# address nets
# The FIFOs and the tag take expected_pos, since a read is only issued when the tag equals it. An
# inverted bit gets a spare inverter beside the pins that take it. A small gate far from its new
# driver gets a receiver beside it: a NAND2 with both inputs on the long wire and an inverter, since
# the long wire alone to a delay cell's input (0.11 um2 of gate) broke the antenna ratio of 200.
RECEIVER_UM = 100


def driver_point(net):
    return center([it.getInst() for it in net.getITerms() if it.isOutputSignal()][0])


def has_far_delay_cell(net_name):
    source = expected_net[f"exp{plan[net_name][1]}"]
    return any(block.findInst(load).getMaster().getName().startswith("sg13g2_dlygate")
               and distance(center(block.findInst(load)), driver_point(source)) > RECEIVER_UM * dbu
               for load, pin in patch_pins[net_name])


# The receivers come first, since they must sit by their pins.
inverted = {}
addresses = sorted((net for net, kind in plan.items() if kind[0] == "address"), key=lambda net: (not has_far_delay_cell(net), net))
for net_name in addresses:
    kind, bit, polarity = plan[net_name]
    pins = [block.findInst(load).findITerm(pin) for load, pin in patch_pins[net_name]]
    source = expected_net[f"exp{bit}"]
    if polarity:
        if bit not in inverted:
            inverted[bit] = invert(source, midpoint([center(it.getInst()) for it in pins]), f"eco_expected_pos{bit}_n",
                                   end_of_wire=True)
        source = inverted[bit]
    far = [it for it in pins if it.getInst().getMaster().getName().startswith("sg13g2_dlygate")
           and distance(center(it.getInst()), driver_point(source)) > RECEIVER_UM * dbu]
    if far:
        first = pair_point(("sg13g2_nand2_1", "sg13g2_nor2_1"), midpoint([center(it.getInst()) for it in far]))
        name = f"eco_{bare(net_name)}_receiver"
        received_n = drive(spares.take(first.getMaster().getName(), center(first)), {"A": source, "B": source}, name + "_n")
        received = invert(received_n, center([it.getInst() for it in received_n.getITerms() if it.isOutputSignal()][0]), name)
        move_pins(far, received)
        pins = [it for it in pins if it not in far]
        note(f"address {bare(net_name)}: {len(far)} far delay cell inputs through a receiver")
    move_pins(pins, source)
    note(f"address {bare(net_name)}: {len(pins)} pins to {'inverted ' if polarity else ''}expected_pos[{bit}]")

# the sweep register
# The sweep is registered from cycle 35 of the basic frame before, so that its long wires to the FIFO
# enables start at a flop: a spare flop beside the enable patches takes the decode of lock and cycle
# 35 from beside the scheduler, and gives the sweep on Q.
# Each enable net gets one MUX2 that passes it with the sweep low and a tie level with the sweep
# high, one stage where a NAND2 or NOR2 with an inverter for the complement were two: in a trial
# route those two stages on the request compare's path to a FIFO clock gate missed setup by 0.063 ns
# at slow. Each group has one MUX2, so the nets share out the nearest ones: the detour to a MUX2 costs
# its length over the drive strength of the net's driver, and the sum of those costs is the least.
enable_nets = [net_name for net_name, kind in sorted(plan.items()) if kind[0] == "enable"]


def enable_point(net_name):
    pins = [block.findInst(load) for load, pin in patch_pins[net_name]]
    return midpoint([center(block.findInst(driver[net_name]))] + [center(inst) for inst in pins])


def detour_cost(net_name, mux):
    strength = int(block.findInst(driver[net_name]).getMaster().getName().rsplit("_", 1)[1])
    return distance(center(mux), enable_point(net_name)) / strength


choices = [sorted(spares.free["sg13g2_mux2_1"], key=lambda mux: (detour_cost(net_name, mux), mux.getName()))[:len(enable_nets) + 1]
           for net_name in enable_nets]
best = min((combination for combination in itertools.product(*choices) if len(set(combination)) == len(combination)),
           key=lambda combination: (sum(detour_cost(net_name, mux) for net_name, mux in zip(enable_nets, combination)),
                                    [mux.getName() for mux in combination]))
enable_mux = {net_name: spares.take("sg13g2_mux2_1", center(mux)) for net_name, mux in zip(enable_nets, best)}
enable_place = {net_name: center(mux) for net_name, mux in enable_mux.items()}

cycle = {}
for bit in range(6):
    cycle[bit] = flop_q.get(f"u_core.u_scheduler.dl_cycle[{bit}]")
locked_net = flop_q.get("u_core.u_scheduler.dl_locked")
if None in cycle.values() or locked_net is None:
    fail("no scheduler cycle count or lock")
near_cycle = midpoint([center(it.getInst()) for bit in range(6) for it in cycle[bit].getITerms() if it.isOutputSignal()])
# cycle 35 is 100011: D = locked and b5 and b1 and b0 and not (b4 or b3 or b2)
not_51 = drive(spares.take("sg13g2_nand2_1", near_cycle), {"A": cycle[5], "B": cycle[1]}, "eco_sweep_not_51")
low43 = drive(spares.take("sg13g2_nor2_1", near_cycle), {"A": cycle[4], "B": cycle[3]}, "eco_sweep_low43")
high51_low2 = drive(spares.take("sg13g2_nor2_1", near_cycle), {"A": cycle[2], "B": not_51}, "eco_sweep_high51_low2")
not_high = drive(spares.take("sg13g2_nand2_1", near_cycle), {"A": low43, "B": high51_low2}, "eco_sweep_not_high")
not_ready = drive(spares.take("sg13g2_nand2_1", near_cycle), {"A": cycle[0], "B": locked_net}, "eco_sweep_not_ready")
sweep_next = drive(spares.take("sg13g2_nor2_1", near_cycle), {"A": not_high, "B": not_ready}, "eco_sweep_next")

sweep_flop = spares.take("sg13g2_dfrbp_1", midpoint(list(enable_place.values())))
flop_point = center(sweep_flop)


# The free core clock: a leaf is free when the way back to its root passes only buffers and clock
# gates whose enable is tied high, as the sweep's own registers' leaves now are. The nearest such leaf
# with room under the fanout limit of 8 takes the flop.
def clock_root(net):
    while True:
        source = [it for it in net.getITerms() if it.isOutputSignal()]
        if not source:
            return net
        inst = source[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_buf"):
            net = inst.findITerm("A").getNet()
        elif "lgcp" in master:
            gate = inst.findITerm("GATE").getNet()
            if not any(it.getInst().getMaster().getName().startswith("sg13g2_tiehi") for it in gate.getITerms()):
                return None
            net = inst.findITerm("CLK").getNet()
        else:
            return net


def load_count(net):
    return sum(1 for it in net.getITerms() if not it.isOutputSignal())


# the reset of the builder's registers, from the same buffer tree
def buffer_tree(root):
    nets = [root]
    pending = [root]
    while pending:
        net = pending.pop()
        for it in net.getITerms():
            if it.isInputSignal() and it.getInst().getMaster().getName().startswith("sg13g2_buf"):
                out = output_net(it.getInst())
                if out:
                    nets.append(out)
                    pending.append(out)
    return nets


def nearest_net(nets, point):
    def reach(net):
        return min(distance(center(it.getInst()), point) for it in net.getITerms())
    room = [net for net in nets if load_count(net) < 8]
    if not room:
        fail("no net with room under the fanout limit")
    return min(room, key=lambda net: (reach(net), net.getName()))


builder_locked = [it.getInst() for it in flop_q["u_core.u_dl_frame_builder.locked"].getITerms() if it.isOutputSignal()][0]
reset_root = builder_locked.findITerm("RESET_B").getNet()
while reset_root.getFirstOutput() and reset_root.getFirstOutput().getInst().getMaster().getName().startswith("sg13g2_buf"):
    reset_root = reset_root.getFirstOutput().getInst().findITerm("A").getNet()
reset_net = nearest_net(buffer_tree(reset_root), flop_point)
for it in sweep_flop.getITerms():
    if it.getNet() and it.isInputSignal():
        touched.add(it.getNet().getName())
        it.disconnect()
sweep_flop.findITerm("D").connect(sweep_next)
sweep_flop.findITerm("RESET_B").connect(reset_net)
touched.update((sweep_next.getName(), reset_net.getName()))
sweep = odb.dbNet_create(block, "eco_sweep")
sweep_flop.findITerm("Q").connect(sweep)
touched.add("eco_sweep")
new_count[sweep_flop.getMaster().getName()] += 1
note(f"sweep register {sweep_flop.getName()}: reset from {bare(reset_net.getName())}")

# enable nets
# MUX2: A0 the net, A1 its forced level from the group's tie cells, S the sweep.
for net_name in enable_nets:
    level = plan[net_name][1]
    pins = [block.findInst(load).findITerm(pin) for load, pin in patch_pins[net_name]]
    mux = enable_mux[net_name]
    group = group_of(mux)
    tie = spares.high[group] if level else spares.low[group]
    tie.setDoNotTouch(False)
    inputs = {"A0": block.findNet(net_name), "S": sweep}
    if mux.findITerm("A1").getNet() != tie:
        inputs["A1"] = tie
    patched = drive(mux, inputs, f"eco_{bare(net_name)}_sweep")
    move_pins(pins, patched)
    note(f"enable {bare(net_name)}: forced {level} through {mux.getName()}, {len(pins)} pins")

# free clock for expected_pos and locked
# Their clock gate copies that clock nothing else get an enable tied high; a register left on a
# shared copy moves to the nearest freed leaf.
timing_names = {bare(block.findNet(net).getFirstOutput().getInst().getName()).split("$")[0]
                for net, label in variables.items() if label.startswith("exp") or label == "locked"}
freed = []
for inst in block.getInsts():
    if not bare(inst.getName()).startswith("u_core.u_gate_dl_path.u_cell"):
        continue
    sinks = gated_sinks(inst)
    if sinks and all(sink.split("$")[0] in timing_names for sink in sinks):
        gate = inst.findITerm("GATE")
        move_pins([gate], spares.high_net(center(inst)))
        freed.append(inst)
        timing_names -= {sink.split("$")[0] for sink in sinks}
note(f"{len(freed)} clock gate copies of the downlink path enabled for good")


def freed_leaf(point):
    gate = min(freed, key=lambda inst: distance(center(inst), point))
    return output_net([it.getInst() for it in output_net(gate).getITerms() if not it.isOutputSignal()][0])


# A register left on a shared copy: the buffers that clock it alone move as a branch, the first of
# them onto the nearest freed leaf, so that the branch keeps its depth and no buffer is left without
# a sink. With no such buffer, the register's own clock pin moves.
for name in sorted(timing_names):
    register = [it.getInst() for it in flop_q[name].getITerms() if it.isOutputSignal()][0]
    pin = register.findITerm("CLK")
    while load_count(pin.getNet()) == 1 and pin.getNet().getFirstOutput() \
            and pin.getNet().getFirstOutput().getInst().getMaster().getName().startswith("sg13g2_buf"):
        pin = pin.getNet().getFirstOutput().getInst().findITerm("A")
    leaf_net = freed_leaf(center(register))
    move_pins([pin], leaf_net)
    note(f"{name}: {bare(pin.getInst().getName())}/{pin.getMTerm().getName()} moved to the clock leaf {bare(leaf_net.getName())}")

# the sweep register's clock
free_root = clock_root(freed_leaf(flop_point))
if free_root is None:
    fail("a freed leaf has no free root")
leaves = set()
for inst in block.getInsts():
    if is_sequential(inst.getMaster()) and not inst.getMaster().isBlock() and inst.findITerm("CLK") \
            and inst.findITerm("CLK").getNet() and "lgcp" not in inst.getMaster().getName():
        net = inst.findITerm("CLK").getNet()
        if net.getFirstOutput() and net.getFirstOutput().getInst().getMaster().getName().startswith("sg13g2_buf"):
            leaves.add(net.getName())
leaves = [block.findNet(name) for name in sorted(leaves)]
leaves = [net for net in leaves if clock_root(net) == free_root]
clock_net = nearest_net(leaves, flop_point)
sweep_flop.findITerm("CLK").connect(clock_net)
touched.add(clock_net.getName())
note(f"sweep register {sweep_flop.getName()} at ({flop_point[0] / dbu:.0f}, {flop_point[1] / dbu:.0f}) um clocked from "
     f"the leaf {bare(clock_net.getName())} of {bare(free_root.getName())}, driven at "
     f"({center(clock_net.getFirstOutput().getInst())[0] / dbu:.0f}, {center(clock_net.getFirstOutput().getInst())[1] / dbu:.0f}) um")

# A tie net whose inputs were all taken keeps its cell: an input of a free spare of the same group
# on a sibling tie net of the same level moves onto it. Other nets left with a single pin keep it.
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or len(net.getITerms()) + len(net.getBTerms()) >= 2:
        continue
    source = net.getFirstOutput()
    master = source.getInst().getMaster().getName() if source else ""
    if not master.startswith("sg13g2_tie"):
        note(f"{bare(name)} is left with a single pin")
        continue
    group = group_of(source.getInst())
    donors = [it for master_name, insts in sorted(spares.free.items()) for inst in insts if group_of(inst) == group
              for it in inst.getITerms() if it.isInputSignal() and it.getNet() and it.getNet() != net
              and it.getNet().getFirstOutput()
              and it.getNet().getFirstOutput().getInst().getMaster().getName() == master
              and load_count(it.getNet()) > 1]
    if not donors:
        fail(f"tie net {bare(name)} has no input left to hold")
    donor = donors[0]
    old_tie = donor.getNet()
    touched.add(old_tie.getName())
    donor.getInst().setDoNotTouch(False)
    old_tie.setDoNotTouch(False)
    net.setDoNotTouch(False)
    donor.disconnect()
    donor.connect(net)
    # the donor stays a spare, and both tie nets stay ties
    for item in (donor.getInst(), old_tie, net):
        item.setDoNotTouch(True)
    note(f"tie net {bare(name)} holds {donor.getInst().getName()}/{donor.getMTerm().getName()}")

# Connecting a spare clears the dont_touch mark of the tie nets on its inputs; every tie net of the
# groups gets it back, as every spare that stays free keeps its own.
for inst in block.getInsts():
    if re.fullmatch(r"spare_\d+_\d+_tie(lo|hi)\d+", inst.getName()) and output_net(inst):
        output_net(inst).setDoNotTouch(True)

# the report
used_groups = sorted({re.match(r"(spare_\d+_\d+)", inst.getName()).group(1) for inst in spares.used})
note(f"{len(spares.used)} spare cells from {len(used_groups)} groups: " +
     ", ".join(f"{count} {master}" for master, count in sorted(new_count.items())))
longest = 0
for name in sorted(touched):
    net = block.findNet(name)
    points = [center(it.getInst()) for it in net.getITerms()]
    if len(points) > 1 and not net.getSigType() in ("POWER", "GROUND"):
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        longest = max(longest, span)
        if span > 400 * dbu:
            note(f"  {bare(name)} spans {span / dbu:.0f} um")
note(f"{len(touched)} nets touched; the longest spans {longest / dbu:.0f} um (half perimeter)")
for inst in spares.used:
    out = output_net(inst)
    note(f"  {inst.getName()} {inst.getMaster().getName()} at ({center(inst)[0] / dbu:.0f}, {center(inst)[1] / dbu:.0f}) um "
         f"drives {bare(out.getName()) if out else 'nothing'}")

with open(os.environ["NETS"], "w") as out:
    out.write("\n".join(sorted(touched)) + "\n")
with open(os.environ["REPORT"], "w") as out:
    out.write("\n".join(lines) + "\n")
odb.write_db(db, os.environ["OUTPUT"])
