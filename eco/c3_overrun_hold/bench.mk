# ------------------------------------------------------------------------------
# bench.mk
# Testbench runs of csf_c3's output hold after an overrun
# ------------------------------------------------------------------------------

.PHONY: c3-hold-bench

C3_HOLD_BENCH_DIR  := $(C3_HOLD)/bench
C3_HOLD_CELLS      := $(C3_HOLD_BENCH_DIR)/cells.v

$(C3_HOLD_CELLS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(KIT_VERILOG) $@

# ------------------------------------------------------------------------------
# Directed runs and the overrun and reset runs
# ------------------------------------------------------------------------------

# The hold runs and the patched testbench's runs that bear on overruns and
# resets, on the copy's RTL by default. On the 1.4 RTL of the derivative
# (C3_HOLD_BENCH_RTL=build/c3/rtl), which has no hold, the hold runs must
# fail. The hold runs report each overrun, and the reference model then
# checks that no output that the overrun could reach was marked valid. The
# logs of each RTL go to a folder of their own.
C3_HOLD_BENCH_RTL  ?= $(C3_HOLD)/rtl
C3_HOLD_RUNS       := hold_boundary hold_clear hold_reg_reset hold_restart hold_spacing
C3_HOLD_OTHER_RUNS := registers core_reset reg_reset phase
C3_HOLD_BENCH_LOGS  = $(C3_HOLD_BENCH_DIR)/$(notdir $(patsubst %/rtl,%,$(C3_HOLD_BENCH_RTL)))
C3_HOLD_BENCH_SIM   = $(SIM_RUN) --top csf_tb $(C3_HOLD_CELLS) $(MACRO_MODELS) \
                      $(sort $(wildcard $(C3_HOLD_BENCH_RTL)/*.sv)) $(C3_HOLD)/tb/csf_tb_pkg.sv $(C3_HOLD)/tb/csf_tb.sv

c3-hold-bench: $(C3_HOLD)/design.json $(C3_HOLD_CELLS)
	@[ -n "$(wildcard $(C3_HOLD_BENCH_RTL)/*.sv)" ] || { echo "BENCH FAIL: no RTL in $(C3_HOLD_BENCH_RTL)"; exit 1; }
	@rm -rf $(C3_HOLD_BENCH_LOGS)
	@mkdir -p $(C3_HOLD_BENCH_LOGS)
	@failed=""; \
	for run in $(C3_HOLD_RUNS) $(C3_HOLD_OTHER_RUNS); do \
	    log=$(C3_HOLD_BENCH_LOGS)/$$run.log; \
	    if ! { $(C3_HOLD_BENCH_SIM) +test=$$run > $$log 2>&1 && grep -q '^BENCH PASS' $$log; }; then \
	        failed="$$failed $$run"; grep -m1 '^ERROR' $$log || tail -3 $$log; \
	    fi; \
	done; \
	python3 $(C3_HOLD_ECO)/reach_check.py $(foreach run,$(C3_HOLD_RUNS),$(C3_HOLD_BENCH_LOGS)/$(run).log) \
	    > $(C3_HOLD_BENCH_LOGS)/reach.log 2>&1 || { failed="$$failed reach"; head -3 $(C3_HOLD_BENCH_LOGS)/reach.log; }; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(C3_HOLD_BENCH_RTL))"; exit 1; fi; \
	grep -h '^FIGURE' $(C3_HOLD_BENCH_LOGS)/hold_boundary.log; \
	cat $(C3_HOLD_BENCH_LOGS)/reach.log; \
	echo "BENCH PASS $(C3_HOLD_RUNS) $(C3_HOLD_OTHER_RUNS) ($(C3_HOLD_BENCH_RTL))"

# ------------------------------------------------------------------------------
# Random starts
# ------------------------------------------------------------------------------

# The power-up runs of the 1.4 and the 1.6 derivative, each with its own
# testbench, from drawn register starts with the RTL assertions on. A seed
# counts under its first failure. The top's assertion on equal outputs of two
# full paths fired from some starts before the first core reset in 1.4, and
# 1.6 holds it off until then. This runs outside CI.
C3_HOLD_SWEEP      := $(C3_HOLD)/sweep
C3_HOLD_SEEDS      ?= 3000
C3_HOLD_SWEEP_JOBS ?= 4
C3_HOLD_SWEEP_ARGS ?= +test=phase

.PHONY: c3-hold-sweep

c3-hold-sweep: $(C3_HOLD)/design.json $(C3)/design.json $(C3_HOLD_CELLS)
	@mkdir -p $(C3_HOLD_SWEEP)
	@for release in 1.4 1.6; do \
	    if [ $$release = 1.4 ]; then copy=$(C3); else copy=$(C3_HOLD); fi; \
	    echo "c3-hold-sweep: release $$release, seeds 1 to $(C3_HOLD_SEEDS)"; \
	    $(RANDOM_STARTS_RUN) --build $(C3_HOLD_SWEEP)/$$release --top csf_tb \
	        --seeds 1 $(C3_HOLD_SEEDS) --jobs $(C3_HOLD_SWEEP_JOBS) \
	        $(C3_HOLD_CELLS) $(MACRO_MODELS) $$(ls $$copy/rtl/*.sv | sort) $$copy/tb/csf_tb_pkg.sv $$copy/tb/csf_tb.sv \
	        -- $(C3_HOLD_SWEEP_ARGS) || exit 1; \
	done
	@{ \
	    echo "Random register starts, $(C3_HOLD_SWEEP_ARGS), seeds 1 to $(C3_HOLD_SEEDS), RTL assertions on"; \
	    echo ""; \
	    printf '%-8s  %9s  %5s  %5s\n' release assertion other pass; \
	    for release in 1.4 1.6; do \
	        awk -F'\t' -v name=$$release ' \
	            $$2 == "pass"      { pass++ } \
	            $$2 == "assertion" { assertion++ } \
	            $$2 == "fail"      { other++ } \
	            END { printf "%-8s  %9d  %5d  %5d\n", name, assertion, other, pass }' \
	            $(C3_HOLD_SWEEP)/$$release/results.tsv; \
	    done; \
	} > $(C3_HOLD_SWEEP)/summary.txt
	@cat $(C3_HOLD_SWEEP)/summary.txt
