# Flow settings of bonobo_iwf by stage

# design and kit
DESIGN = bonobo_iwf
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
THREADS = 4

LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
            $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/sg13g2_io.lef \
            $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(sram).lef)

SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc
FORWARDED_CLOCKS = rp3_tx_fwd_clk cpri_tx_fwd_clk
DESIGNED_HOLD_PORTS = rp3_tx_data[*] rp3_tx_k cpri_tx_data[*] cpri_tx_k
DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
LINE_FIFO_DEPTH = 6
SYNTH_NETLIST = build/flow/synth/$(DESIGN).synth.v

# floorplan
PLACE_SITE = CoreSite
# The outline is fixed at 53% starting utilization of the frozen netlist.
DIE_SIDE = 2409
CORE_WIDTH = 1668.48
CORE_HEIGHT = 1666.98
IO_LENGTH = 180
IO_WIDTH = 80
IO_BONDPAD_SIZE = 70
IO_BONDPAD_NAME = bondpad_70x70
IO_SEALRING_OFFSET = 70
IO_CORE_GAP = 50
MACRO_HALO = 40
MACRO_SIDE_HALO = 40
CHANNEL_SHARED = 120
CHANNEL_SINGLE = 60
BACK_TO_BACK_GAP = 0
COLUMN_GAP = 120
NARROW_CHANNEL = 160
ROW_MIN_WIDTH = 14
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# power grid
PDN_RING_WIDTH = 10
# TopMetal2 wants 5 um beside a line wider than 5 um over a run of 50 um (TM2.bR)
PDN_RING_SPACING = 5
PDN_RING_OFFSET = 4
PDN_STRAP_WIDTH = 4
PDN_STRAP_PITCH = 75.6
PDN_SRAM_STRAP_WIDTH = 2
PDN_SRAM_STRAP_PITCH = 10

# placement
PLACE_DENSITY = 0.70
CAPTURE_PORTS = rp3_rx_data[*] rp3_rx_k cpri_rx_data[*] cpri_rx_k
CAPTURE_INSET = 10
GPL_TIMING_DRIVEN = 1
GPL_ROUTABILITY_DRIVEN = 1
CELL_PAD_GLOBAL = 1
CELL_PAD_DETAIL = 0
REPORT_PATHS = 20
# Spare groups for metal-only fixes, SPARE_GRID by SPARE_GRID over the core. A fix routes to a group
# and back, so SPARE_DISTANCE (um, Manhattan, from any row to a group) bounds half its detour: at slow,
# 500 um of wire (0.4 kohm, 78 fF) behind an x1 spare and on the tapped net costs about 0.5 ns, 7% of
# the core period. Seven is the coarsest grid within that distance, and costs 1.1% of the cell area.
SPARE_GRID = 7
SPARE_DISTANCE = 250
SPARE_CELLS = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 \
              sg13g2_a21oi_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_dfrbp_1 sg13g2_dfrbp_1

# clock tree and repair after it
CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUF = sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
# Buffer spacing on the tree builder's trunks. A stage costs about 0.05 ns at fast, nearly all of it the
# buffer's own delay: sign-off extracts about 0.8 ohm/um and 0.14 fF/um on these nets, so a 200-um wire
# adds under 0.01 ns. At 200 um the receive trees reached their FIFO storage, 750 to 1,180 um from the
# pads, in 0.868 and 0.855 ns at fast against 0.85 (runs/release_3.rst). From the same placement, 400 um
# still left cpri_rx_clk 0.555 ns of skew at slow, and 500 um met every tree's limits (runs/release_5.rst).
CTS_BUF_DISTANCE = 500
CTS_GATE_SPAN = 200
CTS_STAND_IN = sg13g2_buf_2
CTS_LEAF_BUFFER = sg13g2_buf_8
CTS_ENABLE_BUFFER = sg13g2_buf_4
SRAM_INPUT_BUFFER = sg13g2_buf_2
SRAM_OUTPUT_BUFFER = sg13g2_buf_4
SETUP_SLACK_MARGIN = 0.05
# sign-off's capacitance scale per corner, on the estimates before routing and on the ECO's extraction
CAP_SCALE = slow 1.12 fast 0.88
HOLD_SLACK_MARGIN = 0.03
TNS_END_PERCENT = 100

# global route
GRT_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1
GRT_CONGESTION_ITERATIONS = 50
ANTENNA_CELL = sg13g2_antennanp
ANTENNA_MARGIN = 20
REPAIR_SLEW_MARGIN = 25
REPAIR_CAP_MARGIN = 25
GRT_HOLD_MARGIN = 0.1

# detailed route
ROUTE_THREADS = 12
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
DETAILED_ROUTE_END_ITERATION = 64
ANTENNA_ROUNDS = 3

# GDS
# GatPoly width of the front-end fill's first passes, in um (flow/fill.py)
FILL_GATPOLY_WIDTH = 5.0

# last repair on the routed database
# The routed database of the first release 1.2 run read -0.036 ns of hold at fast on downlink SRAM data
# inputs, and a repair to 0.03 ns left hold exactly at the 0.03 ns that the release keeps as its floor.
# The repair aims at 0.05 ns, so that the routes that it adds leave hold above that floor.
ECO_HOLD_MARGIN = 0.05
ECO_SLEW_MARGIN = 25
ECO_CAP_MARGIN = 25
ANTENNA_BUFFER = sg13g2_buf_8
ANTENNA_BUFFER_ROUNDS = 2
