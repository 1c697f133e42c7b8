# ------------------------------------------------------------------------------
# c3.mk
# Three-column derivative csf_c3 from synthesis to sign-off
# ------------------------------------------------------------------------------

# The derivative is built in a patched copy of the checkout under build/c3,
# which holds the 1.1 RTL and testbench with the derivative's own patches and
# links to the flow, checks and tests. The make run inside the copy sets
# C3_COPY and the column count, so that the flow scripts of release 1.0 lay
# it out in its own outline.
ifndef C3_COPY
ifndef OVERRUN_COPY
ifndef LEAKAGE_COPY

C3             := build/c3
C3_BUILD       := $(C3)/build/$(DESIGN)
C3_PLAN        := derivative/c3
C3_LINKS       := Makefile checks derivative eco flow model signoff tests tools
C3_VARS        := C3_COPY=1 OVERRUN_COPY=1 LEAKAGE_COPY=1 COLUMNS=3
C3_MAKE         = $(MAKE) --no-print-directory -C $(C3) $(C3_VARS)

.PHONY: c3-copy c3-synth c3-place c3-base-layout c3-layout c3-function c3-bench c3-checks c3-signoff \
        c3-views c3-paths c3-picture c3-early c3-equiv c3-check-floorplan

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The released RTL and testbench take the 1.1 patches and then the
# derivative's. The design description names the copy's files and the
# derivative's vectors from the project's root, where sign-off runs.
C3_SOURCES = $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) tb/bench.f design.json \
             eco/overrun/rtl.patch eco/overrun/tb.patch $(C3_PLAN)/rtl.patch $(C3_PLAN)/tb.patch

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
	cd $(C3) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/overrun/rtl.patch
	cd $(C3) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/overrun/tb.patch
	cd $(C3) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(C3_PLAN)/rtl.patch
	cd $(C3) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(C3_PLAN)/tb.patch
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

endif
endif
endif
