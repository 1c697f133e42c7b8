# ------------------------------------------------------------------------------
# port_reset.mk
# Patched copy, synthesis and layout ECO of the register port's reset outputs
# ------------------------------------------------------------------------------

# The ECO is built in a patched copy under build/port_reset. The copy holds the
# released RTL and testbench with the patches of release 1.1 and of this ECO
# applied in turn, and links to everything else, so that the 1.0 targets and
# scripts run in it unchanged, on its own build folder. The make run inside
# the copy sets PORT_RESET_COPY and the other copies' flags.
ifndef PORT_RESET_COPY
ifndef OVERRUN_COPY
ifndef LEAKAGE_COPY
ifndef C3_COPY

PORT_RESET       := build/port_reset
PORT_RESET_BUILD := $(PORT_RESET)/build/$(DESIGN)
PORT_RESET_ECO   := eco/port_reset
PORT_RESET_LINKS := Makefile checks derivative eco flow model tests tools
PORT_RESET_MAKE   = $(MAKE) --no-print-directory -C $(PORT_RESET) PORT_RESET_COPY=1 OVERRUN_COPY=1 \
                    LEAKAGE_COPY=1 C3_COPY=1

# The finished 1.2 layout that the ECO starts from, and its records
PORT_RESET_START    := $(LEAKAGE_FINISH)
PORT_RESET_EDIT     := $(PORT_RESET_BUILD)/6_edit
PORT_RESET_REPAIR   := $(PORT_RESET_BUILD)/6_eco
PORT_RESET_FINISH   := $(PORT_RESET_BUILD)/7_finish
PORT_RESET_SCRIPTS  := $(addprefix $(PORT_RESET_ECO)/,edit.tcl fill.tcl repair.tcl) $(LAYOUT_COMMON)

.PHONY: port-reset-copy port-reset-synth port-reset-edit port-reset-repair port-reset-layout \
        port-reset-function port-reset-bench port-reset-sweep port-reset-checks port-reset-signoff \
        port-reset-views port-reset-equiv port-reset-paths port-reset-picture

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The released RTL, testbench and design description are copied and patched
# whenever the content of a source or a patch changes. The design description
# names the copy's files from the project's root, where sign-off runs.
PORT_RESET_SOURCES = $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) tb/bench.f design.json \
                     $(OVERRUN_ECO)/rtl.patch $(OVERRUN_ECO)/tb.patch \
                     $(PORT_RESET_ECO)/rtl.patch $(PORT_RESET_ECO)/tb.patch

$(PORT_RESET)/copy.sha256: $(PORT_RESET_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(PORT_RESET_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

port-reset-copy: $(PORT_RESET)/design.json

$(PORT_RESET)/design.json: $(PORT_RESET)/copy.sha256
	@rm -rf $(PORT_RESET)/rtl $(PORT_RESET)/tb
	@mkdir -p $(PORT_RESET)/tb
	@cp -r rtl $(PORT_RESET)/rtl
	@cp tb/*.sv tb/bench.f $(PORT_RESET)/tb/
	cd $(PORT_RESET) && for patch in $(OVERRUN_ECO)/rtl.patch $(OVERRUN_ECO)/tb.patch \
	        $(PORT_RESET_ECO)/rtl.patch $(PORT_RESET_ECO)/tb.patch; do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@for link in $(PORT_RESET_LINKS); do ln -sfn $(CURDIR)/$$link $(PORT_RESET)/$$link; done
	@sed -e 's#"rtl/#"$(PORT_RESET)/rtl/#g' -e 's#"tb/#"$(PORT_RESET)/tb/#g' design.json > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

port-reset-synth: $(PORT_RESET)/design.json
	@$(PORT_RESET_MAKE) synth

# ------------------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------------------

# The edit runs again when the content of the 1.2 database, either register
# record or its own scripts changes. A new edit clears the later stages of the
# copy, whose stamps do not see it.
PORT_RESET_EDIT_INPUTS = $(LEAKAGE_FINISH)/csf.odb $(OVERRUN_BUILD)/1_synth/registers.tsv \
                         $(PORT_RESET_BUILD)/1_synth/registers.tsv $(PORT_RESET_SCRIPTS)

$(PORT_RESET_EDIT)/inputs.sha256: port-reset-synth FORCE
	@mkdir -p $(@D)
	@{ echo '$(THREADS)'; sha256sum $(PORT_RESET_EDIT_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

port-reset-edit: $(PORT_RESET_REPAIR)/csf.odb

# The edit and the repair write the copy's post-route database, in place of
# the 1.0 route and repair stages.
$(PORT_RESET_REPAIR)/csf.odb: $(PORT_RESET_EDIT)/inputs.sha256 | $(LEAKAGE_FINISH)/csf.gds
	@echo port_reset 6_edit
	@rm -rf $(PORT_RESET_BUILD)/6_route $(PORT_RESET_REPAIR) $(PORT_RESET_FINISH)
	@cd $(PORT_RESET) && START_DB=$(CURDIR)/$(LEAKAGE_FINISH)/csf.odb \
	    START_RECORD=$(CURDIR)/$(OVERRUN_BUILD)/1_synth/registers.tsv $(LAYOUT_RUN) $(PORT_RESET_ECO)/edit.tcl \
	    > build/$(DESIGN)/6_edit/run.log 2>&1 || { tail -30 build/$(DESIGN)/6_edit/run.log; exit 1; }
	@head -4 $(PORT_RESET_EDIT)/summary.txt
	@echo port_reset 6_eco
	@mkdir -p $(PORT_RESET_REPAIR)
	@cd $(PORT_RESET) && $(LAYOUT_RUN) $(PORT_RESET_ECO)/repair.tcl \
	    > build/$(DESIGN)/6_eco/run.log 2>&1 || { tail -30 build/$(DESIGN)/6_eco/run.log; exit 1; }
	@cat $(PORT_RESET_REPAIR)/summary.txt

# The 1.0 finish stage, fill and GDS run in the copy on the repaired database.
port-reset-layout: port-reset-edit
	@$(PORT_RESET_MAKE) -o build/$(DESIGN)/6_eco/csf.odb gds

# The worst paths through the new logic, in both modes, at the slow and fast
# corners of the extracted ECO layout, and the delay from rst_reg_n to the
# handshake outputs. The report judges nothing.
port-reset-paths: port-reset-layout
	@cd $(PORT_RESET) && PATHS_REPORT=build/$(DESIGN)/7_finish/port_reset_paths.txt $(LAYOUT_RUN) \
	    $(PORT_RESET_ECO)/paths.tcl > build/$(DESIGN)/7_finish/port_reset_paths.log 2>&1 || \
	    { tail -20 build/$(DESIGN)/7_finish/port_reset_paths.log; exit 1; }
	@grep -A8 'through the clear arcs' $(PORT_RESET_FINISH)/port_reset_paths.txt | grep 'data arrival' | head -2

# The block with the new cells and nets
port-reset-picture: doc/port_reset.png

doc/port_reset.png: $(PORT_RESET_FINISH)/csf.def $(PORT_RESET_ECO)/picture.tcl
	@mkdir -p $(PORT_RESET_BUILD)/picture
	PICTURE_DEF=$< PICTURE_PNG=$(PORT_RESET_BUILD)/picture/full.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) $(PORT_RESET_ECO)/picture.tcl > $(PORT_RESET_BUILD)/picture/run.log 2>&1
	convert $(PORT_RESET_BUILD)/picture/full.png -resize 600x -colors 32 $@

# ------------------------------------------------------------------------------
# Function, sign-off, checks and views of the ECO
# ------------------------------------------------------------------------------

port-reset-function: $(PORT_RESET)/design.json
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_port_reset.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/port_reset_function

# The checks read the 1.0 placement for the starting utilization and the 1.1
# chain table, which the ECO leaves as it was.
PORT_RESET_CHECK_ARGS = PLACED_DEF=$(CURDIR)/$(BUILD)/4_place/csf.def OUTLINE=$(CURDIR)/$(BUILD)/2_floorplan/outline.txt \
                        SCAN_CHAINS=$(CURDIR)/$(OVERRUN_BUILD)/6_edit/scan_chains.tsv

port-reset-checks: $(PORT_RESET)/design.json
	@$(PORT_RESET_MAKE) checks $(PORT_RESET_CHECK_ARGS)

port-reset-check-%: $(PORT_RESET)/design.json
	@$(PORT_RESET_MAKE) check-$* $(PORT_RESET_CHECK_ARGS)

# The equivalence job of the project, on the finished netlist of the ECO
port-reset-equiv: $(PORT_RESET)/design.json
	@$(PORT_RESET_MAKE) -o build/$(DESIGN)/7_finish/csf.v equiv EQUIV_NETLIST=build/$(DESIGN)/7_finish/csf.v

port-reset-signoff: port-reset-layout
	@status=0; \
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_port_reset.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory port-reset-checks || status=1; \
	exit $$status

port-reset-views: $(PORT_RESET)/design.json
	@$(PORT_RESET_MAKE) views

views: port-reset-views

-include $(PORT_RESET_ECO)/bench.mk

endif
endif
endif
endif
