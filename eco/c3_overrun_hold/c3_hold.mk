# ------------------------------------------------------------------------------
# c3_hold.mk
# Patched copy, synthesis and metal-only ECO of csf_c3's output hold after an
# input overrun
# ------------------------------------------------------------------------------

# The ECO is built in a patched copy under build/c3_hold. The copy holds the
# released RTL and testbench with the patches of release 1.1, of the
# derivative and of this ECO applied in turn, and links to everything else, so
# that the derivative's targets and scripts run in it unchanged, on its own
# build folder. The make run inside the copy sets C3_HOLD_COPY and the other
# copies' flags.
ifndef C3_HOLD_COPY
ifndef C3_COPY
ifndef OVERRUN_COPY
ifndef LEAKAGE_COPY
ifndef PORT_RESET_COPY

C3_HOLD        := build/c3_hold
C3_HOLD_BUILD  := $(C3_HOLD)/build/$(DESIGN)
C3_HOLD_ECO    := eco/c3_overrun_hold
C3_HOLD_LINKS  := Makefile checks derivative eco flow model signoff tests tools
C3_HOLD_VARS   := C3_HOLD_COPY=1 C3_COPY=1 OVERRUN_COPY=1 LEAKAGE_COPY=1 PORT_RESET_COPY=1 COLUMNS=3 SPARE_CELLS=1
C3_HOLD_MAKE    = $(MAKE) --no-print-directory -C $(C3_HOLD) $(C3_HOLD_VARS)
C3_HOLD_PATCHES = eco/overrun/rtl.patch eco/overrun/tb.patch derivative/c3/rtl.patch derivative/c3/tb.patch \
                  $(C3_HOLD_ECO)/rtl.patch $(C3_HOLD_ECO)/tb.patch

.PHONY: c3-hold-copy c3-hold-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The released RTL, testbench and design description are copied and patched
# whenever the content of a source or a patch changes. The design description
# names the copy's files and the derivative's vectors from the project's root,
# where sign-off runs.
C3_HOLD_SOURCES = $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) tb/bench.f design.json $(C3_HOLD_PATCHES)

$(C3_HOLD)/copy.sha256: $(C3_HOLD_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(C3_HOLD_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

c3-hold-copy: $(C3_HOLD)/design.json

$(C3_HOLD)/design.json: $(C3_HOLD)/copy.sha256
	@rm -rf $(C3_HOLD)/rtl $(C3_HOLD)/tb
	@mkdir -p $(C3_HOLD)/tb
	@cp -r rtl $(C3_HOLD)/rtl
	@cp tb/*.sv tb/bench.f $(C3_HOLD)/tb/
	cd $(C3_HOLD) && for patch in $(C3_HOLD_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@for link in $(C3_HOLD_LINKS); do ln -sfn $(CURDIR)/$$link $(C3_HOLD)/$$link; done
	@sed -e 's#"rtl/#"$(C3_HOLD)/rtl/#g' -e 's#"tb/#"$(C3_HOLD)/tb/#g' -e 's#"tests/cases"#"tests/cases/c3"#' design.json > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The netlist against which sign-off proves the ECO
c3-hold-synth: $(C3_HOLD)/design.json
	@$(C3_HOLD_MAKE) synth

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# The ECO starts from the finished 1.4 layout after its leakage stage. The
# edit connects spare cells, the scratch route lays the nets whose pins
# changed among the held wires of every other net, on the layers that the plan
# allows, and the splice puts those wires into the edited DEF. Each stage runs
# again when the content of its inputs changes, and clears the later ones.
C3_HOLD_START    := $(C3_LEAKAGE_BUILD)/7_finish
C3_HOLD_RECORD   := $(C3_BUILD)/1_synth/registers.tsv
C3_HOLD_EDIT     := $(C3_HOLD_BUILD)/6_edit
C3_HOLD_ROUTE    := $(C3_HOLD_BUILD)/6_route
C3_HOLD_FINISH   := $(C3_HOLD_BUILD)/7_finish
C3_HOLD_LAYERS   := M2-M5
C3_HOLD_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
C3_HOLD_WIRES     = python3 $(C3_HOLD_ECO)/wires.py
C3_HOLD_ENV      := COLUMNS=3 SPARE_CELLS=1

.PHONY: c3-hold-edit c3-hold-route c3-hold-layout

define c3_hold_stamp
$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The 1.4 database and both register records are made by sub-makes, so the
# edit's stamp hashes them in its recipe, after those have run.
C3_HOLD_EDIT_INPUTS = $(C3_HOLD_START)/csf.odb $(C3_HOLD_RECORD) $(C3_HOLD_BUILD)/1_synth/registers.tsv \
                      $(C3_HOLD_ECO)/edit.tcl flow/settings.tcl

$(C3_HOLD_EDIT)/inputs.sha256: c3-hold-synth c3-layout FORCE
	@mkdir -p $(@D)
	@{ echo '$(THREADS) $(C3_HOLD_ENV)'; sha256sum $(C3_HOLD_EDIT_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call c3_hold_stamp,$(C3_HOLD_ROUTE),$(C3_HOLD_EDIT)/inputs.sha256 $(C3_HOLD_ECO)/route.tcl \
    $(C3_HOLD_ECO)/wires.py,$(THREADS) $(C3_HOLD_LAYERS)))
$(eval $(call c3_hold_stamp,$(C3_HOLD_FINISH),$(C3_HOLD_ROUTE)/inputs.sha256 $(C3_HOLD_ECO)/finish.tcl \
    flow/merge_gds.py flow/csf_func.sdc flow/csf_shift.sdc,$(THREADS)))

c3-hold-edit: $(C3_HOLD_EDIT)/csf.def

$(C3_HOLD_EDIT)/csf.def: $(C3_HOLD_EDIT)/inputs.sha256
	@echo c3_hold 6_edit
	@rm -rf $(C3_HOLD_ROUTE)/*.def $(C3_HOLD_FINISH)/csf.*
	@cd $(C3_HOLD) && $(C3_HOLD_ENV) START_DB=$(CURDIR)/$(C3_HOLD_START)/csf.odb START_RECORD=$(CURDIR)/$(C3_HOLD_RECORD) \
	    $(LAYOUT_RUN) $(C3_HOLD_ECO)/edit.tcl > build/$(DESIGN)/6_edit/run.log 2>&1 || \
	    { tail -20 build/$(DESIGN)/6_edit/run.log; exit 1; }
	@head -3 $(C3_HOLD_EDIT)/summary.txt

c3-hold-route: $(C3_HOLD_ROUTE)/eco.def

$(C3_HOLD_ROUTE)/eco.def: $(C3_HOLD_ROUTE)/inputs.sha256 $(C3_HOLD_EDIT)/csf.def
	@echo c3_hold 6_route
	@rm -f $@ $(C3_HOLD_FINISH)/csf.*
	@$(C3_HOLD_WIRES) scratch $(C3_HOLD_EDIT)/csf.def $(C3_HOLD_EDIT)/nets.txt $(C3_HOLD_TECH_LEF) \
	    $(C3_HOLD_ROUTE)/scratch.def
	@cd $(C3_HOLD) && $(C3_HOLD_ENV) ECO_LAYERS=$(C3_HOLD_LAYERS) $(LAYOUT_RUN) $(C3_HOLD_ECO)/route.tcl \
	    > build/$(DESIGN)/6_route/run.log 2>&1 || { tail -20 build/$(DESIGN)/6_route/run.log; exit 1; }
	@$(C3_HOLD_WIRES) splice $(C3_HOLD_EDIT)/csf.def $(C3_HOLD_ROUTE)/routed.def $(C3_HOLD_EDIT)/nets.txt \
	    $(C3_HOLD_ROUTE)/eco.def.new
	@mv $(C3_HOLD_ROUTE)/eco.def.new $@

# The finished layout is read from the spliced DEF. The wire comparison with
# the 1.4 layout fails the stage if any held net changed.
c3-hold-layout: $(C3_HOLD_FINISH)/csf.gds

$(C3_HOLD_FINISH)/csf.gds: $(C3_HOLD_FINISH)/inputs.sha256 $(C3_HOLD_ROUTE)/eco.def
	@echo c3_hold 7_finish
	@rm -f $(C3_HOLD_FINISH)/csf.*
	@cd $(C3_HOLD) && $(C3_HOLD_ENV) $(LAYOUT_RUN) $(C3_HOLD_ECO)/finish.tcl > build/$(DESIGN)/7_finish/run.log 2>&1 || \
	    { tail -20 build/$(DESIGN)/7_finish/run.log; exit 1; }
	@$(C3_HOLD_WIRES) compare $(C3_HOLD_START)/csf.def $(C3_HOLD_FINISH)/csf.def $(C3_HOLD_EDIT)/nets.txt \
	    $(C3_HOLD_TECH_LEF) $(C3_HOLD_FINISH)/wires.txt | tail -2
	@$(GDS_MERGE) -rd def_file=$(C3_HOLD_FINISH)/csf.def -rd out_file=$(C3_HOLD_FINISH)/merged.gds \
	    > $(C3_HOLD_FINISH)/gds.log 2>&1 || { tail -20 $(C3_HOLD_FINISH)/gds.log; exit 1; }
	@mv $(C3_HOLD_FINISH)/merged.gds $@
	@head -10 $(C3_HOLD_FINISH)/summary.txt

# The paths into out_valid and the hold flop, on the ECO layout and the same
# report on the 1.4 layout, at the full period. The report judges nothing.
C3_HOLD_PATHS := $(C3_HOLD_BUILD)/paths

.PHONY: c3-hold-paths c3-hold-picture

c3-hold-paths: c3-hold-layout
	@mkdir -p $(C3_HOLD_PATHS)
	@for layout in eco:$(CURDIR)/$(C3_HOLD_FINISH) start:$(CURDIR)/$(C3_HOLD_START); do \
	    name=$${layout%%:*}; dir=$${layout#*:}; \
	    (cd $(C3_HOLD) && $(C3_HOLD_ENV) PATHS_DB=$$dir/csf.odb PATHS_SPEF=$$dir/csf.spef \
	        PATHS_NETS=$(CURDIR)/$(C3_HOLD_EDIT)/nets.txt \
	        PATHS_REPORT=$(CURDIR)/$(C3_HOLD_PATHS)/$$name.txt $(LAYOUT_RUN) $(C3_HOLD_ECO)/paths.tcl \
	        > $(CURDIR)/$(C3_HOLD_PATHS)/$$name.log 2>&1) || { tail -20 $(C3_HOLD_PATHS)/$$name.log; exit 1; }; \
	done
	@for name in start eco; do \
	    awk -v layout=$$name '/^(func|shift), / { section = $$0 } \
	        /^Startpoint:/ { from = $$2 } /^Endpoint:/ { to = $$2 } \
	        /slack \(/ { printf "%-6s %-26s %-34s %-34s %8s\n", layout, section, from, to, $$1 }' \
	        $(C3_HOLD_PATHS)/$$name.txt | grep '^[a-z]* *func' | sed 's/ corner, through / /'; \
	done

# The block with the used spares and the new nets
c3-hold-picture: doc/c3_overrun_hold.png

doc/c3_overrun_hold.png: $(C3_HOLD_FINISH)/csf.def $(C3_HOLD_ECO)/picture.tcl
	@mkdir -p $(C3_HOLD_BUILD)/picture
	cd $(C3_HOLD) && PICTURE_DEF=build/$(DESIGN)/7_finish/csf.def PICTURE_PNG=build/$(DESIGN)/picture/full.png \
	    PICTURE_WIDTH=1400 $(PICTURE_RUN) $(C3_HOLD_ECO)/picture.tcl > build/$(DESIGN)/picture/run.log 2>&1
	convert $(C3_HOLD_BUILD)/picture/full.png -resize 600x -colors 32 $@

# ------------------------------------------------------------------------------
# Function, sign-off, checks and views of the ECO
# ------------------------------------------------------------------------------

.PHONY: c3-hold-function c3-hold-checks c3-hold-signoff c3-hold-views c3-hold-equiv

c3-hold-function: $(C3_HOLD)/design.json
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_c3_overrun_hold.toml -j $(THREADS) \
	    --only lock,design,bench,coverage,mutants --out build/signoff/c3_hold_function

# The checks read the derivative's placement for the starting utilization and
# its chain table, which the ECO leaves as they were.
c3-hold-checks: $(C3_HOLD)/design.json
	@$(C3_HOLD_MAKE) checks $(C3_CHECK_ARGS)

c3-hold-check-%: $(C3_HOLD)/design.json
	@$(C3_HOLD_MAKE) check-$* $(C3_CHECK_ARGS)

# The equivalence job of the project, on the finished netlist of the ECO, with
# the hold register under the name that synthesis gave it
c3-hold-equiv: $(C3_HOLD)/design.json
	@EQUIV_NAMES=build/$(DESIGN)/6_edit/names.tsv $(C3_HOLD_MAKE) -o build/$(DESIGN)/7_finish/csf.v equiv \
	    EQUIV_NETLIST=build/$(DESIGN)/7_finish/csf.v

c3-hold-signoff: c3-hold-layout
	@status=0; \
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_c3_overrun_hold.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory c3-hold-checks || status=1; \
	exit $$status

c3-hold-views: $(C3_HOLD)/design.json
	@$(C3_HOLD_MAKE) views

views: c3-hold-views

-include $(C3_HOLD_ECO)/bench.mk

endif
endif
endif
endif
endif
