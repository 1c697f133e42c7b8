# ------------------------------------------------------------------------------
# c3.mk
# Three-column derivative csf_c3 from synthesis to sign-off
# ------------------------------------------------------------------------------

# The derivative is built in a patched copy of the checkout under build/c3,
# which holds the released RTL and testbench with the derivative's patches
# and links to the flow, checks and tests. The make run inside the copy sets
# C3_COPY, the column count and the derivative's pins, so that the block's
# flow scripts lay it out in its own outline.
ifndef C3_COPY
ifndef OVERRUN_COPY
ifndef LEAKAGE_COPY

C3             := build/c3
C3_BUILD       := $(C3)/build/$(DESIGN)
C3_PLAN        := derivative/c3
C3_LINKS       := Makefile checks derivative eco flow model signoff tests tools
C3_VARS        := C3_COPY=1 OVERRUN_COPY=1 LEAKAGE_COPY=1 COLUMNS=3 SPARE_CELLS=1 PIN_DEF=flow/csf_c3_pins.def
C3_MAKE         = $(MAKE) --no-print-directory -C $(C3) $(C3_VARS)

.PHONY: c3-copy c3-synth c3-place c3-base-layout c3-layout c3-function c3-bench c3-checks c3-signoff \
        c3-views c3-paths c3-picture c3-early c3-equiv c3-check-floorplan c3-xcheck c3-zones

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The released RTL and testbench take the 1.1 patches, the derivative's, its
# overrun hold of release 1.6 and the fixes of release 1.9. The design
# description names the copy's files and the derivative's vectors from the
# project's root, where sign-off runs.
C3_PATCHES = eco/overrun/rtl.patch eco/overrun/tb.patch $(C3_PLAN)/rtl.patch $(C3_PLAN)/tb.patch \
             eco/c3_overrun_hold/rtl.patch eco/c3_overrun_hold/tb.patch $(FIX)/rtl.patch $(FIX)/tb.patch
C3_SOURCES = $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) tb/bench.f design.json $(C3_PATCHES)

$(C3)/copy.sha256: $(C3_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(C3_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

c3-copy: $(C3)/design.json

$(C3)/design.json: $(C3)/copy.sha256
	@rm -rf $(C3)/rtl $(C3)/tb
	@mkdir -p $(C3)/tb
	@cp -r rtl $(C3)/rtl
	@cp tb/*.sv tb/bench.f $(C3)/tb/
	cd $(C3) && for patch in $(C3_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@for link in $(C3_LINKS); do ln -sfn $(CURDIR)/$$link $(C3)/$$link; done
	@sed -e 's#"rtl/#"$(C3)/rtl/#g' -e 's#"tb/#"$(C3)/tb/#g' -e 's#"tests/cases"#"tests/cases/c3"#' design.json > $@

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------

c3-synth: $(C3)/design.json
	@$(C3_MAKE) synth

c3-place: $(C3)/design.json
	@$(C3_MAKE) place

c3-base-layout: $(C3)/design.json
	@$(C3_MAKE) gds

# The leakage stage of release 1.2 runs on the finished layout in a copy of
# its own under build/c3/leakage, with the derivative's start and checks. No
# script of the stage or of the checks depends on the column count.
C3_LEAKAGE       := $(C3)/leakage
C3_LEAKAGE_BUILD := $(C3_LEAKAGE)/build/$(DESIGN)
C3_CHECK_ARGS     = PLACED_DEF=$(CURDIR)/$(C3_BUILD)/4_place/csf.def OUTLINE=$(CURDIR)/$(C3_BUILD)/2_floorplan/outline.txt \
                    SCAN_CHAINS=$(CURDIR)/$(C3_BUILD)/3_scan_stitch/scan_chains.tsv
C3_LEAKAGE_MAKE   = $(MAKE) --no-print-directory SPARE_CELLS=1 START_COPY=$(C3) START_BUILD=$(C3_BUILD) \
                    START_LAYOUT=c3-base-layout LEAKAGE=$(C3_LEAKAGE) LEAKAGE_CHECK_ARGS="$(C3_CHECK_ARGS)"

c3-layout: $(C3)/design.json
	@$(C3_LEAKAGE_MAKE) leakage-layout

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Testbench, coverage and mutants on the patched RTL at three columns
c3-function: $(C3)/design.json
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_c3.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/c3_function

# ------------------------------------------------------------------------------
# Four-state check
# ------------------------------------------------------------------------------

# The xcheck run, with the checker of xcheck.sv bound into the top, must end
# with both pass lines. Its second pass holds the column field at 3 through
# one coefficient read, which must then return 0.
C3_XCHECK_LOGS := $(CURDIR)/$(C3_BUILD)/checks

c3-xcheck: $(C3)/design.json $(CELL_MODELS)
	@mkdir -p $(C3_XCHECK_LOGS)
	@failed=""; \
	for pass in plain column_upset; do \
	    log=$(C3_XCHECK_LOGS)/xcheck_$$pass.log; \
	    (cd $(C3) && $(SIM_RUN) --top csf_tb $(CURDIR)/$(CELL_MODELS) $(MACRO_MODELS) $(RTL) $(BENCH) \
	        $(C3_PLAN)/xcheck.sv +test=xcheck +$$pass) > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && grep -q '^XCHECK PASS' $$log || failed="$$failed $$pass"; \
	done; \
	if [ -n "$$failed" ]; then echo "XCHECK FAIL:$$failed ($(C3_XCHECK_LOGS))"; exit 1; fi; \
	echo "XCHECK PASS plain column_upset ($(C3_XCHECK_LOGS))"

# ------------------------------------------------------------------------------
# Checks, sign-off and views
# ------------------------------------------------------------------------------

# The floorplan check reads the placed layout and never rebuilds it. The
# other own checks, and the two checks of the swap, read the final one.
# Utilization of each floorplan zone with and without the spares, on the
# placed and the finished layout
c3-zones: $(C3)/design.json
	@mkdir -p $(C3_LEAKAGE_BUILD)/checks
	@cd $(C3) && for def in build/$(DESIGN)/4_place/csf.def leakage/build/$(DESIGN)/7_finish/csf.def; do \
	    COLUMNS=3 SPARE_CELLS=1 ZONE_DEF=$$def $(CHECK_RUN) derivative/c3/zones.tcl \
	        > $(CURDIR)/$(C3_LEAKAGE_BUILD)/checks/zones.log 2>&1 || { tail -5 $(CURDIR)/$(C3_LEAKAGE_BUILD)/checks/zones.log; exit 1; }; \
	    grep -A20 '^zone ' $(CURDIR)/$(C3_LEAKAGE_BUILD)/checks/zones.log; \
	done

c3-check-floorplan: $(C3)/design.json
	@test -s $(C3_BUILD)/4_place/csf.def || { echo "FAIL: $(C3_BUILD)/4_place/csf.def is missing"; exit 1; }
	cd $(C3) && COLUMNS=3 SPARE_CELLS=1 PLACED_DEF=build/$(DESIGN)/4_place/csf.def $(CHECK_RUN) flow/check_placed.tcl

c3-checks: $(C3)/design.json
	@status=0; \
	$(MAKE) --no-print-directory c3-check-floorplan || status=1; \
	$(C3_LEAKAGE_MAKE) leakage-checks || status=1; \
	exit $$status

c3-check-%: $(C3)/design.json
	@$(C3_LEAKAGE_MAKE) leakage-check-$*

c3-signoff: c3-layout signoff/$(DESIGN)_c3.power.toml
	@status=0; \
	$(MAKE) --no-print-directory c3-checks || status=1; \
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_c3.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# The feed points come from the straps of the layout before the swap, which
# keeps them.
signoff/$(DESIGN)_c3.power.toml: c3-base-layout
	@$(C3_MAKE) power-feeds

c3-views: $(C3)/design.json
	@$(C3_LEAKAGE_MAKE) leakage-views

views: c3-views

# ------------------------------------------------------------------------------
# Early checks, equivalence, paths and picture
# ------------------------------------------------------------------------------

c3-early: c3-place
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_c3.toml --early $(C3_BUILD)/4_place/csf.def --out build/signoff/c3_early

c3-equiv: $(C3)/design.json
	@$(C3_MAKE) equiv

# The worst endpoints of each class, read from the last whole sign-off run of
# the derivative
c3-paths:
	@mkdir -p $(C3_LEAKAGE_BUILD)/checks
	python3 checks/worst_paths.py build/signoff/$(DESIGN)_c3/timing $(C3_LEAKAGE_BUILD)/checks/worst_paths.txt

# The finished derivative, drawn large and shrunk, with the spare islands
# highlighted
c3-picture: doc/c3_layout.png

doc/c3_layout.png: $(C3_LEAKAGE_BUILD)/7_finish/csf.def flow/picture.tcl
	@mkdir -p $(C3_LEAKAGE_BUILD)/picture
	PICTURE_DEF=$< PICTURE_PNG=$(C3_LEAKAGE_BUILD)/picture/full.png PICTURE_WIDTH=1400 PICTURE_HIGHLIGHT='spare_*' \
	    $(PICTURE_RUN) flow/picture.tcl > $(C3_LEAKAGE_BUILD)/picture/run.log 2>&1
	convert $(C3_LEAKAGE_BUILD)/picture/full.png -resize 620x -colors 16 $@

endif
endif
endif
