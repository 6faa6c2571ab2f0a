# Final database and GDS with seal ring and fill
FINAL = $(BUILD)/final
GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(KIT_DIR)/sg13g2_io/gds/sg13g2_io.gds \
            $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
            $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(sram).gds)
GDS_SETTINGS = DESIGN LEF_FILES GDS_FILES PLATFORM_DIR THREADS FILL_GATPOLY_WIDTH

export GDS_FILES FILL_GATPOLY_WIDTH

.PHONY: gds

gds: eco
	$(STAGE) gds --outputs $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).gds $(REPORTS)/10_gds.txt $(REPORTS)/10_final.png $(REPORTS)/10_layout.png \
	  --inputs $(BUILD)/10_eco.odb flow/supplies.tcl flow/final.tcl flow/boxes.tcl flow/picture.py flow/gds.py flow/fill.py scripts/density_map.py flow/final_picture.py \
	  --settings $(GDS_SETTINGS) -- sh -c '\
	  mkdir -p $(FINAL) && \
	  INPUT=$(BUILD)/10_eco.odb OUTPUT=$(FINAL)/$(DESIGN).odb DEF=$(FINAL)/$(DESIGN).def BOXES=$(REPORTS)/10_final.boxes \
	    $(OPENROAD) flow/final.tcl && \
	  $(KLAYOUT_PYTHON) flow/picture.py $(REPORTS)/10_final.boxes $(REPORTS)/10_layout.png && \
	  DEF=$(FINAL)/$(DESIGN).def OUTPUT=$(FINAL)/$(DESIGN).gds REPORT=$(REPORTS)/10_gds.txt \
	    $(KLAYOUT_PYTHON) flow/gds.py && \
	  $(KLAYOUT_PYTHON) flow/final_picture.py $(FINAL)/$(DESIGN).gds $(PLATFORM_DIR)/sg13g2.lyp $(REPORTS)/10_final.png'
