FLOW ?= build/flow

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest scan-shift-final

# chains traced and flushed on the placed database
scan-shift: $(FLOW)/place.odb
	scripts/scan_shift.sh

# chains traced and flushed on the final, routed database
scan-shift-final: $(FLOW)/final.gds
	DATABASE=$(FLOW)/final.odb DFT_WORK=build/dft/final scripts/scan_shift.sh

# X or Z on a control output after both resets, on the synthesized netlist
xcheck: $(FLOW)/synth/dpd_reconf.v
	scripts/xcheck.sh

# each check must fail on a bad copy: a chain that skips a flop, a ring reset left out
scan-shift-selftest: $(FLOW)/place.odb
	scripts/scan_shift.sh --break 7 | grep "^SCAN SHIFT FAIL"

xcheck-selftest: $(FLOW)/synth/dpd_reconf.v
	scripts/xcheck.sh --skip-reset ring | grep "^XCHECK FAIL"

# The finish figures pass on a copy of the reports whose results all read pass, and
# fail on that copy with one clock row failed, with the typical corner's row left
# out, and with the SLVT line left out.
.PHONY: figures-selftest
figures-selftest: $(FLOW)/final.gds
	rm -rf build/figures_selftest && mkdir -p build/figures_selftest
	for case in good clock corner slvt; do \
	  mkdir -p build/figures_selftest/$$case; \
	  cp $(FLOW)/reports/finish.rpt $(FLOW)/reports/finish_cells.rpt $(FLOW)/reports/finish_clock.rpt build/figures_selftest/$$case/; \
	  sed -i -E 's/^((clk|ring_clk) .*) (pass|FAIL)$$/\1 pass/' build/figures_selftest/$$case/finish_clock.rpt; \
	  sed -i -E 's/^(slvt_share_pct [0-9.]+, limit [0-9]+): (pass|FAIL)$$/\1: pass/' build/figures_selftest/$$case/finish_cells.rpt; \
	done
	sed -i -E '0,/^clk +slow .* pass$$/s/ pass$$/ FAIL/' build/figures_selftest/clock/finish_clock.rpt
	sed -i -E '/^clk +typical /d' build/figures_selftest/corner/finish_clock.rpt
	sed -i '/^slvt_share_pct/d' build/figures_selftest/slvt/finish_cells.rpt
	scripts/finish_figures.sh build/figures_selftest/good
	! scripts/finish_figures.sh build/figures_selftest/clock
	! scripts/finish_figures.sh build/figures_selftest/corner
	! scripts/finish_figures.sh build/figures_selftest/slvt
	@echo "figures selftest: passes on the good copy, fails on each bad one"

# Every row of a full capture through the workload's path, against the model.
# Its simulation takes a few minutes, so it stays outside CI.
LONG ?= build/long

long: vectors
	rm -rf $(LONG)
	mkdir -p $(LONG)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(LONG)/obj --top-module dpd_reconf_tb -o bench \
	  models/*.sv $(RTL_FILES) tb/dpd_reconf_tb.sv > $(LONG)/build.log 2>&1
	@start=$$(date +%s); \
	$(LONG)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 +test=long +period_ns=1.111 > $(LONG)/long.log 2>&1; \
	verdict=$$(grep -v "^- " $(LONG)/long.log | tail -1); \
	grep -q "BENCH FAIL" $(LONG)/long.log && verdict="BENCH FAIL"; \
	echo "long: $$verdict after $$(( $$(date +%s) - start )) s" > $(LONG)/result.txt; \
	grep -E "^(row span|FIGURE|BENCH)" $(LONG)/long.log; \
	cat $(LONG)/result.txt; \
	[ "$$verdict" = "BENCH PASS" ]

# The verdict check of make signoff passes on a log that ends in SIGNOFF PASS and
# fails on one that ends in SIGNOFF OPEN (which exits 0), on a missing log and with
# no log. CI runs it.
.PHONY: verdicts-selftest
verdicts-selftest:
	rm -rf build/verdicts_selftest && mkdir -p build/verdicts_selftest
	printf 'PASS  lock\nSIGNOFF PASS demo: 1 passed\n' > build/verdicts_selftest/pass.log
	printf 'OPEN  slack\nSIGNOFF OPEN demo (not signed off): 1 passed; open: slack\n' > build/verdicts_selftest/open.log
	scripts/verdicts.sh build/verdicts_selftest/pass.log
	! scripts/verdicts.sh build/verdicts_selftest/pass.log build/verdicts_selftest/open.log
	! scripts/verdicts.sh build/verdicts_selftest/missing.log
	! scripts/verdicts.sh
	@echo "verdicts selftest: passes on SIGNOFF PASS, fails on OPEN, a missing log and none"
