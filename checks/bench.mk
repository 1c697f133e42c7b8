# ------------------------------------------------------------------------------
# bench.mk
# Directed testbench runs of each product
# ------------------------------------------------------------------------------

ifndef LEAKAGE_COPY
ifndef C3_COPY
ifndef G11_COPY
ifndef BLOCK_COPY

.PHONY: bench c3-bench g11-bench

BENCH_DIR   := build/bench
BENCH_CELLS := $(BENCH_DIR)/cells.v

$(BENCH_CELLS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(KIT_VERILOG) $@

# Runs of csf_tb on a product's copy: $(1) copy, $(2) runs, $(3) plusargs,
# $(4) log folder. Each run passes only with its BENCH PASS line, and the
# failing runs are collected in the shell variable failed.
define BENCH_RUNS
	for run in $(2); do \
	    log=$(4)/$$run.log; \
	    if ! { $(SIM_RUN) --top csf_tb $(BENCH_CELLS) $(MACRO_MODELS) $$(ls $(1)/rtl/*.sv | sort) \
	               $(1)/tb/csf_tb_pkg.sv $(1)/tb/csf_tb.sv $(3) +test=$$run > $$log 2>&1 && \
	           grep -q '^BENCH PASS' $$log; }; then \
	        failed="$$failed $$run"; echo "$$run: $$(grep -m1 '^ERROR' $$log || tail -1 $$log)"; \
	    fi; \
	done
endef

# The directed case of the register port reset, on its own 1 ns clock: $(1)
# copy, $(2) log folder
define PORT_RESET_RUN
	log=$(2)/port_reset.log; \
	if ! { $(SIM_RUN) --top port_reset_tb $(BENCH_CELLS) $(MACRO_MODELS) $$(ls $(1)/rtl/*.sv | sort) \
	           $(1)/tb/csf_tb_pkg.sv $(1)/tb/port_reset_tb.sv > $$log 2>&1 && grep -q '^BENCH PASS' $$log; }; then \
	    failed="$$failed port_reset"; echo "port_reset: $$(grep -m1 '^ERROR' $$log || tail -1 $$log)"; \
	fi
endef

# The reference model checks that no output that an overrun could reach was
# marked valid in the hold runs: $(1) log folder
HOLD_RUNS := hold_boundary hold_clear hold_reg_reset hold_restart hold_spacing

define REACH_CHECK
	python3 checks/reach_check.py $(foreach run,$(HOLD_RUNS),$(1)/$(run).log) > $(1)/reach.log 2>&1 || \
	    { failed="$$failed reach"; head -3 $(1)/reach.log; }
endef

# ------------------------------------------------------------------------------
# csf
# ------------------------------------------------------------------------------

# The runs of the history flag at a load and of the detectors at a ratio
# change, those that bear on overruns and resets, and the directed case of the
# register port reset
CSF_BENCH_RUNS := load_flag detector_ratio registers core_reset reg_reset phase

bench: $(BLOCK)/design.json $(BENCH_CELLS)
	@rm -rf $(BENCH_DIR)/csf && mkdir -p $(BENCH_DIR)/csf
	@failed=""; \
	$(call BENCH_RUNS,$(BLOCK),$(CSF_BENCH_RUNS),,$(BENCH_DIR)/csf); \
	$(call PORT_RESET_RUN,$(BLOCK),$(BENCH_DIR)/csf); \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(BLOCK)/rtl)"; exit 1; fi; \
	grep -h 'first ready' $(BENCH_DIR)/csf/port_reset.log; \
	echo "BENCH PASS $(CSF_BENCH_RUNS) port_reset ($(BLOCK)/rtl)"

# ------------------------------------------------------------------------------
# csf_c3
# ------------------------------------------------------------------------------

# The overrun hold runs, the runs of the history flag and the detectors, and
# those that bear on overruns and resets
C3_BENCH_RUNS := $(HOLD_RUNS) load_flag detector_ratio registers core_reset reg_reset phase

c3-bench: $(C3)/design.json $(BENCH_CELLS)
	@rm -rf $(BENCH_DIR)/c3 && mkdir -p $(BENCH_DIR)/c3
	@failed=""; \
	$(call BENCH_RUNS,$(C3),$(C3_BENCH_RUNS),,$(BENCH_DIR)/c3); \
	$(call REACH_CHECK,$(BENCH_DIR)/c3); \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(C3)/rtl)"; exit 1; fi; \
	grep -h '^FIGURE' $(BENCH_DIR)/c3/hold_boundary.log; \
	cat $(BENCH_DIR)/c3/reach.log; \
	echo "BENCH PASS $(C3_BENCH_RUNS) ($(C3)/rtl)"

# ------------------------------------------------------------------------------
# csf_g11
# ------------------------------------------------------------------------------

# Every run of the grade's testbench, its fill runs and overrun hold runs, and
# the directed case of the register port reset
G11_BENCH_RUNS := workload bw20 crossfade cut timeout ownership core_reset reg_reset phase registers \
                  detectors gainloop load_flag detector_ratio fill_edges fill_strobe $(HOLD_RUNS)

g11-bench: $(G11)/design.json $(BENCH_CELLS)
	@rm -rf $(BENCH_DIR)/g11 && mkdir -p $(BENCH_DIR)/g11
	@failed=""; \
	$(call BENCH_RUNS,$(G11),$(G11_BENCH_RUNS),+period_ns=0.909,$(BENCH_DIR)/g11); \
	$(call PORT_RESET_RUN,$(G11),$(BENCH_DIR)/g11); \
	$(call REACH_CHECK,$(BENCH_DIR)/g11); \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(G11)/rtl)"; exit 1; fi; \
	grep -h 'latency at ratio' $(BENCH_DIR)/g11/*.log | sort -u; \
	grep -h '^FIGURE' $(BENCH_DIR)/g11/hold_boundary.log; \
	grep -h 'after the sample that fills the history' $(BENCH_DIR)/g11/fill_*.log; \
	cat $(BENCH_DIR)/g11/reach.log; \
	echo "BENCH PASS $(G11_BENCH_RUNS) port_reset ($(G11)/rtl)"

endif
endif
endif
endif
