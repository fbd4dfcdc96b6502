ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_COPIED := rtl tb tests model models constraints flow scripts doc design.json Makefile
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)

eco-src: $(ECO)/src.done

# the patched copy's bench, which CI runs beside the frozen block's checks
eco-bench: $(ECO)/src.done
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_bench

# the copy keeps its own build folder, so its synthesis reruns only when its inputs change
eco-synth: $(ECO)/src.done
	$(MAKE) -C $(ECO_SRC) synth

$(ECO)/src.hash: FORCE
	@mkdir -p $(ECO)/logs
	@find $(ECO_COPIED) $(ECO_PATCHES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# every path in the copy's design.json gets the copy's folder in front
ECO_DESIGN_PATHS := def under: if type == "string" then $$root + . elif type == "array" then map($$root + .) else . end; \
  .files |= under | .inc |= under | .spec |= under | .model |= under | .flow.config |= under | .flow.sdc |= under \
  | .bench.files |= under | .bench.inc |= under | .bench.data |= under

# A hunk that needs fuzz or fails stops the rule.
# The bench runs from the repository's root and opens its vectors by relative path,
# so the copy's bench and design.json are pointed at the copy.
$(ECO)/src.done: $(ECO)/src.hash
	@echo "eco: source copy"
	@rm -f $@
	@mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/rtl.patch
	if [ -f eco/bench.patch ]; then \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/bench.patch; \
	fi
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py --out tests/cases > $(CURDIR)/$(ECO)/logs/vectors.log
	sed -i 's|"tests/cases/|"$(ECO_SRC)/tests/cases/|g' $(ECO_SRC)/tb/*.sv
	jq --arg root $(ECO_SRC)/ '$(ECO_DESIGN_PATHS)' $(ECO_SRC)/design.json > $(ECO)/design.json.new
	mv $(ECO)/design.json.new $(ECO_SRC)/design.json
	@touch $@

# The late change on the routed database: the patched copy is synthesized twice, by
# the frozen script for sign-off's comparison, and with the cut wires kept for the
# patch, which flow/eco.tcl takes from it. Each round keeps a hash of its inputs, and
# the rounds hash the keep netlist itself, so that a change to the copy's documents or
# benches redoes neither.
ECO_KEEP := $(ECO_SRC)/build/flow/synth_keep/dpd_reconf.v
hash_inputs_eco_keep = flow/eco_synth.tcl flow/settings.tcl $(ECO_SRC)/rtl/files.f $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/*.v)
hash_inputs_eco_route = $(FLOW)/finish.hash $(ECO_KEEP) flow/eco.tcl flow/eco_common.tcl scripts/eco_netlist.py scripts/spef_subset.py $(STAGE_COMMON)
hash_inputs_eco_fix = $(ECO)/route.hash flow/eco_fix.tcl flow/eco_extract.tcl flow/fix_extract.tcl flow/eco_common.tcl $(STAGE_COMMON)

eco: $(ECO)/final.gds $(ECO)/reports/final.png $(ECO)/reports/finish.rpt eco-synth

$(ECO)/keep.hash: FORCE $(ECO)/src.done
$(ECO)/route.hash: FORCE $(FLOW)/finish.hash $(ECO_KEEP)
$(ECO)/fix.hash: FORCE $(ECO)/route.hash
$(ECO)/keep.hash $(ECO)/route.hash $(ECO)/fix.hash:
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@sha256sum $(hash_inputs_eco_$(basename $(notdir $@))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# like run_step, with the logs and times under build/eco
define eco_step
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(CURDIR)/$(ECO)/logs/$(1).log 2>&1 || { tail -40 $(CURDIR)/$(ECO)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(ECO)/reports/times.txt
endef

$(ECO_KEEP): $(ECO)/keep.hash
	$(call eco_step,synth_keep,cd $(ECO_SRC) && yosys -c flow/eco_synth.tcl)

# patch, placement into the rooms, scan links, repair on estimates and the route
$(ECO)/route.odb: $(ECO)/route.hash | $(FLOW)/final.odb
	$(call eco_step,eco,$(OPENROAD) flow/eco.tcl)
	@cat $(ECO)/reports/eco_route.rpt

# repair on extracted parasitics, route, fill and the final views
$(ECO)/final.odb: $(ECO)/fix.hash | $(ECO)/route.odb
	$(call eco_step,eco_fix,$(OPENROAD) flow/eco_fix.tcl)
	@cat $(ECO)/reports/eco.rpt

# the same stream-out as the frozen GDS, with the layer file's LEF paths counted from
# build/eco, where the DEF is
$(ECO)/final.gds: $(ECO)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO)/klayout.lyt \
	  --reference-dir $(ECO) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(macro).lef)
	$(call eco_step,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=dpd_reconf \
	  -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= \
	  -rd out_file=$(ECO)/final.gds \
	  -rd tech_file=$(ECO)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

$(ECO)/picture.stamp: HASHED = flow/eco_picture.tcl
$(ECO)/reports/final.png: $(ECO)/final.odb $(ECO)/picture.stamp
	$(call eco_step,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco_picture.tcl)

# clock, SLVT and utilization reports of the final ECO database, as the finish stage
# writes them for the frozen one
$(ECO)/reports.stamp: HASHED = flow/eco_reports.tcl scripts/clock_report.tcl scripts/cell_report.tcl $(STAGE_COMMON)
$(ECO)/reports/finish.rpt: $(ECO)/final.odb $(ECO)/reports.stamp
	$(call eco_step,reports,$(OPENROAD) flow/eco_reports.tcl)
