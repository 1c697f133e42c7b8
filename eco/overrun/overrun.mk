# ------------------------------------------------------------------------------
# overrun.mk
# Patched copy, synthesis and layout ECO of the overrun flag
# ------------------------------------------------------------------------------

# The ECO is built in a patched copy of the checkout under build/overrun. The
# copy holds the patched RTL and testbench and links to everything else, so
# that the 1.0 targets and scripts run in it unchanged, on its own build
# folder. The make run inside the copy sets OVERRUN_COPY.
ifndef OVERRUN_COPY

OVERRUN        := build/overrun
OVERRUN_BUILD  := $(OVERRUN)/build/$(DESIGN)
OVERRUN_ECO    := eco/overrun
OVERRUN_LINKS  := Makefile checks derivative eco flow model tests tools
OVERRUN_MAKE    = $(MAKE) --no-print-directory -C $(OVERRUN) OVERRUN_COPY=1

.PHONY: overrun-copy overrun-synth overrun-start overrun-edit overrun-layout overrun-checks \
        overrun-signoff overrun-views overrun-function overrun-bench overrun-paths overrun-picture

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The released RTL, testbench and design description are copied and patched
# whenever the content of a source or a patch changes. The design description
# names the copy's files from the project's root, where sign-off runs.
OVERRUN_SOURCES = $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) tb/bench.f design.json \
                  $(OVERRUN_ECO)/rtl.patch $(OVERRUN_ECO)/tb.patch

$(OVERRUN)/copy.sha256: $(OVERRUN_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(OVERRUN_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

overrun-copy: $(OVERRUN)/design.json

$(OVERRUN)/design.json: $(OVERRUN)/copy.sha256
	@rm -rf $(OVERRUN)/rtl $(OVERRUN)/tb
	@mkdir -p $(OVERRUN)/tb
	@cp -r rtl $(OVERRUN)/rtl
	@cp tb/*.sv tb/bench.f $(OVERRUN)/tb/
	cd $(OVERRUN) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(OVERRUN_ECO)/rtl.patch
	cd $(OVERRUN) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(OVERRUN_ECO)/tb.patch
	@for link in $(OVERRUN_LINKS); do ln -sfn $(CURDIR)/$$link $(OVERRUN)/$$link; done
	@sed -e 's#"rtl/#"$(OVERRUN)/rtl/#g' -e 's#"tb/#"$(OVERRUN)/tb/#g' design.json > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

overrun-synth: $(OVERRUN)/design.json
	@$(OVERRUN_MAKE) synth

# ------------------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------------------

# The start of the ECO is the routed 1.0 database before fill. It is written
# as DEF for the sign-off command's comparison.
overrun-start: $(OVERRUN_BUILD)/0_start/csf.def

$(OVERRUN_BUILD)/0_start/csf.def: $(BUILD)/6_eco/csf.odb $(OVERRUN_ECO)/start.tcl | $(OVERRUN)/design.json
	@mkdir -p $(@D)
	START_BUILD=$(CURDIR)/$(BUILD) START_DEF=$(CURDIR)/$@ $(LAYOUT_RUN) $(OVERRUN_ECO)/start.tcl \
	    > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }

# The edit stage runs again when the content of the 1.0 database, either
# register record or its own scripts changes. A new edit clears the later
# stages of the copy, whose stamps do not see it.
OVERRUN_EDIT_INPUTS = $(BUILD)/6_eco/csf.odb $(BUILD)/1_synth/registers.tsv $(BUILD)/3_scan_stitch/scan_chains.tsv \
                      $(OVERRUN_BUILD)/1_synth/registers.tsv $(OVERRUN_ECO)/edit.tcl $(LAYOUT_COMMON)

$(OVERRUN_BUILD)/6_edit/inputs.sha256: overrun-synth FORCE
	@mkdir -p $(@D)
	@{ echo '$(THREADS)'; sha256sum $(OVERRUN_EDIT_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

overrun-edit: $(OVERRUN_BUILD)/6_edit/csf.odb

$(OVERRUN_BUILD)/6_edit/csf.odb: $(OVERRUN_BUILD)/6_edit/inputs.sha256 | $(BUILD)/7_finish/csf.def
	@echo overrun 6_edit
	@rm -rf $(OVERRUN_BUILD)/6_route $(OVERRUN_BUILD)/6_eco $(OVERRUN_BUILD)/7_finish
	@cd $(OVERRUN) && START_BUILD=$(CURDIR)/$(BUILD) $(LAYOUT_RUN) eco/overrun/edit.tcl \
	    > build/$(DESIGN)/6_edit/run.log 2>&1 || { tail -30 build/$(DESIGN)/6_edit/run.log; exit 1; }
	@mkdir -p $(OVERRUN_BUILD)/6_route
	@ln -sfn ../6_edit/csf.odb $(OVERRUN_BUILD)/6_route/csf.odb
	@head -3 $(OVERRUN_BUILD)/6_edit/summary.txt

# The 1.0 post-route repair, fill and GDS run in the copy on the edited
# database, which stands in place of the routed one.
overrun-layout: overrun-edit overrun-start
	@$(OVERRUN_MAKE) -o build/$(DESIGN)/6_route/csf.odb gds

# The worst paths through the new logic, in both modes, at the slow and fast
# corners of the extracted ECO layout. The report judges nothing.
overrun-paths: overrun-layout
	@cd $(OVERRUN) && PATHS_REPORT=build/$(DESIGN)/7_finish/overrun_paths.txt $(LAYOUT_RUN) eco/overrun/paths.tcl \
	    > build/$(DESIGN)/7_finish/overrun_paths.log 2>&1 || { tail -20 build/$(DESIGN)/7_finish/overrun_paths.log; exit 1; }
	@grep -B1 -A9 '^Endpoint  ' $(OVERRUN_BUILD)/7_finish/overrun_paths.txt | grep 'MET\|VIOLATED' | sort -u | sort -k5 -n | head -3

# The area around the new cells, drawn large and shrunk
overrun-picture: doc/overrun_area.png

doc/overrun_area.png: $(OVERRUN_BUILD)/7_finish/csf.def $(OVERRUN_ECO)/picture.tcl
	@mkdir -p $(OVERRUN_BUILD)/picture
	PICTURE_DEF=$< PICTURE_PNG=$(OVERRUN_BUILD)/picture/full.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) $(OVERRUN_ECO)/picture.tcl > $(OVERRUN_BUILD)/picture/run.log 2>&1
	convert $(OVERRUN_BUILD)/picture/full.png -resize 500x -colors 32 $@

# ------------------------------------------------------------------------------
# Function, sign-off, checks and views of the ECO
# ------------------------------------------------------------------------------

overrun-function: $(OVERRUN)/design.json
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_overrun.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/overrun_function

# The checks read the 1.0 placement for the starting utilization, and the
# ECO's chain table.
OVERRUN_CHECK_ARGS = PLACED_DEF=$(CURDIR)/$(BUILD)/4_place/csf.def OUTLINE=$(CURDIR)/$(BUILD)/2_floorplan/outline.txt \
                     SCAN_CHAINS=build/$(DESIGN)/6_edit/scan_chains.tsv

overrun-checks: $(OVERRUN)/design.json
	@$(OVERRUN_MAKE) checks $(OVERRUN_CHECK_ARGS)

overrun-check-%: $(OVERRUN)/design.json
	@$(OVERRUN_MAKE) check-$* $(OVERRUN_CHECK_ARGS)

# The patched testbench's runs that carry the overrun cases, on the copy's RTL
# by default. On the released RTL (OVERRUN_BENCH_RTL=rtl) they must fail.
OVERRUN_BENCH_RTL ?= $(OVERRUN)/rtl
OVERRUN_RUNS      := registers core_reset reg_reset

overrun-bench: $(OVERRUN)/design.json $(CELL_MODELS)
	@failed=""; \
	for run in $(OVERRUN_RUNS); do \
	    $(SIM_RUN) --top csf_tb $(CELL_MODELS) $(MACRO_MODELS) $(sort $(wildcard $(OVERRUN_BENCH_RTL)/*.sv)) \
	        $(OVERRUN)/tb/csf_tb_pkg.sv $(OVERRUN)/tb/csf_tb.sv +test=$$run > $(CHECKS)/overrun_$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(CHECKS)/overrun_$$run.log || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL:$$failed ($(OVERRUN_BENCH_RTL))"; exit 1; fi; \
	echo "BENCH PASS $(OVERRUN_RUNS) ($(OVERRUN_BENCH_RTL))"

overrun-signoff: overrun-layout
	@status=0; \
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_overrun.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory overrun-checks || status=1; \
	exit $$status

overrun-views: $(OVERRUN)/design.json
	@$(OVERRUN_MAKE) views

# The hand-off views of the ECO's layout are built with those of 1.0.
views: overrun-views

endif
