# Bonobo-IWF implementation flow
include flow/flow.mk

BUILD = build/flow
# release (the level) or small (the derivative, flow/small.mk)
CONFIG = release
REPORTS = $(BUILD)/reports
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
SYNTH_SCRIPT = flow/synth.tcl
RTL = $(wildcard rtl/*.sv)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_init -no_splash -threads $(THREADS) -exit
STAGE = $(PYTHON) flow/stage.py --build $(BUILD)

FLOORPLAN_SETTINGS = DESIGN LEF_FILES PLACE_SITE DIE_SIDE CORE_WIDTH CORE_HEIGHT IO_LENGTH IO_WIDTH IO_BONDPAD_SIZE \
                     IO_BONDPAD_NAME IO_SEALRING_OFFSET IO_CORE_GAP MACRO_HALO MACRO_SIDE_HALO CHANNEL_SHARED CHANNEL_SINGLE \
                     BACK_TO_BACK_GAP COLUMN_GAP NARROW_CHANNEL ROW_MIN_WIDTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PDN_SETTINGS = SRAMS PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_STRAP_WIDTH PDN_STRAP_PITCH \
               PDN_SRAM_STRAP_WIDTH PDN_SRAM_STRAP_PITCH
CTS_SETTINGS = DONT_USE_CELLS FORWARDED_CLOCKS DESIGNED_HOLD_PORTS CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
               CTS_BUF_DISTANCE CTS_GATE_SPAN CTS_STAND_IN CTS_LEAF_BUFFER CTS_ENABLE_BUFFER \
               SRAM_INPUT_BUFFER SRAM_OUTPUT_BUFFER \
               SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
GRT_SETTINGS = GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN \
               GRT_HOLD_MARGIN
ECO_SETTINGS = ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ANTENNA_BUFFER ANTENNA_BUFFER_ROUNDS
ROUTE_SETTINGS = ROUTE_THREADS FILL_CELLS DETAILED_ROUTE_END_ITERATION ANTENNA_ROUNDS ANTENNA_MARGIN
PLACE_SETTINGS = SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR CAP_SCALE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CAPTURE_PORTS CAPTURE_INSET \
                 GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_GLOBAL CELL_PAD_DETAIL REPORT_PATHS SPARE_GRID SPARE_DISTANCE SPARE_CELLS

export DESIGN PLATFORM_DIR KIT_DIR SRAMS LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES LINE_FIFO_DEPTH SYNTH_NETLIST
export TYP_LIB_FILES SDC_FILE THREADS $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)

SCAN_SWAP = $(wildcard flow/scan_swap.py)
SCAN_STITCH = $(wildcard flow/scan_stitch.py)

.PHONY: synth floorplan pdn global_place place cts grt route eco clock-report-cts clock-report grt-shift-report congestion-map ci-flow check-floorplan clean-flow

SYNTH_INPUTS = $(RTL)
SYNTH_COMMAND = yosys -c $(SYNTH_SCRIPT)
synth:
	$(STAGE) synth --outputs $(SYNTH_NETLIST) --inputs $(SYNTH_INPUTS) $(SYNTH_SCRIPT) --settings LINE_FIFO_DEPTH SYNTH_NETLIST \
	  -- $(SYNTH_COMMAND)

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
	  --inputs $(BUILD)/4_global_place.odb $(SDC_FILE) flow/supplies.tcl flow/load.tcl flow/place.tcl flow/spares.tcl flow/boxes.tcl flow/gating_report.tcl flow/picture.py \
	  --settings $(PLACE_SETTINGS) -- sh -c '\
	  INPUT=$(BUILD)/4_global_place.odb OUTPUT=$(BUILD)/5_place.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) \
	    $(OPENROAD) flow/place.tcl && \
	  $(KLAYOUT_PYTHON) flow/picture.py $(REPORTS)/5_place.boxes $(REPORTS)/5_place.png'

# The gates are cloned to the leaves and the tree is built on the functional constraints. The chains
# are then reordered by leaf, shift hold is repaired, and the functional repair comes last so that
# its reports stand.
cts: place
	$(STAGE) cts --outputs $(BUILD)/6_cts.odb $(REPORTS)/6_cts_timing.txt $(BUILD)/scan_cts/chains.json \
	  --inputs $(BUILD)/5_place.odb $(SDC_FILE) $(SHIFT_SDC_FILE) $(wildcard constraints/*.tcl) flow/supplies.tcl flow/load.tcl \
	    flow/gate_clone.py flow/cts.tcl flow/sram_pins.tcl flow/sram_hold.tcl flow/scan_reorder.py flow/cts_shift.tcl flow/cts_repair.tcl flow/cts_report.tcl flow/timing_report.tcl flow/gating_report.tcl \
	  --settings $(PLACE_SETTINGS) $(CTS_SETTINGS) -- sh -c '\
	  $(OPENROAD_PYTHON) flow/gate_clone.py $(BUILD)/5_place.odb $(BUILD)/6_0_cts.odb && \
	  INPUT=$(BUILD)/6_0_cts.odb OUTPUT=$(BUILD)/6_1_cts.odb SDC_FILE=$(SDC_FILE) $(OPENROAD) flow/cts.tcl && \
	  $(OPENROAD_PYTHON) flow/scan_reorder.py $(BUILD)/6_1_cts.odb $(BUILD)/6_1_scan.odb $(BUILD)/scan_cts && \
	  INPUT=$(BUILD)/6_1_scan.odb OUTPUT=$(BUILD)/6_2_cts.odb SDC_FILE=$(SHIFT_SDC_FILE) $(OPENROAD) flow/cts_shift.tcl && \
	  INPUT=$(BUILD)/6_2_cts.odb OUTPUT=$(BUILD)/6_cts.odb SDC_FILE=$(SDC_FILE) $(OPENROAD) flow/cts_repair.tcl && \
	  INPUT=$(BUILD)/6_cts.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) $(OPENROAD) flow/cts_report.tcl'

grt: cts
	$(STAGE) grt --outputs $(BUILD)/7_grt.odb $(BUILD)/7_grt_slow.spef $(BUILD)/7_grt_fast.spef $(REPORTS)/7_grt_timing.txt $(REPORTS)/7_grt_congestion.txt \
	  --inputs $(BUILD)/6_cts.odb $(SDC_FILE) $(wildcard constraints/*.tcl) flow/supplies.tcl flow/load.tcl flow/grt.tcl flow/sram_hold.tcl flow/crossing_hold.tcl \
	    flow/timing_report.tcl flow/gating_report.tcl \
	  --settings $(PLACE_SETTINGS) $(CTS_SETTINGS) $(GRT_SETTINGS) -- \
	  env INPUT=$(BUILD)/6_cts.odb OUTPUT=$(BUILD)/7_grt.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) \
	    $(OPENROAD) flow/grt.tcl

route: grt
	$(STAGE) route --outputs $(BUILD)/9_route.odb \
	  --inputs $(BUILD)/7_grt.odb $(SDC_FILE) $(wildcard constraints/*.tcl) flow/supplies.tcl flow/load.tcl flow/route.tcl \
	  --settings $(PLACE_SETTINGS) $(ROUTE_SETTINGS) -- \
	  env INPUT=$(BUILD)/7_grt.odb OUTPUT=$(BUILD)/9_route.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route.tcl

# The last repair on extracted parasitics, scripted on the routed database
eco: route
	$(STAGE) eco --outputs $(BUILD)/10_eco.odb $(REPORTS)/10_eco.txt $(REPORTS)/10_eco_after.txt \
	  --inputs $(BUILD)/9_route.odb $(SDC_FILE) $(wildcard constraints/*.tcl) flow/supplies.tcl flow/load.tcl flow/eco.tcl flow/eco_antenna.tcl flow/crossing_hold.tcl \
	    flow/sram_hold.tcl flow/gating_report.tcl \
	  --settings $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) -- sh -c '\
	  INPUT=$(BUILD)/9_route.odb OUTPUT=$(BUILD)/10_eco.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco.tcl && \
	  INPUT=$(BUILD)/10_eco.odb OUTPUT=$(BUILD)/10_eco.odb SDC_FILE=$(SDC_FILE) REPORTS=$(REPORTS) \
	    openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco_antenna.tcl'

clock-report-cts: cts
	$(PYTHON) scripts/clock_report.py $(BUILD)/6_cts.odb --report $(REPORTS)/6_cts_clocks.txt

# The estimated wires have one RC at every corner, so the slow corner's SPEF serves all three.
clock-report: grt
	$(PYTHON) scripts/clock_report.py $(BUILD)/7_grt.odb --spef $(BUILD)/7_grt_slow.spef --report $(REPORTS)/7_grt_clocks.txt

# The shift mode on the same global-route parasitics, so that a trial is judged in both modes
grt-shift-report: grt
	env INPUT=$(BUILD)/7_grt.odb SDC_FILE=$(SHIFT_SDC_FILE) SPEF_SLOW=$(BUILD)/7_grt_slow.spef SPEF_FAST=$(BUILD)/7_grt_fast.spef \
	  REPORT=$(REPORTS)/7_grt_shift_timing.txt $(OPENROAD) flow/mode_report.tcl

# The congestion map of the global routes, for judging a trial
congestion-map: grt
	$(OPENROAD_PYTHON) flow/congestion_map.py $(BUILD)/7_grt.odb $(REPORTS)/7_grt_congestion.png $(REPORTS)/7_grt_congestion_map.txt

# CI: the flow through global placement, its checks and the floorplan targets, all reported before it fails
ci-flow: global_place
	status=0; \
	INPUT=$(BUILD)/4_global_place.odb SDC_FILE=$(SDC_FILE) $(OPENROAD) flow/ci_checks.tcl || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/4_global_place.odb $(FLOORPLAN_CHECK) --before-spares || status=1; \
	( $(call expect_fail,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/4_global_place.odb $(FLOORPLAN_CHECK_OTHER) --before-spares,check_floorplan: FAIL DIE_SIDE is) ) || status=1; \
	exit $$status

# the settings that the floorplan check reads, and the outline that it holds them to
FLOORPLAN_CHECK = flow/flow.mk --outline release
# Held to the other configuration's outline, the check must fail.
FLOORPLAN_CHECK_OTHER = flow/flow.mk --outline small

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/5_place.odb $(FLOORPLAN_CHECK)

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def

# Tests and CI
# The README's test command is `make ci`. The function checks run beside the flow.
SIGNOFF = signoff run signoff/$(DESIGN).toml
# Every tests/*/run.sh, ul_backlog (the top-level bench's line_errors run at LINE_FIFO_DEPTH 16) among them
UNIT_TESTS = $(sort $(wildcard tests/*/run.sh))

.PHONY: test-units test-model test-scripts lockups signoff-function signoff-early ci ci-physical ci-small small-lock

test-units:
	@set -e; for test in $(UNIT_TESTS); do echo "== $$test"; bash $$test; done

test-model:
	$(PYTHON) -m pytest -q tests/model

# The lockup check must pass on the good case and fail on both bad ones.
test-scripts: test-current-density test-density-map test-rtl-standin test-topmetal2-space
	$(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist.v tests/cases/scan_lockups/chains.json
	! $(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist.v tests/cases/scan_lockups/chains_without_lockup.json
	! $(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist_capture_clock.v tests/cases/scan_lockups/chains.json
	$(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist_buffered.v tests/cases/scan_lockups/chains.json
	! $(PYTHON) scripts/list_lockups.py tests/cases/scan_lockups/netlist_buffer_elsewhere.v tests/cases/scan_lockups/chains.json

lockups: global_place
	$(OPENROAD_PYTHON) scripts/list_lockups.py $(BUILD)/4_global_place.odb $(BUILD)/scan/chains.json

signoff-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function -j 6

SIGNOFF_EARLY_OUT = build/signoff/early
signoff-early: ci-flow
	$(SIGNOFF) --early $(BUILD)/4_global_place.odb --out $(SIGNOFF_EARLY_OUT) -j 4

ci-physical: test-units test-model test-scripts four-state ci-flow lockups signoff-early

ci:
	$(MAKE) -j4 --output-sync=target signoff-function ci-physical

ci-small:
	$(MAKE) CONFIG=small small-lock signoff-early

small-lock:
	$(SIGNOFF) --only lock --out build/signoff/$(DESIGN)_small_lock -j 1

# One bench run alone, for instance TEST=realign_back or TEST=realign_back_ul, whose moves the
# sign-off run +test=offsets also makes
.PHONY: bench-run
bench-run:
	bash scripts/bench_run.sh $(TEST)

# Scan shift through every chain of the stitched placement
.PHONY: scan-sim

scan-sim: global_place
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/4_global_place.odb --chains $(BUILD)/scan/chains.json --build build/scan_sim

# Four-state reset check of the outputs, on the RTL or on a netlist (FOUR_STATE_NETLIST=path)
.PHONY: four-state

four-state:
	bash scripts/four_state_reset.sh $(FOUR_STATE_NETLIST)

# Sign-off: the whole flow to GDS, the command in both modes at every corner, and the project's own
# checks on the final database. Every check reports before the target fails.
include flow/gds.mk

SIGNOFF_OUT = build/signoff/$(DESIGN)
SIGNOFF_THREADS = 4
FINAL_ODB = $(BUILD)/final/$(DESIGN).odb

# The own checks judge the final database of the configuration.
CHECK_STAGE = gds
CHECK_FINAL = $(FINAL)
CHECK_ODB = $(FINAL_ODB)
CHECK_SIGNOFF = $(SIGNOFF_OUT)
CHECK_REPORTS = $(REPORTS)
CURRENT_CASES = tests/cases/current_density
CURRENT_CASE = $(OPENROAD_PYTHON) scripts/current_density.py --lef $(CURRENT_CASES)/tech.lef --def $(CURRENT_CASES)/grid.def
comma = ,
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out"; test $$status = 1 && echo "$$out" | grep -qF "$(2)"

.PHONY: test-density-map signoff signoff-small signoff-run rtl-standin test-rtl-standin record cw-read-slack check-floorplan-final signal-layers topmetal2-space test-topmetal2-space clock-report-final hold-share current-density lockups-final scan-sim-final \
        test-current-density test-hold-share

# runs/signoff.csv holds the figures that sign-off's record check compares with; this writes it again.
record: gds
	$(SIGNOFF) -D build=$(BUILD) --only slack,electrical,size,ir --record --out build/signoff/record -j $(SIGNOFF_THREADS)

# The whole run renews runs/signoff.csv, which is committed after it.
signoff-run: gds
	$(SIGNOFF) -D build=$(BUILD) --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS)

# The rtl check's items are 'tool:' rows in signoff/pending: on one database it has failed in whole
# runs and passed alone, for a cause not known (runs/release_9.rst, runs/release_10.rst). The command's rtl and equiv
# checks alone, on the same database, with a pending list without those rows, stand in and must pass.
RTL_STANDIN = bash scripts/rtl_standin.sh
RTL_STANDIN_THREADS = 2
RTL_STANDIN_NAME = $(DESIGN)
rtl-standin: gds
	$(RTL_STANDIN) build/rtl_standin/$(RTL_STANDIN_NAME) signoff/$(RTL_STANDIN_NAME).toml $(RTL_STANDIN_THREADS) -D build=$(BUILD)

# The stand-in must fail on a missing database and on a missing configuration.
test-rtl-standin:
	$(call expect_fail,$(RTL_STANDIN) build/rtl_standin/test_missing signoff/$(DESIGN).toml 2 -D build=build/no_such,rtl-standin: FAIL$(comma) signoff exited with 1)
	$(call expect_fail,$(RTL_STANDIN) build/rtl_standin/test_missing signoff/no_such.toml 2,no configuration at signoff/no_such.toml)

clock-report-final: $(CHECK_STAGE)
	$(PYTHON) scripts/clock_report.py $(CHECK_ODB) --report $(CHECK_REPORTS)/10_final_clocks.txt \
	  --spef slow=$(CHECK_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  --spef typ=$(CHECK_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  --spef fast=$(CHECK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# The control-word buffer read, an SRAM access and a 2:1 select in one cpri_tx cycle, has a target of its own.
cw-read-slack: $(CHECK_STAGE)
	INPUT=$(CHECK_ODB) SDC_FILE=$(SDC_FILE) SPEF=$(CHECK_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD) scripts/cw_read_slack.tcl > $(CHECK_REPORTS)/10_cw_read.txt; status=$$?; cat $(CHECK_REPORTS)/10_cw_read.txt; exit $$status

hold-share: $(CHECK_STAGE)
	$(OPENROAD_PYTHON) scripts/hold_share.py $(CHECK_ODB) --routed $(BUILD)/9_route.odb

current-density: $(CHECK_STAGE)
	$(OPENROAD_PYTHON) scripts/current_density.py $(CHECK_SIGNOFF)/ir --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --odb $(CHECK_ODB)

# Sign-off's top-layer item counts the bond pads' pins on TopMetal2, so this check of the routing itself
# stands in for it. It must fail when Metal5 is taken away.
signal-layers: $(CHECK_STAGE)
	$(PYTHON) scripts/signal_layers.py $(CHECK_FINAL)/$(DESIGN).def
	$(call expect_fail,$(PYTHON) scripts/signal_layers.py $(CHECK_FINAL)/$(DESIGN).def --layers Metal1$(comma)Metal2$(comma)Metal3$(comma)Metal4 --vias Via1$(comma)Via2$(comma)Via3,wires or vias outside the signal layers)

lockups-final: $(CHECK_STAGE)
	$(OPENROAD_PYTHON) scripts/list_lockups.py $(CHECK_ODB) $(BUILD)/scan_cts/chains.json

SCAN_SIM_FINAL = build/scan_sim_final
scan-sim-final: $(CHECK_STAGE)
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_ODB) --chains $(BUILD)/scan_cts/chains.json --build $(SCAN_SIM_FINAL)

# The density map must pass the good case and fail each bad one with its own reason.
DENSITY_CASE = $(KLAYOUT_PYTHON) scripts/density_map.py tests/cases/density_map
test-density-map:
	$(DENSITY_CASE)/pass.txt > /dev/null
	$(call expect_fail,$(DENSITY_CASE)/low_metal2.txt,M2.j 20.00% < 35%)
	$(call expect_fail,$(DENSITY_CASE)/overlap_metal2.txt,M2.j 30.00% < 35%)
	$(call expect_fail,$(DENSITY_CASE)/empty_corner_metal3.txt,M3Fil.h 3 of 9 windows under 25%)
	$(call expect_fail,$(DENSITY_CASE)/no_metal2.txt,no shapes on Metal2)
	$(call expect_fail,$(DENSITY_CASE)/not_a_layout.txt,cannot read)
	$(call expect_fail,$(DENSITY_CASE)/missing.txt,no layout at)

# Sign-off's drc runs the kit's TM2.bR, which marks no space between two wide TopMetal2 lines, so this
# check of the GDS stands in for it.
TOPMETAL2_SPACE = $(KLAYOUT_PYTHON) scripts/topmetal2_wide_space.py
topmetal2-space: $(CHECK_STAGE)
	$(TOPMETAL2_SPACE) $(CHECK_FINAL)/$(DESIGN).gds --topcell $(DESIGN)

# Each bad case must fail with its own reason.
TOPMETAL2_CASES = tests/cases/topmetal2_space
test-topmetal2-space:
	$(TOPMETAL2_SPACE) $(TOPMETAL2_CASES)/pass.txt > /dev/null
	$(call expect_fail,$(TOPMETAL2_SPACE) $(TOPMETAL2_CASES)/near_rails.txt,FAIL: 1 TM2.bR marker)
	$(call expect_fail,$(TOPMETAL2_SPACE) $(TOPMETAL2_CASES)/rail_beside_strap.txt,FAIL: 1 TM2.bR marker)
	$(call expect_fail,$(TOPMETAL2_SPACE) $(TOPMETAL2_CASES)/no_wide_line.txt,no TopMetal2 line wider than 5.0 um)
	$(call expect_fail,$(TOPMETAL2_SPACE) $(TOPMETAL2_CASES)/no_topmetal2.txt,no shapes on TopMetal2)
	$(call expect_fail,$(TOPMETAL2_SPACE) $(TOPMETAL2_CASES)/not_a_layout.txt,cannot read)
	$(call expect_fail,$(TOPMETAL2_SPACE) $(TOPMETAL2_CASES)/missing.txt,no layout at)

# Each bad case must fail with its own reason.
test-current-density:
	$(CURRENT_CASE) $(CURRENT_CASES)/pass
	$(call expect_fail,$(CURRENT_CASE) $(CURRENT_CASES)/over_limit,FAIL: 1 segment over the limit)
	$(call expect_fail,$(CURRENT_CASE) $(CURRENT_CASES)/unknown_layer,unknown layer Metal9)
	$(call expect_fail,$(CURRENT_CASE) $(CURRENT_CASES)/unreadable_line,cannot read the line)
	$(call expect_fail,$(CURRENT_CASE) $(CURRENT_CASES)/missing_column,no column 'Current')
	$(call expect_fail,$(CURRENT_CASE) $(CURRENT_CASES)/no_limit,Metal3 has no DCCURRENTDENSITY limit)
	$(call expect_fail,$(CURRENT_CASE) $(CURRENT_CASES)/no_current,no *.current.csv in)

test-hold-share: $(CHECK_STAGE)
	$(call expect_fail,$(OPENROAD_PYTHON) scripts/hold_share.py $(CHECK_ODB) --routed $(BUILD)/9_route.odb --limit 0.1,is not under 0.1%)
	$(call expect_fail,$(OPENROAD_PYTHON) scripts/hold_share.py $(CHECK_ODB) --routed $(BUILD)/9_route.odb --prefix eco_hold,no instance name starts with eco_hold)
	$(call expect_fail,$(OPENROAD_PYTHON) scripts/hold_share.py $(BUILD)/no_such.odb,no database at)
	$(call expect_fail,$(OPENROAD_PYTHON) scripts/hold_share.py $(CHECK_ODB) --routed $(BUILD)/9_route.odb --class-limit chain=0.1,class chain: 0.1)
	$(call expect_fail,$(OPENROAD_PYTHON) scripts/hold_share.py $(CHECK_ODB) --routed $(BUILD)/no_such.odb,no routed database at)

# The command's verdict comes first; the own checks follow on its parasitics and grid files, each
# reported before the target fails. signoff-one does so for the configuration of CONFIG.
OWN_CHECKS = clock-report-final cw-read-slack hold-share current-density signal-layers topmetal2-space lockups-final scan-sim-final \
             check-floorplan-final test-hold-share test-hold-report
SIGNOFF_BESIDE = signoff-run rtl-standin

.PHONY: signoff-one own-checks

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-one: gds
	status=0; \
	$(MAKE) -k -j2 --output-sync=target $(SIGNOFF_BESIDE) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# One configuration from an empty build folder: the level, or the derivative with CONFIG=small
signoff: signoff-one

# The derivative alone, from its synthesis to its sign-off and own checks (flow/small.mk)
signoff-small:
	$(MAKE) CONFIG=small signoff

# The spare groups' reach must also fail against a distance that the grid cannot meet.
check-floorplan-final: $(CHECK_STAGE)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(CHECK_ODB) $(FLOORPLAN_CHECK)
	$(call expect_fail,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(CHECK_ODB) $(FLOORPLAN_CHECK) --spare-distance 200,farther than 200 um)

include flow/handoff.mk

# The small-outline derivative: make CONFIG=small TARGET, or the targets that flow/small.mk names
ifeq ($(CONFIG),small)
include flow/small.mk
endif
