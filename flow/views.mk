VIEWS_DB ?= $(FLOW)/final.odb
VIEWS_NAME ?= frozen
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_OUT ?= build/views/$(VIEWS_NAME)
VIEWS_JOBS ?= 4

VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_INPUTS := $(VIEWS_OUT)/inputs.stamp
$(VIEWS_OUT)/inputs.stamp: HASHED = flow/views.tcl $(STAGE_COMMON)
views_base := $(VIEWS_OUT)/dpd_reconf
views_files := $(views_base).gds $(views_base).v $(views_base)_pg.v $(views_base).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(views_base)_$(corner).lib $(views_base)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(views_base)_$(mode).sdc)
views_checks := $(VIEWS_OUT)/reports/check.rpt $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/reports/check_$(mode).rpt)
views_openroad = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(OPENROAD) flow/views.tcl

# made by pattern rules, and kept even when only a check asks for them
.SECONDARY: $(views_files)

# Both databases are brought up to date first, the frozen block's and the late
# change's. The sessions of each then run side by side, at most VIEWS_JOBS of them,
# since each corner session holds about 2.3 GB.
views: $(FLOW)/final.odb $(FLOW)/final.gds $(ECO)/final.odb $(ECO)/final.gds
	@$(MAKE) --no-print-directory views-one VIEWS_DB=$(FLOW)/final.odb VIEWS_NAME=frozen
	@$(MAKE) --no-print-directory views-one VIEWS_DB=$(ECO)/final.odb VIEWS_NAME=eco

views-one: $(VIEWS_DB) $(VIEWS_GDS)
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-all
	@cat $(views_checks)

.PHONY: views-one views-all
views-all: $(views_files) $(views_checks)

# Like run_step, with the log beside the views. A failed step removes its outputs.
define views_step
	@echo "views $(VIEWS_NAME): $(1)"
	@mkdir -p $(VIEWS_OUT)/logs
	@start=$$(date +%s); \
	$(2) > $(VIEWS_OUT)/logs/$(1).log 2>&1 || { tail -40 $(VIEWS_OUT)/logs/$(1).log; rm -f $(3); exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(VIEWS_OUT)/logs/times.txt
endef

$(views_base).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(views_base).v $(views_base)_pg.v $(views_base).lef &: $(VIEWS_DB) $(VIEWS_INPUTS)
	$(call views_step,netlist,VIEWS_STEP=netlist $(views_openroad),$(views_base).v $(views_base)_pg.v $(views_base).lef)

$(views_base)_%.lib $(views_base)_%.spef: $(VIEWS_DB) $(VIEWS_INPUTS)
	$(call views_step,$*,VIEWS_STEP=timing VIEWS_CORNER=$* $(views_openroad),$(views_base)_$*.lib $(views_base)_$*.spef)

$(views_base)_%.sdc: $(views_base)_ss.spef $(VIEWS_DB) $(VIEWS_INPUTS)
	$(call views_step,$*,VIEWS_STEP=sdc MODE=$* $(views_openroad),$@)

# read-backs: abstract and models against the database, and each mode's SDC
$(VIEWS_OUT)/reports/check.rpt: $(views_base).lef $(foreach corner,$(VIEWS_CORNERS),$(views_base)_$(corner).lib) $(VIEWS_DB) $(VIEWS_INPUTS)
	$(call views_step,check,VIEWS_STEP=check $(views_openroad),$@)

$(VIEWS_OUT)/reports/check_%.rpt: $(views_base)_%.sdc $(VIEWS_DB) $(VIEWS_INPUTS)
	$(call views_step,check_$*,VIEWS_STEP=check_sdc MODE=$* $(views_openroad),$@)
