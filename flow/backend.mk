BACKEND_STAGES := cts groute route fix finish
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: $(BACKEND_STAGES) gds picture-final

$(foreach stage,cts groute route fix,$(eval $(stage): $(FLOW)/$(stage).odb))
finish: $(FLOW)/final.gds

hash_inputs_cts = $(FLOW)/place.hash flow/cts.tcl scripts/clock_report.tcl $(STAGE_COMMON)
hash_inputs_groute = $(FLOW)/cts.hash flow/groute.tcl $(STAGE_COMMON)
hash_inputs_route = $(FLOW)/groute.hash flow/route.tcl $(STAGE_COMMON)
hash_inputs_fix = $(FLOW)/route.hash flow/fix.tcl flow/fix_extract.tcl flow/eco_common.tcl flow/rail_taps.tcl $(STAGE_COMMON)
hash_inputs_finish = $(FLOW)/fix.hash flow/finish.tcl scripts/cell_report.tcl scripts/clock_report.tcl $(STAGE_COMMON)
previous_cts := place
previous_groute := cts
previous_route := groute
previous_fix := route
$(FLOW)/cts.hash: $(FLOW)/place.hash
$(FLOW)/groute.hash: $(FLOW)/cts.hash
$(FLOW)/route.hash: $(FLOW)/groute.hash
$(FLOW)/fix.hash: $(FLOW)/route.hash
$(FLOW)/finish.hash: $(FLOW)/fix.hash

$(foreach stage,cts groute route fix,$(eval $(call stage_rule,$(stage))))

$(FLOW)/final.odb: $(FLOW)/finish.hash | $(FLOW)/fix.odb
	$(call run_step,finish,$(OPENROAD) flow/finish.tcl)

# The layer file names its LEFs relative to the DEF's folder, as KLayout reads them
# from there. The SRAM macros have no layout in the kit and stay empty cells.
$(FLOW)/final.gds: $(FLOW)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW)/klayout.lyt \
	  --reference-dir $(FLOW) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(macro).lef)
	$(call run_step,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=dpd_reconf \
	  -rd in_def=$(FLOW)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= \
	  -rd out_file=$(FLOW)/final.gds \
	  -rd tech_file=$(FLOW)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

gds: $(FLOW)/final.gds

$(FLOW)/reports/final.png: $(FLOW)/final.odb $(FLOW)/picture.stamp
	$(call run_step,picture_final,PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

picture-final: $(FLOW)/reports/final.png
