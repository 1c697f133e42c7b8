# ------------------------------------------------------------------------------
# g11.mk
# Speed grade csf_g11 from synthesis to sign-off
# ------------------------------------------------------------------------------

# The grade is built in a patched copy under build/g11, which holds the
# released RTL and testbench with the grade's patches, and links to the flow,
# checks and tests. The make run inside the copy names the grade's product,
# constraints and pins, so that the block's flow scripts lay it out in the
# block's outline.
ifndef G11_COPY
ifndef C3_COPY
ifndef OVERRUN_COPY
ifndef LEAKAGE_COPY
ifndef PORT_RESET_COPY

G11            := build/g11
G11_BUILD      := $(G11)/build/$(DESIGN)
G11_PLAN       := grade/g11
G11_LINKS      := Makefile checks derivative eco flow grade model signoff tests tools
G11_VARS       := G11_COPY=1 C3_COPY=1 C3_HOLD_COPY=1 OVERRUN_COPY=1 LEAKAGE_COPY=1 PORT_RESET_COPY=1 \
                  COLUMNS=4 PRODUCT=$(DESIGN)_g11 FUNC_SDC=$(G11_PLAN)/csf_g11_func.sdc \
                  PIN_DEF=flow/csf_pins.def SYNTH_DERATE=0.05 POWER_PLUSARGS=+period_ns=0.909
G11_MAKE        = $(MAKE) --no-print-directory -C $(G11) $(G11_VARS)

.PHONY: g11-copy g11-synth g11-place g11-layout g11-function g11-bench g11-checks g11-signoff g11-views \
        g11-paths g11-picture g11-early g11-equiv g11-drop-moved

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The released RTL and testbench take the patches of releases 1.1 and 1.5,
# the grade's, its overrun hold and ID of release 1.8 and the fixes of
# release 1.9. The design description names the copy's files from the
# project's root, where sign-off runs, and the grade's clock.
G11_PATCHES = eco/overrun/rtl.patch eco/overrun/tb.patch eco/port_reset/rtl.patch eco/port_reset/tb.patch \
              $(G11_PLAN)/rtl.patch $(G11_PLAN)/tb.patch eco/g11_overrun_hold/rtl.patch \
              eco/g11_overrun_hold/tb.patch $(FIX)/rtl.patch $(FIX)/tb.patch
G11_SOURCES = $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) $(wildcard tb/proofs/*) tb/bench.f design.json \
              $(G11_PATCHES)

$(G11)/copy.sha256: $(G11_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(G11_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

g11-copy: $(G11)/design.json

$(G11)/design.json: $(G11)/copy.sha256
	@rm -rf $(G11)/rtl $(G11)/tb
	@mkdir -p $(G11)/tb
	@cp -r rtl $(G11)/rtl
	@cp tb/*.sv tb/bench.f $(G11)/tb/
	@cp -r tb/proofs $(G11)/tb/
	cd $(G11) && for patch in $(G11_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@for link in $(G11_LINKS); do ln -sfn $(CURDIR)/$$link $(G11)/$$link; done
	@sed -e 's#"rtl/#"$(G11)/rtl/#g' -e 's#"tb/#"$(G11)/tb/#g' \
	    -e 's#"period_ns": 1.0, "target_ns": 1.0#"period_ns": 0.909, "target_ns": 0.909#' \
	    -e 's#"flow/csf_func.sdc"#"$(G11_PLAN)/csf_g11_func.sdc"#' design.json > $@
	@grep -q '"period_ns": 0.909' $@ || { echo "$@: clock period not set"; rm $@; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------

g11-synth: $(G11)/design.json
	@$(G11_MAKE) synth

g11-place: $(G11)/design.json
	@$(G11_MAKE) place

g11-layout: $(G11)/design.json
	@$(G11_MAKE) gds

# ------------------------------------------------------------------------------
# Function, checks, sign-off and views
# ------------------------------------------------------------------------------

# The grade's directed runs are in checks/bench.mk.
g11-function: $(G11)/design.json
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_g11.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/g11_function

# The placement check reads the placed layout and never rebuilds it, so that a
# damaged DEF is judged as it stands.
g11-check-floorplan: $(G11)/design.json
	@test -s $(G11_BUILD)/4_place/csf.def || { echo "FAIL: $(G11_BUILD)/4_place/csf.def is missing"; exit 1; }
	cd $(G11) && PLACED_DEF=build/$(DESIGN)/4_place/csf.def $(CHECK_RUN) flow/check_placed.tcl

g11-checks: $(G11)/design.json
	@status=0; \
	$(MAKE) --no-print-directory g11-check-floorplan || status=1; \
	$(G11_MAKE) checks || status=1; \
	exit $$status

g11-check-%: $(G11)/design.json
	@$(G11_MAKE) check-$*

g11-signoff: g11-layout leakage-layout signoff/$(DESIGN)_g11.power.toml
	@status=0; \
	$(MAKE) --no-print-directory g11-checks || status=1; \
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_g11.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff/$(DESIGN)_g11.power.toml: g11-layout
	@$(G11_MAKE) power-feeds

g11-views: $(G11)/design.json
	@$(G11_MAKE) views

views: g11-views

g11-early: g11-place
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_g11.toml --early $(G11_BUILD)/4_place/csf.def --out build/signoff/g11_early

# The project's equivalence job on the grade's finished netlist
g11-equiv: $(G11)/design.json
	@$(G11_MAKE) -o build/$(DESIGN)/7_finish/csf.v equiv EQUIV_NETLIST=build/$(DESIGN)/7_finish/csf.v

# The static drop with the bump lattice moved 25 um north and south, a study
# of the chip's bump placement that the sign-off configuration does not carry
G11_SHIFTS := 25 -25
G11_TRIAL  := $(G11)/trial

g11-drop-moved: g11-layout
	@for shift in $(G11_SHIFTS); do \
	    study=$(CURDIR)/$(G11_TRIAL)/bumps_$$shift; mkdir -p $$study; \
	    (cd $(G11) && COLUMNS=4 BUMP_SHIFT_UM=$$shift POWER_FEED_OUT=$$study/power.toml \
	        $(LAYOUT_RUN) flow/bumps.tcl) > $$study/bumps.log 2>&1 || { tail -5 $$study/bumps.log; exit 1; }; \
	    sed -e 's#"signoff/csf_g11.power.toml"#"$(G11_TRIAL)/bumps_'$$shift'/power.toml"#' \
	        -e 's#^name    = "csf_g11"#name    = "csf_g11_bumps_'$$shift'"#' signoff/$(DESIGN)_g11.toml \
	        | sed '/^# Faults of the grade/,$$d' > $$study/config.toml; \
	    $(SIGNOFF_TOOL) run $(G11_TRIAL)/bumps_$$shift/config.toml --only ir --out build/signoff/g11_bumps_$$shift \
	        > $$study/signoff.log 2>&1; \
	    echo "lattice moved $$shift um: $$(tail -1 $$study/bumps.log)"; \
	    grep -h 'ir\|drop' $$study/signoff.log | tail -3; \
	done

# The worst endpoints of each class, read from the last whole sign-off run
g11-paths:
	@mkdir -p $(G11_BUILD)/checks
	python3 checks/worst_paths.py build/signoff/$(DESIGN)_g11/timing $(G11_BUILD)/checks/worst_paths.txt

g11-picture: doc/g11_layout.png

doc/g11_layout.png: $(G11_BUILD)/7_finish/csf.def flow/picture.tcl
	@mkdir -p $(G11_BUILD)/picture
	PICTURE_DEF=$< PICTURE_PNG=$(G11_BUILD)/picture/full.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) flow/picture.tcl > $(G11_BUILD)/picture/run.log 2>&1
	convert $(G11_BUILD)/picture/full.png -resize 700x -colors 16 $@

endif
endif
endif
endif
endif
