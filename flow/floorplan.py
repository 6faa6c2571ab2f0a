# Floorplan of bonobo_iwf: fixed die, pad ring, SRAM columns, rows and tracks
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

settings = os.environ


def micron(name):
    return float(settings[name])


# design
tech = Tech()
for lef in settings["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(settings["NETLIST"])
design.link(settings["DESIGN"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


# evalTclString returns an error's message as if it were a result, so each command runs under catch.
def tcl(command):
    design.evalTclString(f"set ::flow_command {{{command}}}")
    if design.evalTclString("catch {uplevel #0 $::flow_command} ::flow_message") != "0":
        raise SystemExit(f"floorplan: {command}\n{design.evalTclString('set ::flow_message')}")


def report(line):
    print(line)
    reports.append(line)


reports = []

# cell area after scan
# The scan swap comes after this script, so each flop is counted at the area of its scan twin.
cell_area = 0.0
scan_growth = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        macros.append(inst)
    elif master.isCore():
        cell_area += area
        twin = re.sub(r"^sg13g2_(dfrbpq?_\d)$", r"sg13g2_s\1", master.getName())
        if twin != master.getName():
            scan_master = db.findMaster(twin)
            scan_growth += (scan_master.getWidth() * scan_master.getHeight()) / dbu / dbu - area

# die and core
site = tech.getDB().getLibs()[0].findSite(settings["PLACE_SITE"])
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
# The outline is fixed at the frozen netlist's 53% starting utilization, so that later netlist
# changes never move it.
core_width = round(micron("CORE_WIDTH") / site_width) * site_width
core_height = round(micron("CORE_HEIGHT") / row_height) * row_height
ring_depth = micron("IO_SEALRING_OFFSET") + micron("IO_BONDPAD_SIZE") + micron("IO_LENGTH")
die_side = micron("DIE_SIDE")
if max(core_width, core_height) + 2 * (ring_depth + micron("IO_CORE_GAP")) > die_side:
    sys.exit(f"floorplan: a core of {core_width} x {core_height} um leaves no room for the pad ring in {die_side} um")
core_x = math.floor((die_side - core_width) / 2 / site_width) * site_width
core_y = math.floor((die_side - core_height) / 2 / row_height) * row_height

tcl(f"initialize_floorplan -site {settings['PLACE_SITE']} -die_area {{0 0 {die_side} {die_side}}} "
    f"-core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}}}")

report(f"cells {cell_area:.0f} um2, scan growth {scan_growth:.0f} um2, macros {macro_area:.0f} um2")
report(f"die {die_side} x {die_side} um, core {core_width:.2f} x {core_height:.2f} um at ({core_x:.2f}, {core_y:.2f})")
report(f"utilization {100 * (cell_area + scan_growth + macro_area) / (core_width * core_height):.1f}%")

# tracks
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")
block.setMinRoutingLayer(db.getTech().findLayer(settings["MIN_ROUTING_LAYER"]).getRoutingLevel())
block.setMaxRoutingLayer(db.getTech().findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel())

# supply connections
tcl("source flow/supplies.tcl")
tcl("global_connect")

# pad order by side, west and east from south to north, south and north from west to east
# Each line clock sits in the middle of its data pads, and a forwarded clock beside its reference.
sides = {
    "IO_WEST": ["core_clk", "IOVSS", "rp3_rx_k", "rp3_rx_data[0]", "rp3_rx_data[1]", "rp3_rx_data[2]",
                "rp3_rx_data[3]", "rp3_rx_clk", "rp3_rx_data[4]", "rp3_rx_data[5]", "rp3_rx_data[6]",
                "rp3_rx_data[7]", "VDD", "VSS", "test_mode", "scan_en", "IOVDD"],
    "IO_SOUTH": ["IOVDD", "VSS", "rp3_tx_data[0]", "rp3_tx_data[1]", "rp3_tx_data[2]", "rp3_tx_data[3]",
                 "rp3_tx_clk", "rp3_tx_fwd_clk", "rp3_tx_data[4]", "rp3_tx_data[5]", "rp3_tx_data[6]",
                 "rp3_tx_data[7]", "rp3_tx_k", "VDD", "IOVSS"],
    "IO_EAST": ["rst_n", "irq", "VSS", "cpri_rx_k", "cpri_rx_data[0]", "cpri_rx_data[1]", "cpri_rx_data[2]",
                "cpri_rx_data[3]", "cpri_rx_clk", "cpri_rx_data[4]", "cpri_rx_data[5]", "cpri_rx_data[6]",
                "cpri_rx_data[7]", "VDD", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
    "IO_NORTH": ["IOVSS", "VDD", "cpri_tx_data[0]", "cpri_tx_data[1]", "cpri_tx_data[2]", "cpri_tx_data[3]",
                 "cpri_tx_clk", "cpri_tx_fwd_clk", "cpri_tx_data[4]", "cpri_tx_data[5]", "cpri_tx_data[6]",
                 "cpri_tx_data[7]", "cpri_tx_k", "VSS", "IOVDD"],
}
supply_masters = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}


def signal_pad(port):
    bterm = block.findBTerm(port)
    if bterm is None:
        raise SystemExit(f"floorplan: no port {port}")
    pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
    if len(pads) != 1:
        raise SystemExit(f"floorplan: port {port} reaches {len(pads)} pad cells")
    return pads[0]


def supply_pad(kind, row):
    side = row.split("_")[1].lower()
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == supply_masters[kind] and inst.getName().endswith("_" + side)]
    if len(found) != 1:
        raise SystemExit(f"floorplan: {len(found)} {kind} pads for the {side} side")
    return found[0]


tcl(f"make_fake_io_site -name IOLibSite -width 1 -height {settings['IO_LENGTH']}")
tcl(f"make_fake_io_site -name IOLibCSite -width {settings['IO_LENGTH']} -height {settings['IO_LENGTH']}")
tcl("make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
    f"-offset {micron('IO_SEALRING_OFFSET') + micron('IO_BONDPAD_SIZE')}")

# The first pad of a side abuts its corner cell and the last one the far corner, so core_clk takes
# the slot next to the southwest corner. The even spacing leaves a filler between any two pads.
pad_width = micron("IO_WIDTH")
side_start = ring_depth
side_length = die_side - 2 * ring_depth
placed_pads = set()
for row, order in sides.items():
    pitch = (side_length - pad_width) / (len(order) - 1)
    if pitch < pad_width + 1:
        raise SystemExit(f"floorplan: {len(order)} pads do not fit on {row}")
    for slot, name in enumerate(order):
        inst = supply_pad(name, row) if name in supply_masters else signal_pad(name)
        offset = side_start + math.floor(slot * pitch)
        tcl(f"place_pad -row {row} -location {offset} {{{inst.getName()}}}")
        placed_pads.add(inst.getName())

unplaced = [inst.getName() for inst in block.getInsts() if inst.getMaster().isPad() and inst.getName() not in placed_pads]
if unplaced:
    raise SystemExit(f"floorplan: pads without a slot: {' '.join(unplaced)}")

tcl("place_corners sg13g2_Corner")
fillers = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
for row in sides:
    tcl(f"place_io_fill -row {row} {fillers}")
tcl("connect_by_abutment")
# Every pad cell of the RTL is named u_pad_*, and the timer's pattern avoids the escaped bus indices.
tcl(f"place_bondpad -bond {settings['IO_BONDPAD_NAME']} -offset {{5.0 -{settings['IO_BONDPAD_SIZE']}}} {{*u_pad_*}}")
bonds = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["IO_BONDPAD_NAME"]]
if len(bonds) != len(placed_pads):
    raise SystemExit(f"floorplan: {len(bonds)} bond pads for {len(placed_pads)} pads")
tcl("remove_io_rows")

# SRAM columns
# Both columns stand beside the core centre. The downlink column has its control-word buffer at the north end,
# the uplink column has its own at the south end. Pairs stand back to back, so every channel between two
# SRAMs is shared by two pin edges. Pins lie on the bottom edge in R0 and on the top edge in MX.
def sram(direction, kind, index=None):
    for inst in macros:
        name = inst.getName().replace("\\", "")
        if f"u_{direction}_{kind}" in name:
            found = re.search(r"\[(\d+)\]", name)
            if index is None or (found and int(found.group(1)) == index):
                return inst
    raise SystemExit(f"floorplan: no SRAM u_{direction}_{kind} {index if index is not None else ''}")


downlink = [(sram("dl", "fifo", 0), "MX"), (sram("dl", "fifo", 1), "R0"), (sram("dl", "fifo", 2), "MX"),
            (sram("dl", "fifo", 3), "R0"), (sram("dl", "cwbuf"), "MX")]
uplink = [(sram("ul", "cwbuf"), "R0"), (sram("ul", "fifo", 0), "MX"), (sram("ul", "fifo", 1), "R0"),
          (sram("ul", "fifo", 2), "MX"), (sram("ul", "fifo", 3), "R0")]
if len(macros) != 10:
    raise SystemExit(f"floorplan: {len(macros)} macros, expected 10")


def pins_on_top(orient):
    return orient == "MX"


def column_gaps(column):
    gaps = []
    for (lower, lower_orient), (upper, upper_orient) in zip(column, column[1:]):
        facing = int(pins_on_top(lower_orient)) + int(not pins_on_top(upper_orient))
        gaps.append({0: micron("BACK_TO_BACK_GAP"), 1: micron("CHANNEL_SINGLE"), 2: micron("CHANNEL_SHARED")}[facing])
    return gaps


def column_height(column):
    return sum(inst.getMaster().getHeight() / dbu for inst, _ in column) + sum(column_gaps(column))


def snap_up(value, step, origin):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def snap_down(value, step, origin):
    return origin + math.floor((value - origin) / step + 1e-9) * step


centre = core_x + core_width / 2
centre_y = core_y + core_height / 2
column_gap = micron("COLUMN_GAP")
for column, inner_edge in [(downlink, centre - column_gap / 2), (uplink, centre + column_gap / 2)]:
    y = snap_up(centre_y - column_height(column) / 2, row_height, core_y)
    gaps = column_gaps(column) + [0]
    for (inst, orient), gap in zip(column, gaps):
        width = inst.getMaster().getWidth() / dbu
        if column is downlink:
            x = snap_down(inner_edge - width, site_width, core_x)
        else:
            x = snap_up(inner_edge, site_width, core_x)
        inst.setOrient(orient)
        inst.setLocation(to_dbu(x), to_dbu(y))
        inst.setPlacementStatus("FIRM")
        # MACRO_HALO on the pin edges and the column ends, MACRO_SIDE_HALO on the pinless short sides
        halo = to_dbu(micron("MACRO_HALO"))
        side_halo = to_dbu(micron("MACRO_SIDE_HALO"))
        odb.dbBox_create(inst, side_halo, halo, side_halo, halo)
        report(f"macro {inst.getName()} {inst.getMaster().getName()} {orient} at ({x:.2f}, {y:.2f})")
        y = snap_up(y + inst.getMaster().getHeight() / dbu + gap, row_height, core_y)

# rows
halo = micron("MACRO_HALO")
side_halo = micron("MACRO_SIDE_HALO")
tcl(f"cut_rows -halo_width_x {side_halo} -halo_width_y {halo} -row_min_width {settings['ROW_MIN_WIDTH']}")

# soft blockage in the channel between the columns
# Only repair buffers may enter it, to keep the routes past the SRAM edges free.
west_edge = min(inst.getBBox().xMax() for inst, _ in downlink)
east_edge = max(inst.getBBox().xMin() for inst, _ in uplink)
bottom = min(inst.getBBox().yMin() for inst, _ in downlink + uplink)
top = max(inst.getBBox().yMax() for inst, _ in downlink + uplink)
if east_edge - west_edge < to_dbu(micron("NARROW_CHANNEL")):
    channel = odb.dbBlockage_create(block, west_edge, bottom, east_edge, top)
    channel.setSoft()
    report(f"soft blockage ({west_edge / dbu:.2f}, {bottom / dbu:.2f}) ({east_edge / dbu:.2f}, {top / dbu:.2f})")

design.writeDb(settings["OUTPUT"])
with open(settings["REPORT"], "w") as out:
    out.write("\n".join(reports) + "\n")
