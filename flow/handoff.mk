# Hand-off views of the final database and sign-off's parasitics
HANDOFF = $(BUILD)/handoff
PARASITICS = $(CHECK_SIGNOFF)/parasitics
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
LIBS_typ_1p20V_25C = $(TYP_LIB_FILES)
LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
SDC_func = $(SDC_FILE)
SDC_shift = $(SHIFT_SDC_FILE)
PAD_CASES = tests/cases/pad_map
PAD_MAP_RST = doc/pad_map.rst
PAD_MAP_TITLE = Pad map

# The views name the commit that they were built from. Files under runs/ and the pad map are outputs
# that the release steps rewrite (signoff --record writes runs/signoff.csv), so only a change to any
# other tracked file marks the build dirty.
HANDOFF_COMMIT := $(shell git rev-parse --short=7 HEAD)$(shell git status --porcelain --untracked-files=no -- . ':(exclude)runs' ':(exclude)doc/pad_map.rst' ':(exclude)doc/pad_map_small.rst' | grep -q . && echo -dirty)
PAD_CASE = $(PYTHON) scripts/pad_map.py --lef $(LEF_FILES) --

# The pad map goes to the hand-off and, as a table, to doc/. Each bad case must fail with its own reason.
define pad_map
mkdir -p $(HANDOFF)
$(PYTHON) scripts/pad_map.py $(CHECK_FINAL)/$(DESIGN).def --lef $(LEF_FILES) \
  --csv $(HANDOFF)/$(DESIGN)_pads.csv --rst $(PAD_MAP_RST) --title "$(PAD_MAP_TITLE)" --run "commit $(HANDOFF_COMMIT)"
$(PAD_CASE) $(PAD_CASES)/good.def
$(call expect_fail,$(PAD_CASE) $(PAD_CASES)/no_bond_pad.def,u_pad_b has no bond pad beside it)
$(call expect_fail,$(PAD_CASE) $(PAD_CASES)/port_without_pad.def,the port d is on 0 pads)
$(call expect_fail,$(PAD_CASE) $(PAD_CASES)/unreadable_component.def,cannot read the component)
$(call expect_fail,$(PAD_CASE) $(PAD_CASES)/pad_on_two_nets.def,u_pad_b is on stray but its bond pad on b)
endef

# A view that is missing, empty or without its key text fails the hand-off.
check_view = { test -s $(HANDOFF)/$(1) && grep -qaF '$(2)' $(HANDOFF)/$(1); } || { echo "handoff: $(1) is missing, empty or holds no '$(2)'"; status=1; };

.PHONY: handoff handoff-small handoff-views handoff-check pad-map test-hold-report

handoff: gds
	$(MAKE) handoff-views

# the derivative's views from its own database (flow/small.mk)
handoff-small:
	$(MAKE) CONFIG=small gds
	$(MAKE) CONFIG=small handoff-views

# Sign-off extracts its parasitics from the final database, so they must be younger than it.
handoff-views:
	@for corner in $(HANDOFF_CORNERS); do \
	  test -s $(PARASITICS)/$$corner.spef || { echo "handoff: no $(PARASITICS)/$$corner.spef, run make signoff first"; exit 1; }; \
	  test $(PARASITICS)/$$corner.spef -nt $(CHECK_ODB) || { echo "handoff: $(PARASITICS)/$$corner.spef is older than $(CHECK_ODB)"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)

	cp $(CHECK_FINAL)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(PARASITICS)/$(corner).spef $(HANDOFF)/$(DESIGN)_$(corner).spef &&) true

	INPUT=$(CHECK_ODB) HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff.tcl
	# one session for each model, with one corner loaded, so that no corner's delays reach another's view
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  env CORNER_LIB_FILES="$(LIBS_$(corner))" INPUT=$(CHECK_ODB) SPEF=$(PARASITICS)/$(corner).spef \
	    SDC_FILE=$(SDC_$(mode)) MODE=$(mode) CORNER=$(corner) OUTPUT=$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib SDC_OUTPUT= \
	    $(OPENROAD) flow/handoff_model.tcl &&)) true
	$(foreach mode,$(HANDOFF_MODES),\
	  env CORNER_LIB_FILES="$(LIBS_slow_1p08V_125C)" INPUT=$(CHECK_ODB) SPEF=$(PARASITICS)/slow_1p08V_125C.spef \
	    SDC_FILE=$(SDC_$(mode)) MODE=$(mode) CORNER=slow_1p08V_125C OUTPUT= SDC_OUTPUT=$(HANDOFF)/$(DESIGN)_$(mode).sdc \
	    $(OPENROAD) flow/handoff_model.tcl &&) true

	$(pad_map)
	$(PYTHON) scripts/hold_report.py $(CHECK_ODB) --routed $(BUILD)/9_route.odb \
	  --spef slow=$(PARASITICS)/slow_1p08V_125C.spef \
	  --spef typ=$(PARASITICS)/typ_1p20V_25C.spef \
	  --spef fast=$(PARASITICS)/fast_1p32V_m40C.spef \
	  --sdc func=$(SDC_FILE) --sdc shift=$(SHIFT_SDC_FILE) \
	  --report $(HANDOFF)/$(DESIGN)_hold.txt
	{ echo "Bonobo-IWF hand-off views, built from commit $(HANDOFF_COMMIT)"; \
	  cd $(HANDOFF) && ls | grep -v -e SHA256SUMS -e '$(DESIGN)_handoff.txt'; } > $(HANDOFF)/$(DESIGN)_handoff.txt
	$(MAKE) handoff-check

pad-map: $(CHECK_STAGE)
	$(pad_map)

handoff-check:
	@status=0; \
	$(call check_view,$(DESIGN).gds,$(DESIGN)) \
	cmp -s $(CHECK_FINAL)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).gds || { echo "handoff: the GDS differs from $(CHECK_FINAL)/$(DESIGN).gds"; status=1; }; \
	$(call check_view,$(DESIGN).lef,MACRO $(DESIGN)) \
	$(call check_view,$(DESIGN).v,module $(DESIGN)) \
	$(call check_view,$(DESIGN).pg.v,module $(DESIGN)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call check_view,$(DESIGN)_$(corner).spef,*DESIGN "$(DESIGN)")) \
	$(foreach mode,$(HANDOFF_MODES),$(call check_view,$(DESIGN)_$(mode).sdc,create_clock) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call check_view,$(DESIGN)_$(mode)_$(corner).lib,cell ("$(DESIGN)")))) \
	$(call check_view,$(DESIGN)_pads.csv,Pad$(comma)Side) \
	$(call check_view,$(DESIGN)_hold.txt,Hold cells by class) \
	$(call check_view,$(DESIGN)_handoff.txt,built from commit) \
	! grep -q -- '-dirty' $(HANDOFF)/$(DESIGN)_handoff.txt || { echo "handoff: built from a tree with changed inputs"; status=1; }; \
	grep -qF "$$(head -1 $(HANDOFF)/$(DESIGN)_handoff.txt | awk '{print $$NF}')" $(PAD_MAP_RST) || { echo "handoff: $(PAD_MAP_RST) names another commit"; status=1; }; \
	head -1 $(PAD_MAP_RST) | grep -qF "Generated by scripts/pad_map.py" || { echo "handoff: $(PAD_MAP_RST) is not generated"; status=1; }; \
	test $$status = 0 && (cd $(HANDOFF) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS) && echo "handoff: every view is in $(HANDOFF)"; \
	exit $$status

# The hold report must fail when a section has no paths or a parasitics file is missing.
test-hold-report: $(CHECK_STAGE)
	$(call expect_fail,$(PYTHON) scripts/hold_report.py $(CHECK_ODB) --routed $(BUILD)/9_route.odb --sdc func=tests/cases/hold_report/func_without_rp3_rx.sdc \
	  --spef $(PARASITICS)/slow_1p08V_125C.spef --report $(BUILD)/reports/hold_report_case.txt,no hold path at rp3_rx_data[0])
	$(call expect_fail,$(PYTHON) scripts/hold_report.py $(CHECK_ODB) --routed $(BUILD)/9_route.odb --spef slow=$(PARASITICS)/slow_1p08V_125C.spef \
	  --spef typ=$(PARASITICS)/typ_1p20V_25C.spef --spef fast=$(BUILD)/no_such.spef --report $(BUILD)/reports/hold_report_case.txt,no_such.spef is missing)
