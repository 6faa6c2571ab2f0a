# Bonobo-IWF implementation flow
include flow/flow.mk

BUILD = build/flow
REPORTS = $(BUILD)/reports
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
SYNTH_SCRIPT = flow/synth.tcl
RTL = $(wildcard rtl/*.sv)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_init -no_splash -threads $(THREADS) -exit
STAGE = $(PYTHON) flow/stage.py --build $(BUILD)

FLOORPLAN_SETTINGS = DESIGN LEF_FILES PLACE_SITE CORE_UTILIZATION IO_LENGTH IO_WIDTH IO_BONDPAD_SIZE \
                     IO_BONDPAD_NAME IO_SEALRING_OFFSET IO_CORE_GAP MACRO_HALO CHANNEL_SHARED CHANNEL_SINGLE \
                     BACK_TO_BACK_GAP COLUMN_GAP NARROW_CHANNEL ROW_MIN_WIDTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PDN_SETTINGS = SRAMS PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_STRAP_WIDTH PDN_STRAP_PITCH \
               PDN_SRAM_STRAP_WIDTH PDN_SRAM_STRAP_PITCH
CTS_SETTINGS = DONT_USE_CELLS FORWARDED_CLOCKS DESIGNED_HOLD_PORTS CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
               CTS_BUF_DISTANCE CTS_GATE_SPAN CTS_STAND_IN \
               SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
GRT_SETTINGS = GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN
ROUTE_SETTINGS = ROUTE_THREADS FILL_CELLS DETAILED_ROUTE_END_ITERATION ANTENNA_ROUNDS ANTENNA_MARGIN
PLACE_SETTINGS = SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
                 GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_GLOBAL CELL_PAD_DETAIL REPORT_PATHS

export DESIGN PLATFORM_DIR KIT_DIR SRAMS LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES LINE_FIFO_DEPTH SYNTH_NETLIST
export TYP_LIB_FILES SDC_FILE THREADS $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS)

SCAN_SWAP = $(wildcard flow/scan_swap.py)
SCAN_STITCH = $(wildcard flow/scan_stitch.py)

.PHONY: synth floorplan pdn global_place place cts grt route clock-report-cts clock-report ci-flow check-floorplan clean-flow

synth:
	$(STAGE) synth --outputs $(SYNTH_NETLIST) --inputs $(RTL) $(SYNTH_SCRIPT) --settings LINE_FIFO_DEPTH SYNTH_NETLIST \
	  -- yosys -c $(SYNTH_SCRIPT)

# The scan swap runs on the floorplan, before the grid exists.
floorplan: synth
	$(STAGE) floorplan --outputs $(BUILD)/2_floorplan.odb --inputs $(SYNTH_NETLIST) flow/floorplan.py flow/supplies.tcl $(SCAN_SWAP) \
	  --settings $(FLOORPLAN_SETTINGS) -- sh -c '\
	  NETLIST=$(SYNTH_NETLIST) OUTPUT=$(BUILD)/2_1_floorplan.odb REPORT=$(REPORTS)/2_floorplan.txt \
	    $(OPENROAD_PYTHON) flow/floorplan.py && \
	  $(if $(SCAN_SWAP),$(OPENROAD_PYTHON) $(SCAN_SWAP) $(BUILD)/2_1_floorplan.odb $(BUILD)/2_floorplan.odb, \
	    cp $(BUILD)/2_1_floorplan.odb $(BUILD)/2_floorplan.odb)'

pdn: floorplan
	$(STAGE) pdn --outputs $(BUILD)/3_pdn.odb --inputs $(BUILD)/2_floorplan.odb flow/supplies.tcl flow/pdn.tcl --settings $(PDN_SETTINGS) \
	  -- env INPUT=$(BUILD)/2_floorplan.odb OUTPUT=$(BUILD)/3_pdn.odb $(OPENROAD) flow/pdn.tcl

# The scan stitch orders the chains by the global placement.
global_place: pdn
	$(STAGE) global_place --outputs $(BUILD)/4_global_place.odb \
	  --inputs $(BUILD)/3_pdn.odb $(SDC_FILE) flow/supplies.tcl flow/load.tcl flow/global_place.tcl $(SCAN_STITCH) \
	  --settings $(PLACE_SETTINGS) -- sh -c '\
	  INPUT=$(BUILD)/3_pdn.odb OUTPUT=$(BUILD)/4_1_global_place.odb SDC_FILE=$(SDC_FILE) \
	    $(OPENROAD) flow/global_place.tcl && \
	  $(if $(SCAN_STITCH),$(OPENROAD_PYTHON) $(SCAN_STITCH) $(BUILD)/4_1_global_place.odb $(BUILD)/4_global_place.odb $(BUILD)/scan, \
	    cp $(BUILD)/4_1_global_place.odb $(BUILD)/4_global_place.odb)'

place: global_place
	$(STAGE) place --outputs $(BUILD)/5_place.odb $(REPORTS)/5_place.png \
	  --inputs $(BUILD)/4_global_place.odb $(SDC_FILE) flow/supplies.tcl flow/load.tcl flow/place.tcl flow/picture.py \
	  --settings $(PLACE_SETTINGS) -- sh -c '\
	  INPUT=$(BUILD)/4_global_place.odb OUTPUT=$(BUILD)/5_place.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) \
	    $(OPENROAD) flow/place.tcl && \
	  $(KLAYOUT_PYTHON) flow/picture.py $(REPORTS)/5_place.boxes $(REPORTS)/5_place.png'

# The tree is built on the functional constraints, shift hold is repaired next, and the functional
# repair comes last so that its reports stand.
cts: place
	$(STAGE) cts --outputs $(BUILD)/6_cts.odb $(REPORTS)/6_cts_timing.txt \
	  --inputs $(BUILD)/5_place.odb $(SDC_FILE) $(SHIFT_SDC_FILE) $(wildcard constraints/*.tcl) flow/supplies.tcl flow/load.tcl \
	    flow/gate_clone.py flow/cts.tcl flow/cts_shift.tcl flow/cts_repair.tcl flow/cts_report.tcl flow/timing_report.tcl \
	  --settings $(PLACE_SETTINGS) $(CTS_SETTINGS) -- sh -c '\
	  $(OPENROAD_PYTHON) flow/gate_clone.py $(BUILD)/5_place.odb $(BUILD)/6_0_cts.odb && \
	  INPUT=$(BUILD)/6_0_cts.odb OUTPUT=$(BUILD)/6_1_cts.odb SDC_FILE=$(SDC_FILE) $(OPENROAD) flow/cts.tcl && \
	  INPUT=$(BUILD)/6_1_cts.odb OUTPUT=$(BUILD)/6_2_cts.odb SDC_FILE=$(SHIFT_SDC_FILE) $(OPENROAD) flow/cts_shift.tcl && \
	  INPUT=$(BUILD)/6_2_cts.odb OUTPUT=$(BUILD)/6_cts.odb SDC_FILE=$(SDC_FILE) $(OPENROAD) flow/cts_repair.tcl && \
	  INPUT=$(BUILD)/6_cts.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) $(OPENROAD) flow/cts_report.tcl'

grt: cts
	$(STAGE) grt --outputs $(BUILD)/7_grt.odb $(BUILD)/7_grt_slow.spef $(BUILD)/7_grt_fast.spef $(REPORTS)/7_grt_timing.txt $(REPORTS)/7_grt_congestion.txt \
	  --inputs $(BUILD)/6_cts.odb $(SDC_FILE) $(wildcard constraints/*.tcl) flow/supplies.tcl flow/load.tcl flow/grt.tcl \
	    flow/timing_report.tcl \
	  --settings $(PLACE_SETTINGS) $(CTS_SETTINGS) $(GRT_SETTINGS) -- \
	  env INPUT=$(BUILD)/6_cts.odb OUTPUT=$(BUILD)/7_grt.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) \
	    $(OPENROAD) flow/grt.tcl

route: grt
	$(STAGE) route --outputs $(BUILD)/9_route.odb \
	  --inputs $(BUILD)/7_grt.odb $(SDC_FILE) $(wildcard constraints/*.tcl) flow/supplies.tcl flow/load.tcl flow/route.tcl \
	  --settings $(PLACE_SETTINGS) $(ROUTE_SETTINGS) -- \
	  env INPUT=$(BUILD)/7_grt.odb OUTPUT=$(BUILD)/9_route.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route.tcl

clock-report-cts: cts
	$(PYTHON) scripts/clock_report.py $(BUILD)/6_cts.odb --report $(REPORTS)/6_cts_clocks.txt

# The estimated wires have one RC at every corner, so the slow corner's SPEF serves all three.
clock-report: grt
	$(PYTHON) scripts/clock_report.py $(BUILD)/7_grt.odb --spef $(BUILD)/7_grt_slow.spef --report $(REPORTS)/7_grt_clocks.txt

# CI: the flow through global placement, its checks and the floorplan targets, all reported before it fails
ci-flow: global_place
	status=0; \
	INPUT=$(BUILD)/4_global_place.odb SDC_FILE=$(SDC_FILE) $(OPENROAD) flow/ci_checks.tcl || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/4_global_place.odb flow/flow.mk || status=1; \
	exit $$status

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/5_place.odb flow/flow.mk

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def

# Tests and CI
# The README's test command is `make ci`. The function checks run beside the flow.
SIGNOFF = signoff run signoff/$(DESIGN).toml
UNIT_TESTS = $(sort $(wildcard tests/*/run.sh))

.PHONY: test-units test-model test-scripts lockups signoff-function signoff-early ci ci-physical

test-units:
	@set -e; for test in $(UNIT_TESTS); do echo "== $$test"; bash $$test; done

test-model:
	$(PYTHON) -m pytest -q tests/model

# The lockup check must pass on the good case and fail on both bad ones.
test-scripts:
	$(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist.v tests/cases/scan_lockups/chains.json
	! $(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist.v tests/cases/scan_lockups/chains_without_lockup.json
	! $(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist_capture_clock.v tests/cases/scan_lockups/chains.json

lockups: global_place
	$(OPENROAD_PYTHON) scripts/list_lockups.py $(BUILD)/4_global_place.odb $(BUILD)/scan/chains.json

signoff-function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function -j 6

signoff-early: ci-flow
	$(SIGNOFF) --early $(BUILD)/4_global_place.odb --out build/signoff/early -j 4

ci-physical: test-units test-model test-scripts four-state ci-flow lockups signoff-early

ci:
	$(MAKE) -j2 --output-sync=target signoff-function ci-physical

# Scan shift through every chain of the stitched placement
.PHONY: scan-sim

scan-sim: global_place
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/4_global_place.odb --chains $(BUILD)/scan/chains.json --build build/scan_sim

# Four-state reset check of the outputs, on the RTL or on a netlist (FOUR_STATE_NETLIST=path)
.PHONY: four-state

four-state:
	bash scripts/four_state_reset.sh $(FOUR_STATE_NETLIST)
