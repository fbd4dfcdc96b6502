SHELL := /bin/bash
CONFIG := signoff/dpd_reconf.toml
# Placement and routing results depend on the thread count, so every run, CI and the
# whole sign-off included, uses the same eight.
THREADS ?= 8
SIGNOFF_CORES ?= 6
# make signoff runs the two configurations side by side; at six jobs each their drc
# checks together ran the machine's 47 GB down to 2.6 GB free (release run W7's first
# attempt), at four each the least free was 10.6 GB (its resume)
SIGNOFF_PAIR_CORES ?= 4
# make signoff's recipe reaches the final checks through this variable, not $(MAKE)
# itself, so that `make -n signoff` prints the recipe instead of running it (make runs
# every recipe line that names $(MAKE) even under -n; one such dry run started both
# sign-off runs again in W7's build)
SIGNOFF_SUBMAKE = $(MAKE) --no-print-directory
export TMPDIR ?= /tmp

.PHONY: all check vectors schedule bench mutants early floorplan-check signoff final-checks final-checks-eco views eco-src eco-synth eco-bench eco long clean
.PHONY: formal-mutants formal-mutants-selftest

all: place

include flow/flow.mk
include flow/checks.mk
-include flow/backend.mk
-include flow/eco.mk
-include flow/views.mk

# test vectors are committed; this regenerates them and fails on any difference
vectors:
	mkdir -p build/vectors
	python3 tests/cases/gen_cases.py --out build/vectors >/dev/null
	diff -r -q --exclude=gen_cases.py --exclude=__pycache__ --exclude='*_tb.sv' --exclude='*_cells.v' build/vectors tests/cases
	python3 model/dpd_model.py --check

schedule:
	python3 model/schedule.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/mutants

early: place
	signoff run $(CONFIG) --early build/flow/place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

floorplan-check: place
	openroad -exit -no_init -python scripts/check_floorplan.py build/flow/place.odb
	openroad -exit -no_init -python scripts/check_floorplan.py --selftest build/flow/place.odb

# the landing check that CI runs; mutants, the patched copy's bench and the flow run
# side by side, and so do the checks of the placed database
check: vectors verdicts-selftest
	$(MAKE) -j4 mutants place eco-bench
	$(MAKE) -j2 early floorplan-check

# The whole sign-off of both databases: every stage of the frozen block to GDS, the
# late change's rounds on it, then the command on each configuration and the project's
# own checks of what it does not measure. The two sign-off runs go side by side. Every
# check runs even when an earlier one fails, and the target fails if any did, or if a
# verdict is other than SIGNOFF PASS (an OPEN verdict exits 0; run W6). RECORD=1
# also writes both configurations' rows of runs/signoff.csv (--record).
ECO_CONFIG := signoff/dpd_reconf_eco.toml

signoff: $(FLOW)/final.gds $(FLOW)/reports/final.png eco
	@failed=""; \
	signoff run $(CONFIG) -j $(SIGNOFF_PAIR_CORES) $(if $(RECORD),--record) > build/signoff_frozen.log 2>&1 & frozen=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_PAIR_CORES) $(if $(RECORD),--record) > build/signoff_eco.log 2>&1 & late=$$!; \
	wait $$frozen || failed="$$failed signoff"; \
	wait $$late || failed="$$failed signoff-eco"; \
	scripts/verdicts.sh build/signoff_frozen.log build/signoff_eco.log || failed="$$failed verdicts"; \
	$(SIGNOFF_SUBMAKE) final-checks || failed="$$failed final-checks"; \
	$(SIGNOFF_SUBMAKE) final-checks-eco || failed="$$failed final-checks-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# scan shift through every chain of the final netlist, four-state reset check, and the
# clock, SLVT and utilization figures that the finish stage reports
final-checks: $(FLOW)/final.gds
	@failed=""; \
	DATABASE=$(FLOW)/final.odb CHAINS=$(FLOW)/reports/scan_chains_fix.txt DFT_WORK=build/dft/final scripts/scan_shift.sh || failed="$$failed scan-shift"; \
	scripts/xcheck.sh || failed="$$failed xcheck"; \
	scripts/finish_figures.sh $(FLOW)/reports || failed="$$failed figures"; \
	if [ -n "$$failed" ]; then echo "final checks: failed:$$failed"; exit 1; fi; \
	echo "final checks: pass"

# the same checks on the ECO database, with its chains and the patched copy's netlist
final-checks-eco: $(ECO)/final.gds $(ECO)/reports/finish.rpt eco-synth
	@failed=""; \
	DATABASE=$(ECO)/final.odb CHAINS=$(ECO)/reports/scan_chains_eco.txt DFT_WORK=build/dft/eco scripts/scan_shift.sh || failed="$$failed scan-shift"; \
	NETLIST=$(ECO_SRC)/build/flow/synth/dpd_reconf.v DFT_WORK=build/dft/eco scripts/xcheck.sh || failed="$$failed xcheck"; \
	scripts/finish_figures.sh $(ECO)/reports || failed="$$failed figures"; \
	if [ -n "$$failed" ]; then echo "final checks (ECO): failed:$$failed"; exit 1; fi; \
	echo "final checks (ECO): pass"

# formal checks of sign-off's surviving mutants against the RTL, and their self-test on
# five controls that must each give a counterexample
formal-mutants:
	python3 tests/formal/mutant_equivalence.py

formal-mutants-selftest:
	python3 tests/formal/mutant_equivalence.py --selftest

# the invariants of the original design that the mutant checks assume
.PHONY: formal-invariants
formal-invariants:
	python3 tests/formal/mutant_equivalence.py --invariants

clean:
	rm -rf build/*
