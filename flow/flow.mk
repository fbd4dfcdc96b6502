FLOW := build/flow
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

OPENROAD := openroad -no_init -exit
STAGES := floorplan macros pins taps grid scan gplace stitch repair place
STAGE_COMMON := flow/settings.tcl flow/open.tcl constraints/func.sdc constraints/shift.sdc constraints/common.tcl
RTL_FILES = $(shell sed -n 's/^[[:space:]]*\([^-+/#][^[:space:]]*\.s\?v\)[[:space:]]*$$/\1/p' rtl/files.f)

.PHONY: synth $(STAGES) flow-times feed-points picture-grid FORCE

synth: $(FLOW)/synth/dpd_reconf.v
$(foreach stage,$(STAGES),$(eval $(stage): $(FLOW)/$(stage).odb))
place: $(FLOW)/modes.done $(FLOW)/reports/place.png $(FLOW)/reports/grid_tracks.rpt $(FLOW)/reports/ir_place.rpt

# The checkout is laid anew in every session, so its dates mean nothing. Each stage
# keeps a hash of its inputs, and the file is rewritten only when the hash changes.
hash_inputs_synth = flow/settings.tcl flow/synth.tcl rtl/files.f $(RTL_FILES)
hash_inputs_floorplan = $(FLOW)/synth.hash flow/floorplan.tcl $(STAGE_COMMON)
previous_macros := floorplan
previous_pins := macros
previous_taps := pins
previous_grid := taps
previous_scan := grid
previous_gplace := scan
previous_stitch := gplace
previous_repair := stitch
previous_place := repair
$(foreach stage,$(filter-out floorplan,$(STAGES)),$(eval hash_inputs_$(stage) = $(FLOW)/$(previous_$(stage)).hash flow/$(stage).tcl $(STAGE_COMMON)))
$(FLOW)/floorplan.hash: $(FLOW)/synth.hash
$(foreach stage,$(filter-out floorplan,$(STAGES)),$(eval $(FLOW)/$(stage).hash: $(FLOW)/$(previous_$(stage)).hash))

$(FLOW)/%.hash: FORCE
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	@sha256sum $(hash_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The steps that only read a database (pictures, reports, mode checks, views) take
# their scripts through a stamp in the build, rewritten only when the content of the
# files in its HASHED changes, so that a new checkout does not redo them.
%.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HASHED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW)/modes.stamp: HASHED = flow/modes.tcl $(STAGE_COMMON)
$(FLOW)/grid_tracks.stamp: HASHED = scripts/check_floorplan.py scripts/feed_points.py signoff/dpd_reconf.sources.toml
$(FLOW)/ir.stamp: HASHED = flow/ir.tcl flow/settings.tcl
$(FLOW)/picture.stamp: HASHED = flow/picture.tcl
$(FLOW)/picture_grid.stamp: HASHED = flow/picture_grid.tcl

# Each step is timed into reports/times.txt, and its log is shown when it fails.
define run_step
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW)/logs/$(1).log 2>&1 || { tail -40 $(FLOW)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW)/reports/times.txt
endef

$(FLOW)/synth/dpd_reconf.v: $(FLOW)/synth.hash
	$(call run_step,synth,yosys -c flow/synth.tcl)
	@cat $(FLOW)/synth/cells.rpt

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.hash | $(FLOW)/synth/dpd_reconf.v
	$(call run_step,floorplan,$(OPENROAD) flow/floorplan.tcl)

define stage_rule
$(FLOW)/$(1).odb: $(FLOW)/$(1).hash | $(FLOW)/$(previous_$(1)).odb
	$$(call run_step,$(1),$(OPENROAD) flow/$(1).tcl)
endef
$(foreach stage,$(filter-out floorplan,$(STAGES)),$(eval $(call stage_rule,$(stage))))

# both modes on the placed design, with check_setup
$(FLOW)/modes.done: $(FLOW)/place.odb $(FLOW)/modes.stamp
	$(call run_step,func,MODE=func CHECKPOINT=place $(OPENROAD) flow/modes.tcl)
	$(call run_step,shift,MODE=shift CHECKPOINT=place $(OPENROAD) flow/modes.tcl)
	@touch $@

# Tracks that the grid's via stacks close, layer by layer, and the chip top's feed
# points, which the sign-off configuration includes and must match the grid.
$(FLOW)/reports/grid_tracks.rpt: $(FLOW)/grid.odb $(FLOW)/grid_tracks.stamp
	openroad -exit -no_init -python scripts/check_floorplan.py --tracks $(FLOW)/grid.odb > $@.new || { cat $@.new; exit 1; }
	openroad -exit -no_init -python scripts/feed_points.py --check $(FLOW)/grid.odb signoff/dpd_reconf.sources.toml >> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

feed-points: $(FLOW)/grid.odb
	openroad -exit -no_init -python scripts/feed_points.py $(FLOW)/grid.odb signoff/dpd_reconf.sources.toml

# the flow's own static drop, with the chip top's feed points
$(FLOW)/reports/ir_%.rpt: $(FLOW)/%.odb $(FLOW)/ir.stamp
	$(call run_step,ir_$*,IR_DB=$(FLOW)/$*.odb IR_STAGE=$* $(OPENROAD) flow/ir.tcl)
	@cat $@

$(FLOW)/reports/place.png: $(FLOW)/place.odb $(FLOW)/picture.stamp
	$(call run_step,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

flow-times:
	@awk '{ last[$$1] = $$2 } END { for (step in last) { print step, last[step]; total += last[step] } print "total", total }' $(FLOW)/reports/times.txt

$(FLOW)/reports/grid_closeup.png: $(FLOW)/grid.odb $(FLOW)/picture_grid.stamp
	$(call run_step,picture_grid,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture_grid.tcl)

picture-grid: $(FLOW)/reports/grid_closeup.png
