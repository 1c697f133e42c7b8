# ------------------------------------------------------------------------------
# bench.mk
# Testbench runs of the register port's reset fix
# ------------------------------------------------------------------------------

.PHONY: port-reset-bench port-reset-sweep

PORT_RESET_BENCH_DIR  := $(PORT_RESET)/bench
PORT_RESET_CELLS      := $(PORT_RESET_BENCH_DIR)/cells.v

$(PORT_RESET_CELLS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(KIT_VERILOG) $@

# ------------------------------------------------------------------------------
# Directed case and reset runs
# ------------------------------------------------------------------------------

# The directed case and the patched testbench's runs that bear on resets, on
# the copy's RTL by default. On the 1.2 RTL (PORT_RESET_BENCH_RTL=build/overrun/rtl)
# they must fail. The logs of each RTL go to a folder of its own.
PORT_RESET_BENCH_RTL  ?= $(PORT_RESET)/rtl
PORT_RESET_RUNS       := core_reset reg_reset phase
PORT_RESET_BENCH_LOGS  = $(PORT_RESET_BENCH_DIR)/$(notdir $(patsubst %/rtl,%,$(PORT_RESET_BENCH_RTL)))
PORT_RESET_BENCH_SIM   = $(SIM_RUN) $(PORT_RESET_CELLS) $(MACRO_MODELS) $(sort $(wildcard $(PORT_RESET_BENCH_RTL)/*.sv)) \
                         $(PORT_RESET)/tb/csf_tb_pkg.sv

port-reset-bench: $(PORT_RESET)/design.json $(PORT_RESET_CELLS)
	@[ -n "$(wildcard $(PORT_RESET_BENCH_RTL)/*.sv)" ] || { echo "BENCH FAIL: no RTL in $(PORT_RESET_BENCH_RTL)"; exit 1; }
	@mkdir -p $(PORT_RESET_BENCH_LOGS)
	@failed=""; \
	log=$(PORT_RESET_BENCH_LOGS)/directed.log; \
	if ! { $(PORT_RESET_BENCH_SIM) --top port_reset_tb $(PORT_RESET)/tb/port_reset_tb.sv > $$log 2>&1 && \
	       grep -q '^BENCH PASS' $$log; }; then \
	    failed="$$failed directed"; grep -m1 '^ERROR' $$log || tail -3 $$log; \
	fi; \
	for run in $(PORT_RESET_RUNS); do \
	    log=$(PORT_RESET_BENCH_LOGS)/$$run.log; \
	    if ! { $(PORT_RESET_BENCH_SIM) --top csf_tb $(PORT_RESET)/tb/csf_tb.sv +test=$$run > $$log 2>&1 && \
	           grep -q '^BENCH PASS' $$log; }; then \
	        failed="$$failed $$run"; grep -m1 '^ERROR' $$log || tail -3 $$log; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(PORT_RESET_BENCH_RTL))"; exit 1; fi; \
	grep -h 'first ready' $(PORT_RESET_BENCH_LOGS)/directed.log; \
	echo "BENCH PASS directed $(PORT_RESET_RUNS) ($(PORT_RESET_BENCH_RTL))"

# ------------------------------------------------------------------------------
# Random starts
# ------------------------------------------------------------------------------

# The power-up runs from drawn register starts, for the 1.2 and 1.5 RTL, each
# with the 1.2 and the 1.5 testbench, assertions on. Every combination is
# built once and its seeds run four at a time. A seed counts under its first
# failure. The 1.2 testbench reports the outputs in reset with its own check
# (AXI ready or valid high during the register reset), which is counted as a
# handshake fault too. This runs outside CI.
PORT_RESET_SWEEP      := $(PORT_RESET)/sweep
PORT_RESET_SEEDS      ?= 3000
PORT_RESET_SWEEP_JOBS ?= 4
PORT_RESET_SWEEP_ARGS ?= +test=phase
RANDOM_STARTS_RUN     ?= tools/random_starts.sh

PORT_RESET_HANDSHAKE  := handshake output not low|AXI ready or valid high during the register reset
PORT_RESET_PHASE      := reg_clk_phase toggles while both resets are asserted

port-reset-sweep: $(PORT_RESET)/design.json $(OVERRUN)/design.json $(PORT_RESET_CELLS)
	@mkdir -p $(PORT_RESET_SWEEP)
	@for rtl in 1.2 1.5; do \
	    for bench in 1.2 1.5; do \
	        if [ $$rtl = 1.2 ]; then rtl_dir=$(OVERRUN)/rtl; else rtl_dir=$(PORT_RESET)/rtl; fi; \
	        if [ $$bench = 1.2 ]; then tb_dir=$(OVERRUN)/tb; else tb_dir=$(PORT_RESET)/tb; fi; \
	        echo "port-reset-sweep: RTL $$rtl, bench $$bench, seeds 1 to $(PORT_RESET_SEEDS)"; \
	        $(RANDOM_STARTS_RUN) --build $(PORT_RESET_SWEEP)/rtl$$rtl-bench$$bench --top csf_tb \
	            --seeds 1 $(PORT_RESET_SEEDS) --jobs $(PORT_RESET_SWEEP_JOBS) \
	            $(PORT_RESET_CELLS) $(MACRO_MODELS) $$(ls $$rtl_dir/*.sv | sort) $$tb_dir/csf_tb_pkg.sv $$tb_dir/csf_tb.sv \
	            -- $(PORT_RESET_SWEEP_ARGS) || exit 1; \
	    done; \
	done
	@{ \
	    echo "Random register starts, $(PORT_RESET_SWEEP_ARGS), seeds 1 to $(PORT_RESET_SEEDS), RTL assertions on"; \
	    echo ""; \
	    printf '%-5s  %-5s  %9s  %5s  %9s  %5s  %5s\n' RTL bench handshake phase assertion other pass; \
	    for combination in rtl1.2-bench1.2 rtl1.2-bench1.5 rtl1.5-bench1.2 rtl1.5-bench1.5; do \
	        awk -F'\t' -v name=$$combination \
	            -v handshake='$(PORT_RESET_HANDSHAKE)' -v phase='$(PORT_RESET_PHASE)' ' \
	            $$2 == "pass"                        { pass++ } \
	            $$2 == "assertion"                   { assertion++ } \
	            $$2 == "fail" && $$3 ~ handshake     { hand++; next } \
	            $$2 == "fail" && $$3 ~ phase         { ph++; next } \
	            $$2 == "fail"                        { other++ } \
	            END { split(name, part, "-"); sub("rtl", "", part[1]); sub("bench", "", part[2]); \
	                  printf "%-5s  %-5s  %9d  %5d  %9d  %5d  %5d\n", part[1], part[2], hand, ph, assertion, other, pass }' \
	            $(PORT_RESET_SWEEP)/$$combination/results.tsv; \
	    done; \
	} > $(PORT_RESET_SWEEP)/summary.txt
	@cat $(PORT_RESET_SWEEP)/summary.txt
