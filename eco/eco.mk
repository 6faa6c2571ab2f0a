# Release 1.3: the downlink entry sweep, made in metal on the release 1.2 database
# The Makefile no longer includes this file: rtl/ and tb/ hold the patched sources, and the level is
# synthesized from them. The recipe runs at commit c67def2.
# The release 1.2 sources stay as they are. The patches in eco/ go to a copy under $(ECO), which
# is synthesized for the equivalence check and signed off by signoff/$(DESIGN)_eco1.toml.
ECO = build/eco1
ECO_SOURCES = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_NETLIST = $(ECO)/synth/$(DESIGN).synth.v
ECO_FINAL = $(ECO)/final
ECO_FINAL_ODB = $(ECO_FINAL)/$(DESIGN).odb
ECO_REPORTS = $(ECO)/reports
ECO_SIGNOFF = signoff run signoff/$(DESIGN)_eco1.toml -D build=$(BUILD) -D eco=$(ECO)
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_eco1
ECO_STAGE = $(PYTHON) flow/stage.py --build $(ECO)

.PHONY: eco1-sources eco1-synth eco1-netlist eco1-route eco1-gds eco1-function eco1-signoff-run eco1-rtl-standin eco1-paths eco1-signoff

# the patched copy of the RTL and bench, and its design.json
eco1-sources:
	$(ECO_STAGE) sources --outputs $(ECO)/design.json \
	  --inputs design.json eco/design_json.py $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) -- sh -c '\
	  rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb design.json $(ECO_SOURCES)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; done && \
	  $(PYTHON) eco/design_json.py $(ECO_SOURCES) > $(ECO)/design.json'

# Synthesis of the copy, run inside it so that the synthesis script reads its design.json. The copy's
# content follows from the release RTL and the patches, so those are its inputs.
eco1-synth: eco1-sources
	$(ECO_STAGE) synth --outputs $(ECO_NETLIST) --inputs $(ECO)/design.json $(SYNTH_SCRIPT) $(ECO_PATCHES) $(RTL) --settings LINE_FIFO_DEPTH -- \
	  sh -c 'cd $(ECO_SOURCES) && SYNTH_NETLIST=$(CURDIR)/$(ECO_NETLIST) yosys -c $(CURDIR)/$(SYNTH_SCRIPT)'

# the fix in the netlist of the release database, from its spare groups
eco1-netlist: gds
	$(ECO_STAGE) netlist --outputs $(ECO)/1_netlist.odb $(ECO)/1_nets.txt $(ECO_REPORTS)/1_netlist.txt \
	  --inputs $(FINAL_ODB) eco/sweep_eco.py -- \
	  env INPUT=$(FINAL_ODB) OUTPUT=$(ECO)/1_netlist.odb NETS=$(ECO)/1_nets.txt REPORT=$(ECO_REPORTS)/1_netlist.txt \
	    $(OPENROAD_PYTHON) eco/sweep_eco.py

eco1-route: eco1-netlist
	$(ECO_STAGE) route --outputs $(ECO)/2_route.odb \
	  --inputs $(ECO)/1_netlist.odb $(ECO)/1_nets.txt $(SDC_FILE) flow/supplies.tcl flow/load.tcl eco/route_eco.tcl \
	  --settings $(PLACE_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) -- \
	  env INPUT=$(ECO)/1_netlist.odb OUTPUT=$(ECO)/2_route.odb NETS=$(ECO)/1_nets.txt SDC_FILE=$(SDC_FILE) REPORTS=$(ECO_REPORTS) \
	    openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/route_eco.tcl

# final database and GDS with seal ring and fill, by the release's own scripts
eco1-gds: eco1-route
	$(ECO_STAGE) gds --outputs $(ECO_FINAL_ODB) $(ECO_FINAL)/$(DESIGN).gds $(ECO_REPORTS)/10_gds.txt $(ECO_REPORTS)/10_final.png \
	    $(ECO_REPORTS)/eco_routes.png \
	  --inputs $(ECO)/2_route.odb $(ECO)/1_nets.txt flow/supplies.tcl flow/final.tcl flow/boxes.tcl flow/picture.py flow/gds.py flow/fill.py \
	    scripts/density_map.py flow/final_picture.py eco/eco_shapes.py eco/eco_picture.py \
	  --settings $(GDS_SETTINGS) -- sh -c '\
	  mkdir -p $(ECO_FINAL) && \
	  INPUT=$(ECO)/2_route.odb OUTPUT=$(ECO_FINAL_ODB) DEF=$(ECO_FINAL)/$(DESIGN).def BOXES=$(ECO_REPORTS)/10_final.boxes \
	    $(OPENROAD) flow/final.tcl && \
	  DEF=$(ECO_FINAL)/$(DESIGN).def OUTPUT=$(ECO_FINAL)/$(DESIGN).gds REPORT=$(ECO_REPORTS)/10_gds.txt \
	    $(KLAYOUT_PYTHON) flow/gds.py && \
	  $(KLAYOUT_PYTHON) flow/final_picture.py $(ECO_FINAL)/$(DESIGN).gds $(PLATFORM_DIR)/sg13g2.lyp $(ECO_REPORTS)/10_final.png && \
	  INPUT=$(ECO_FINAL_ODB) NETS=$(ECO)/1_nets.txt OUTPUT=$(ECO_REPORTS)/eco_shapes.json $(OPENROAD_PYTHON) eco/eco_shapes.py && \
	  $(KLAYOUT_PYTHON) eco/eco_picture.py $(ECO_FINAL)/$(DESIGN).gds $(PLATFORM_DIR)/sg13g2.lyp $(ECO_REPORTS)/eco_shapes.json \
	    $(ECO_REPORTS)/eco_routes.png'

# what CI runs of the ECO's configuration
eco1-function: eco1-sources
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/eco1_function -j 6

eco1-signoff-run: eco1-gds eco1-synth
	$(ECO_SIGNOFF) --record --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_THREADS)

# the stand-in for the rtl check's 'tool:' rows on the ECO database (scripts/rtl_standin.sh)
eco1-rtl-standin: eco1-gds eco1-synth
	$(RTL_STANDIN) build/rtl_standin/$(DESIGN)_eco1 signoff/$(DESIGN)_eco1.toml $(RTL_STANDIN_THREADS) -D build=$(BUILD) -D eco=$(ECO)

# The changed nets' timing in both modes at every corner, read from the ECO sign-off run's own layout
# and parasitics, for the release record (eco/eco_paths.tcl).
eco1-paths:
	set -e; for dir in $(ECO_SIGNOFF_OUT)/timing/*/*; do \
	  mode=$$(basename $$(dirname $$dir)); corner=$$(basename $$dir); \
	  env SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) MODE=$$mode CORNER=$$corner NETLIST_REPORT=$(ECO_REPORTS)/1_netlist.txt \
	    OUTPUT=$(ECO_REPORTS)/paths_$${mode}_$${corner}.tsv $(OPENROAD) eco/eco_paths.tcl; \
	done

# The ECO's verdict, then the own checks on its database, each reported before the target fails.
ECO_CHECK_VARIABLES = CHECK_STAGE=eco1-gds CHECK_FINAL=$(ECO_FINAL) CHECK_ODB=$(ECO_FINAL_ODB) CHECK_SIGNOFF=$(ECO_SIGNOFF_OUT) \
                      CHECK_REPORTS=$(ECO_REPORTS) HANDOFF=$(ECO)/handoff SCAN_SIM_FINAL=build/scan_sim_eco1
eco1-signoff: eco1-gds
	status=0; \
	$(MAKE) -k -j2 --output-sync=target eco1-signoff-run eco1-rtl-standin || status=1; \
	$(MAKE) eco1-paths || { echo "signoff: the changed nets' timing could not be read"; status=1; }; \
	$(MAKE) own-checks $(ECO_CHECK_VARIABLES) || status=1; \
	exit $$status
