# ------------------------------------------------------------------------------
# checks.mk
# Targets of the block's own checks
# ------------------------------------------------------------------------------

CHECKS          := $(BUILD)/checks
PLACED_DEF      := $(BUILD)/4_place/csf.def
OUTLINE         := $(BUILD)/2_floorplan/outline.txt
SYNTH_NETLIST   := $(BUILD)/1_synth/csf.v
SCAN_CHAINS     := $(BUILD)/3_scan_stitch/scan_chains.tsv

# The final layout by default. Another stage is checked by naming its files,
# for example FINAL_DEF=build/csf/4_place/csf.def FINAL_SPEF= CHECK_CLOCKS=ideal
# FINAL_STAGE=placed.
FINAL_DEF       ?= $(BUILD)/7_finish/csf.def
FINAL_NETLIST   ?= $(BUILD)/7_finish/csf.v
FINAL_SPEF      ?= $(CHECKS)/$(FINAL_STAGE).spef
CHECK_CLOCKS    ?= propagated
FINAL_STAGE     ?= routed

KIT_VERILOG     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF         := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS       := $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeregfile_32x46.lef
CELL_MODELS     := $(CHECKS)/cells.v
MACRO_MODELS    := rtl/macros/fakeram7_256x32.v rtl/macros/fakeregfile_32x46.v
BENCH           := tb/csf_tb_pkg.sv tb/csf_tb.sv
SIM_RUN         ?= tools/simulate.sh --threads $(THREADS)

# A product with another clock runs the power workload at its own period.
POWER_PLUSARGS  ?=

# The checks read the flow's outputs and never rebuild them. A missing input
# fails its check.
CHECK_NAMES     := utilization skew insertion hold slvt power scan reset xstart

.PHONY: checks worst-paths check-power-figures $(addprefix check-,$(CHECK_NAMES))

# Every check runs, and the target fails if any of them fails.
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	    $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# Runs one check into its log and shows its figures
define check_run
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then \
	    grep -h '^FIGURE\|^clock report\|^power_windows' $(CHECKS)/$(1).log || true; \
	else \
	    grep -h '^FIGURE' $(CHECKS)/$(1).log || tail -4 $(CHECKS)/$(1).log; exit 1; \
	fi
endef

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(KIT_VERILOG) $@

# The layout is extracted again, as sign-off does, whenever its DEF changes.
$(CHECKS)/$(FINAL_STAGE).def.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS)/$(FINAL_STAGE).spef: $(CHECKS)/$(FINAL_STAGE).def.sha256 checks/extract.tcl
	$(call check_run,extract_$(FINAL_STAGE),CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$@ \
	    $(CHECK_RUN) checks/extract.tcl)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

check-utilization:
	$(call check_run,utilization_placed,CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed CHECK_OUTLINE=$(OUTLINE) \
	    $(CHECK_RUN) checks/utilization.tcl)
	$(call check_run,utilization_$(FINAL_STAGE),CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=$(FINAL_STAGE) \
	    $(CHECK_RUN) checks/utilization.tcl)

check-hold:
	$(call check_run,hold_area,CHECK_DEF=$(FINAL_DEF) $(CHECK_RUN) checks/hold_buffers.tcl)

check-slvt:
	$(call check_run,slvt,python3 checks/slvt_share.py $(FINAL_DEF))

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CLOCK_SETUP = CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_CLOCKS=$(CHECK_CLOCKS)

check-skew: $(FINAL_SPEF)
	$(call check_run,skew_slow,$(CLOCK_SETUP) CHECK_CORNER=slow $(CHECK_RUN) checks/clock_skew.tcl)
	$(call check_run,skew_fast,$(CLOCK_SETUP) CHECK_CORNER=fast $(CHECK_RUN) checks/clock_skew.tcl)

check-insertion: $(FINAL_SPEF)
	$(call check_run,insertion_slow,$(CLOCK_SETUP) CHECK_CORNER=slow \
	    CHECK_REPORT=$(CHECKS)/clock_report_slow.txt $(CHECK_RUN) checks/insertion.tcl)
	$(call check_run,insertion_fast,$(CLOCK_SETUP) CHECK_CORNER=fast \
	    CHECK_REPORT=$(CHECKS)/clock_report_fast.txt $(CHECK_RUN) checks/insertion.tcl)

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload run of the testbench on the final netlist gives the activity of
# its load and idle windows. The netlist starts from random register states,
# as the sign-off command runs it. Power is taken at the typical corner, as in
# sign-off's power analysis, and at the slow and fast corners, where leakage is
# highest and lowest against the switching power.
POWER_DIR := $(CHECKS)/power

check-power: $(CELL_MODELS) $(FINAL_SPEF)
	$(call check_run,idle_power_simulation,python3 checks/power_windows.py $(POWER_DIR) -- \
	    $(SIM_RUN) --top csf_tb --gates --random-start 1 $(CELL_MODELS) $(MACRO_MODELS) \
	    $(FINAL_NETLIST) $(BENCH) +test=workload $(POWER_PLUSARGS))
	$(call check_run,idle_power_load_pins,python3 checks/saif_pins.py $(FINAL_NETLIST) \
	    $(POWER_DIR)/load.saif $(POWER_DIR)/load_pins.saif $(CELL_LEFS))
	$(call check_run,idle_power_idle_pins,python3 checks/saif_pins.py $(FINAL_NETLIST) \
	    $(POWER_DIR)/idle.saif $(POWER_DIR)/idle_pins.saif $(CELL_LEFS))
	@$(MAKE) --no-print-directory check-power-figures

# The figures alone, from the activity of the last simulation
check-power-figures: $(FINAL_SPEF)
	$(call check_run,idle_power_typical,$(CLOCK_SETUP) CHECK_CORNER=typical LOAD_SAIF=$(POWER_DIR)/load_pins.saif \
	    IDLE_SAIF=$(POWER_DIR)/idle_pins.saif CHECK_REPORT=$(CHECKS)/idle_power_typical.txt $(CHECK_RUN) checks/idle_power.tcl)
	$(call check_run,idle_power_slow,$(CLOCK_SETUP) CHECK_CORNER=slow LOAD_SAIF=$(POWER_DIR)/load_pins.saif \
	    IDLE_SAIF=$(POWER_DIR)/idle_pins.saif CHECK_REPORT=$(CHECKS)/idle_power_slow.txt $(CHECK_RUN) checks/idle_power.tcl)
	$(call check_run,idle_power_fast,$(CLOCK_SETUP) CHECK_CORNER=fast LOAD_SAIF=$(POWER_DIR)/load_pins.saif \
	    IDLE_SAIF=$(POWER_DIR)/idle_pins.saif CHECK_REPORT=$(CHECKS)/idle_power_fast.txt $(CHECK_RUN) checks/idle_power.tcl)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

check-scan: $(CELL_MODELS)
	$(call check_run,scan_shift,python3 checks/scan_shift.py $(SCAN_CHAINS) -- \
	    $(SIM_RUN) --top scan_shift_tb --gates $(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) \
	    tb/scan_shift_tb.sv)

check-reset: $(CELL_MODELS)
	$(call check_run,reset_x_rtl,$(SIM_RUN) --top reset_x_tb $(CELL_MODELS) $(MACRO_MODELS) $(RTL) \
	    tb/reset_x_tb.sv +view=rtl)
	$(call check_run,reset_x_synth,$(SIM_RUN) --top reset_x_tb --gates $(CELL_MODELS) $(MACRO_MODELS) \
	    $(SYNTH_NETLIST) tb/reset_x_tb.sv +view=synth)

# The workload runs from an all-unknown start, and the testbench counts every
# unknown control output as an error. A run that ends without its pass line
# fails too.
check-xstart: $(CELL_MODELS)
	$(call check_run,xstart_workload,$(SIM_RUN) --top csf_tb --gates $(CELL_MODELS) $(MACRO_MODELS) \
	    $(FINAL_NETLIST) $(BENCH) +test=workload)
	@if grep -q '^BENCH PASS' $(CHECKS)/xstart_workload.log; then \
	    echo "FIGURE xstart_bench_errors 0 limit 0 PASS (workload, $(FINAL_STAGE) netlist)"; \
	else \
	    echo "check-xstart: no BENCH PASS in $(CHECKS)/xstart_workload.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------

# The mutant of the mutation test that keeps partial_last of the last column
# through a cancel or core reset survives, because no port sequence reveals it.
# The filter path and a mutated copy run on the same inputs, and the prover
# shows that every output of both is equal in every cycle.
MUTANT_DIR := $(CHECKS)/mutant_partial_last

.PHONY: check-mutant-proofs

check-mutant-proofs:
	$(call check_run,mutant_partial_last_copy,tclsh tb/proofs/mutate.tcl partial_last $(MUTANT_DIR))
	$(call check_run,mutant_partial_last_miter,PROOF_DIR=$(MUTANT_DIR) yosys -q -c tb/proofs/miter.tcl)
	$(call check_run,mutant_partial_last_proof,tclsh tb/proofs/prove.tcl partial_last $(MUTANT_DIR)/miter.aig 1200)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The worst endpoints of each path class, read from the last whole sign-off
# run's timing tables. It reports and judges nothing.
SIGNOFF_TIMING ?= build/signoff/csf/timing

worst-paths:
	python3 checks/worst_paths.py $(SIGNOFF_TIMING) $(CHECKS)/worst_paths.txt
