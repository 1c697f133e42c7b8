# ------------------------------------------------------------------------------
# block.mk
# The csf block from its patched copy to sign-off
# ------------------------------------------------------------------------------

# From release 1.9 the block is built in a patched copy under build/block,
# which holds the released RTL and testbench with the patches of releases
# 1.1, 1.5 and 1.9, and links to the flow, checks and tests. The released
# RTL stays as it was frozen, and the project's root still builds the 1.0
# layout from it. The make run inside the copy names the block's pins, so
# that the new netlist keeps the pins of the released layouts.
ifndef BLOCK_COPY
ifndef C3_COPY
ifndef G11_COPY
ifndef LEAKAGE_COPY

BLOCK          := build/block
BLOCK_BUILD    := $(BLOCK)/build/$(DESIGN)
BLOCK_LINKS    := Makefile checks derivative eco flow model signoff tests tools
BLOCK_VARS     := BLOCK_COPY=1 C3_COPY=1 G11_COPY=1 LEAKAGE_COPY=1 OVERRUN_COPY=1 COLUMNS=4 \
                  PIN_DEF=flow/csf_pins.def
BLOCK_MAKE      = $(MAKE) --no-print-directory -C $(BLOCK) $(BLOCK_VARS)

# The fixes of release 1.9, which every product's copy takes last. Their runs
# follow the cut and detectors runs of the design description, which allows
# no more runs.
FIX            := eco/load_flag_detector

.PHONY: block-copy block-synth block-place block-layout block-function block-early block-equiv \
        block-check-floorplan block-power-feeds

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

BLOCK_PATCHES = eco/overrun/rtl.patch eco/overrun/tb.patch eco/port_reset/rtl.patch eco/port_reset/tb.patch \
                $(FIX)/rtl.patch $(FIX)/tb.patch
BLOCK_SOURCES = $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) $(wildcard tb/proofs/*) tb/bench.f design.json \
                $(BLOCK_PATCHES)

$(BLOCK)/copy.sha256: $(BLOCK_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BLOCK_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

block-copy: $(BLOCK)/design.json

$(BLOCK)/design.json: $(BLOCK)/copy.sha256
	@rm -rf $(BLOCK)/rtl $(BLOCK)/tb
	@mkdir -p $(BLOCK)/tb
	@cp -r rtl $(BLOCK)/rtl
	@cp tb/*.sv tb/bench.f $(BLOCK)/tb/
	@cp -r tb/proofs $(BLOCK)/tb/
	cd $(BLOCK) && for patch in $(BLOCK_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@for link in $(BLOCK_LINKS); do ln -sfn $(CURDIR)/$$link $(BLOCK)/$$link; done
	@sed -e 's#"rtl/#"$(BLOCK)/rtl/#g' -e 's#"tb/#"$(BLOCK)/tb/#g' design.json > $@

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------

# The leakage stage (eco/leakage/leakage.mk) takes the finished layout of
# block-layout and is the block's last.
block-synth: $(BLOCK)/design.json
	@$(BLOCK_MAKE) synth

block-place: $(BLOCK)/design.json
	@$(BLOCK_MAKE) place

block-layout: $(BLOCK)/design.json
	@$(BLOCK_MAKE) gds

# The feed points come from the straps of the layout before the swap, which
# keeps them.
block-power-feeds: block-layout
	@$(BLOCK_MAKE) power-feeds

# ------------------------------------------------------------------------------
# Function, early checks, equivalence
# ------------------------------------------------------------------------------

# Testbench, coverage and mutants on the copy's RTL
block-function: $(BLOCK)/design.json
	$(SIGNOFF_TOOL) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/block_function

# The placement check reads the placed layout and never rebuilds it.
block-check-floorplan: $(BLOCK)/design.json
	@test -s $(BLOCK_BUILD)/4_place/csf.def || { echo "FAIL: $(BLOCK_BUILD)/4_place/csf.def is missing"; exit 1; }
	cd $(BLOCK) && COLUMNS=4 PLACED_DEF=build/$(DESIGN)/4_place/csf.def $(CHECK_RUN) flow/check_placed.tcl

block-early: block-place
	$(SIGNOFF_TOOL) run signoff/$(DESIGN).toml --early $(BLOCK_BUILD)/4_place/csf.def --out build/signoff/block_early

block-equiv: $(BLOCK)/design.json
	@$(BLOCK_MAKE) equiv

# The mutant proof on the copy's testbench
block-check-mutant-proofs: $(BLOCK)/design.json
	@$(BLOCK_MAKE) check-mutant-proofs

endif
endif
endif
endif
