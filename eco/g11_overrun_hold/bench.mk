# ------------------------------------------------------------------------------
# bench.mk
# Testbench runs of csf_g11's output hold and ID
# ------------------------------------------------------------------------------

.PHONY: g11-hold-bench g11-hold-released g11-hold-sweep

G11_HOLD_BENCH_DIR := $(G11_HOLD)/bench
G11_HOLD_CELLS     := $(G11_HOLD_BENCH_DIR)/cells.v
G11_HOLD_PLUSARGS  := +period_ns=0.909

$(G11_HOLD_CELLS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(KIT_VERILOG) $@

# ------------------------------------------------------------------------------
# Directed runs and the overrun, reset, ID and fill runs
# ------------------------------------------------------------------------------

# The copy's testbench on the copy's RTL by default, and the directed case of
# the register port reset on its own 1 ns clock. On the 1.7 RTL of the grade
# (G11_HOLD_BENCH_RTL=build/g11/rtl), which has neither the hold nor the new
# ID, the hold runs and the runs that read ID must fail. The reference
# model then checks that no output that an overrun could reach was marked
# valid, with the reach check of csf_c3's hold. That check needs no change at
# four columns, because the model gives the first output that a sample can
# reach from the ratio alone. The logs of each RTL go to a folder of their own.
G11_HOLD_BENCH_RTL  ?= $(G11_HOLD)/rtl
G11_HOLD_RUNS       := hold_boundary hold_clear hold_reg_reset hold_restart hold_spacing
G11_HOLD_OTHER_RUNS := registers core_reset reg_reset phase fill_edges fill_strobe
G11_HOLD_REACH      := eco/c3_overrun_hold/reach_check.py
G11_HOLD_BENCH_LOGS  = $(G11_HOLD_BENCH_DIR)/$(notdir $(patsubst %/rtl,%,$(G11_HOLD_BENCH_RTL)))
G11_HOLD_BENCH_SIM   = $(SIM_RUN) $(G11_HOLD_CELLS) $(MACRO_MODELS) $(sort $(wildcard $(G11_HOLD_BENCH_RTL)/*.sv)) \
                       $(G11_HOLD)/tb/csf_tb_pkg.sv

g11-hold-bench: $(G11_HOLD)/design.json $(G11_HOLD_CELLS)
	@[ -n "$(wildcard $(G11_HOLD_BENCH_RTL)/*.sv)" ] || { echo "BENCH FAIL: no RTL in $(G11_HOLD_BENCH_RTL)"; exit 1; }
	@rm -rf $(G11_HOLD_BENCH_LOGS)
	@mkdir -p $(G11_HOLD_BENCH_LOGS)
	@failed=""; \
	for run in $(G11_HOLD_RUNS) $(G11_HOLD_OTHER_RUNS); do \
	    log=$(G11_HOLD_BENCH_LOGS)/$$run.log; \
	    if ! { $(G11_HOLD_BENCH_SIM) --top csf_tb $(G11_HOLD)/tb/csf_tb.sv $(G11_HOLD_PLUSARGS) +test=$$run \
	               > $$log 2>&1 && grep -q '^BENCH PASS' $$log; }; then \
	        failed="$$failed $$run"; echo "$$run: $$(grep -m1 '^ERROR' $$log || tail -1 $$log)"; \
	    fi; \
	done; \
	log=$(G11_HOLD_BENCH_LOGS)/port_reset.log; \
	if ! { $(G11_HOLD_BENCH_SIM) --top port_reset_tb $(G11_HOLD)/tb/port_reset_tb.sv > $$log 2>&1 && \
	       grep -q '^BENCH PASS' $$log; }; then \
	    failed="$$failed port_reset"; echo "port_reset: $$(grep -m1 '^ERROR' $$log || tail -1 $$log)"; \
	fi; \
	python3 $(G11_HOLD_REACH) $(foreach run,$(G11_HOLD_RUNS),$(G11_HOLD_BENCH_LOGS)/$(run).log) \
	    > $(G11_HOLD_BENCH_LOGS)/reach.log 2>&1 || { failed="$$failed reach"; head -3 $(G11_HOLD_BENCH_LOGS)/reach.log; }; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(G11_HOLD_BENCH_RTL))"; exit 1; fi; \
	grep -h '^FIGURE' $(G11_HOLD_BENCH_LOGS)/hold_boundary.log; \
	grep -h 'after the sample that fills the history' $(G11_HOLD_BENCH_LOGS)/fill_*.log; \
	cat $(G11_HOLD_BENCH_LOGS)/reach.log; \
	echo "BENCH PASS $(G11_HOLD_RUNS) $(G11_HOLD_OTHER_RUNS) port_reset ($(G11_HOLD_BENCH_RTL))"

# ------------------------------------------------------------------------------
# Released runs
# ------------------------------------------------------------------------------

# Every run of the grade's release on the copy's RTL, with the copy's testbench
g11-hold-released: $(G11_HOLD)/design.json $(G11_HOLD_CELLS)
	@mkdir -p $(G11_HOLD_BENCH_DIR)/released
	@failed=""; \
	for run in $(G11_RUNS); do \
	    log=$(G11_HOLD_BENCH_DIR)/released/$$run.log; \
	    if ! { $(SIM_RUN) --top csf_tb $(G11_HOLD_CELLS) $(MACRO_MODELS) $(sort $(wildcard $(G11_HOLD)/rtl/*.sv)) \
	               $(G11_HOLD)/tb/csf_tb_pkg.sv $(G11_HOLD)/tb/csf_tb.sv $(G11_HOLD_PLUSARGS) +test=$$run > $$log 2>&1 && \
	           grep -q '^BENCH PASS' $$log; }; then \
	        failed="$$failed $$run"; echo "$$run: $$(grep -m1 '^ERROR' $$log || tail -1 $$log)"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(G11_HOLD)/rtl)"; exit 1; fi; \
	echo "BENCH PASS $(G11_RUNS) ($(G11_HOLD)/rtl)"

# ------------------------------------------------------------------------------
# Random starts
# ------------------------------------------------------------------------------

# The workload of the 1.7 and the 1.8 grade, each with its own testbench, from
# drawn register starts with the RTL assertions on. The power-up reset is the
# first core reset of the run, and a hold register drawn at 1 must be cleared
# by it. A seed counts under its first failure, and one that reports missing
# outputs or out_valid in a hold counts as held. This runs outside CI.
G11_HOLD_SWEEP      := $(G11_HOLD)/sweep
G11_HOLD_SEEDS      ?= 3000
G11_HOLD_SWEEP_JOBS ?= 3
G11_HOLD_SWEEP_ARGS ?= +test=workload $(G11_HOLD_PLUSARGS)

g11-hold-sweep: $(G11_HOLD)/design.json $(G11_HOLD_CELLS)
	@mkdir -p $(G11_HOLD_SWEEP)
	@for release in 1.7 1.8; do \
	    if [ $$release = 1.7 ]; then copy=$(G11); else copy=$(G11_HOLD); fi; \
	    echo "g11-hold-sweep: release $$release, seeds 1 to $(G11_HOLD_SEEDS)"; \
	    $(RANDOM_STARTS_RUN) --build $(G11_HOLD_SWEEP)/$$release --top csf_tb \
	        --seeds 1 $(G11_HOLD_SEEDS) --jobs $(G11_HOLD_SWEEP_JOBS) \
	        $(G11_HOLD_CELLS) $(MACRO_MODELS) $$(ls $$copy/rtl/*.sv | sort) $$copy/tb/csf_tb_pkg.sv $$copy/tb/csf_tb.sv \
	        -- $(G11_HOLD_SWEEP_ARGS) || exit 1; \
	done
	@{ \
	    echo "Random register starts, $(G11_HOLD_SWEEP_ARGS), seeds 1 to $(G11_HOLD_SEEDS), RTL assertions on"; \
	    echo ""; \
	    printf '%-8s  %9s  %5s  %5s  %5s\n' release assertion held other pass; \
	    for release in 1.7 1.8; do \
	        awk -F'\t' -v name=$$release ' \
	            $$2 == "pass"      { pass++ } \
	            $$2 == "assertion" { assertion++ } \
	            $$2 == "fail"      { if ($$3 ~ /outputs expected within|out_valid 1 in cycle/) held++; else other++ } \
	            END { printf "%-8s  %9d  %5d  %5d  %5d\n", name, assertion, held, other, pass }' \
	            $(G11_HOLD_SWEEP)/$$release/results.tsv; \
	    done; \
	} > $(G11_HOLD_SWEEP)/summary.txt
	@cat $(G11_HOLD_SWEEP)/summary.txt
