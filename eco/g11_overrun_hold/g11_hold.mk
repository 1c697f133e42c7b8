# ------------------------------------------------------------------------------
# g11_hold.mk
# Functional ECO of csf_g11: overrun hold and product ID
# ------------------------------------------------------------------------------

# The ECO is built in a patched copy under build/g11_hold, which holds the
# grade's patched RTL and testbench with this ECO's patches applied after
# them, and links to everything else, so that the grade's flow runs in it on
# its own build folder.
ifndef G11_HOLD_COPY
ifndef G11_COPY
ifndef C3_COPY
ifndef OVERRUN_COPY
ifndef LEAKAGE_COPY
ifndef PORT_RESET_COPY

G11_HOLD       := build/g11_hold
G11_HOLD_BUILD := $(G11_HOLD)/build/$(DESIGN)
G11_HOLD_ECO   := eco/g11_overrun_hold
G11_HOLD_MAKE   = $(MAKE) --no-print-directory -C $(G11_HOLD) $(G11_VARS) G11_HOLD_COPY=1

.PHONY: g11-hold-copy g11-hold-synth g11-hold-edit g11-hold-layout g11-hold-function g11-hold-checks \
        g11-hold-check-floorplan g11-hold-signoff g11-hold-views g11-hold-equiv g11-hold-paths g11-hold-picture \
        g11-hold-early

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The grade's copy is patched again whenever the content of its sources or of
# this ECO's patches changes. The design description is the grade's, with the
# copy's files.
G11_HOLD_PATCHES = $(G11_HOLD_ECO)/rtl.patch $(G11_HOLD_ECO)/tb.patch

$(G11_HOLD)/copy.sha256: $(G11)/copy.sha256 $(G11_HOLD_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(G11)/copy.sha256 $(G11_HOLD_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

g11-hold-copy: $(G11_HOLD)/design.json

$(G11_HOLD)/design.json: $(G11_HOLD)/copy.sha256 $(G11)/design.json
	@rm -rf $(G11_HOLD)/rtl $(G11_HOLD)/tb
	@cp -r $(G11)/rtl $(G11)/tb $(G11_HOLD)/
	cd $(G11_HOLD) && for patch in $(G11_HOLD_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@for link in $(G11_LINKS); do ln -sfn $(CURDIR)/$$link $(G11_HOLD)/$$link; done
	@sed -e 's#"$(G11)/#"$(G11_HOLD)/#g' $(G11)/design.json > $@

# The copy's stamps hash its sources and patches, not the copy's own files,
# so a fault planted in the copy and left there by an interrupted run would
# reach synthesis, the equivalence job and sign-off without notice. Before
# those jobs the copy's RTL and testbench are compared with a scratch copy
# made from the released files and all eight patches; any difference fails.
# A fault planted in the released files reaches both and passes, as it must.
G11_HOLD_ALL_PATCHES = eco/overrun/rtl.patch eco/overrun/tb.patch eco/port_reset/rtl.patch \
                       eco/port_reset/tb.patch $(G11_PLAN)/rtl.patch $(G11_PLAN)/tb.patch $(G11_HOLD_PATCHES)

.PHONY: g11-hold-intact

g11-hold-intact: $(G11_HOLD)/design.json
	@scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	mkdir -p $$scratch/tb && cp -r rtl $$scratch/rtl && cp tb/*.sv tb/bench.f $$scratch/tb/ && \
	cp -r tb/proofs $$scratch/tb/ && \
	(cd $$scratch && for patch in $(G11_HOLD_ALL_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done) || { echo "FAIL: the patches do not apply to the released RTL and testbench"; exit 1; }; \
	if ! diff -rq $$scratch/rtl $(G11_HOLD)/rtl || ! diff -rq $$scratch/tb $(G11_HOLD)/tb; then \
	    echo "FAIL: $(G11_HOLD) differs from the released files with its patches; remove $(G11_HOLD)/design.json to make it again"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The netlist against which sign-off proves the ECO
g11-hold-synth: $(G11_HOLD)/design.json g11-hold-intact
	@$(G11_HOLD_MAKE) synth

# ------------------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------------------

# The ECO starts from the finished 1.7 layout. The edit adds the cells, joins
# the hold register to its clock leaf and chain, and routes the nets that
# changed. The repair then works on the new nets alone, and the grade's finish
# stage fills and writes the layout in the copy. The edit runs again when the
# content of the 1.7 database, either register record or a script changes, and
# clears the later stages, whose stamps do not see it.
G11_HOLD_START   := $(G11_BUILD)/7_finish
G11_HOLD_EDIT    := $(G11_HOLD_BUILD)/6_edit
G11_HOLD_REPAIR  := $(G11_HOLD_BUILD)/6_eco
G11_HOLD_FINISH  := $(G11_HOLD_BUILD)/7_finish
G11_HOLD_ENV     := $(filter COLUMNS=% PRODUCT=% FUNC_SDC=% PIN_DEF=%,$(G11_VARS))
G11_HOLD_REPAIR_ENV := ECO_PREFIX=g11_eco ECO_REGISTER='overrun_hold*'
G11_HOLD_SCRIPTS := $(G11_HOLD_ECO)/edit.tcl eco/port_reset/fill.tcl eco/port_reset/repair.tcl $(LAYOUT_COMMON)
G11_HOLD_EDIT_INPUTS = $(G11_HOLD_START)/csf.odb $(G11_HOLD_START)/csf.spef $(G11_BUILD)/1_synth/registers.tsv \
                       $(G11_BUILD)/3_scan_stitch/scan_chains.tsv $(G11_HOLD_BUILD)/1_synth/registers.tsv \
                       $(G11_HOLD_SCRIPTS)

$(G11_HOLD_EDIT)/inputs.sha256: g11-hold-synth g11-layout FORCE
	@mkdir -p $(@D)
	@{ echo '$(THREADS) $(G11_HOLD_ENV)'; sha256sum $(G11_HOLD_EDIT_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

g11-hold-edit: $(G11_HOLD_REPAIR)/csf.odb

$(G11_HOLD_REPAIR)/csf.odb: $(G11_HOLD_EDIT)/inputs.sha256
	@echo g11_hold 6_edit
	@rm -rf $(G11_HOLD_BUILD)/6_route $(G11_HOLD_REPAIR) $(G11_HOLD_FINISH)
	@cd $(G11_HOLD) && $(G11_HOLD_ENV) START_DB=$(CURDIR)/$(G11_HOLD_START)/csf.odb \
	    START_SPEF=$(CURDIR)/$(G11_HOLD_START)/csf.spef START_RECORD=$(CURDIR)/$(G11_BUILD)/1_synth/registers.tsv \
	    START_CHAINS=$(CURDIR)/$(G11_BUILD)/3_scan_stitch/scan_chains.tsv \
	    $(LAYOUT_RUN) $(G11_HOLD_ECO)/edit.tcl > build/$(DESIGN)/6_edit/run.log 2>&1 || \
	    { tail -30 build/$(DESIGN)/6_edit/run.log; exit 1; }
	@head -4 $(G11_HOLD_EDIT)/summary.txt
	@echo g11_hold 6_eco
	@mkdir -p $(G11_HOLD_REPAIR)
	@cd $(G11_HOLD) && $(G11_HOLD_ENV) $(G11_HOLD_REPAIR_ENV) $(LAYOUT_RUN) eco/port_reset/repair.tcl \
	    > build/$(DESIGN)/6_eco/run.log 2>&1 || { tail -30 build/$(DESIGN)/6_eco/run.log; exit 1; }
	@cat $(G11_HOLD_REPAIR)/summary.txt

g11-hold-layout: g11-hold-edit
	@$(G11_HOLD_MAKE) -o build/$(DESIGN)/6_eco/csf.odb gds

# The paths into out_valid, the hold register and the read data bit, on the
# ECO layout and the same report on the 1.7 layout. The report judges nothing.
G11_HOLD_PATHS := $(G11_HOLD_BUILD)/paths
G11_HOLD_LEAF   = $(shell awk '/^Clock of the hold register/ { getline; print $$1 }' $(G11_HOLD_EDIT)/summary.txt)

g11-hold-paths: g11-hold-layout
	@mkdir -p $(G11_HOLD_PATHS)
	@for layout in eco:$(CURDIR)/$(G11_HOLD_FINISH) start:$(CURDIR)/$(G11_HOLD_START); do \
	    name=$${layout%%:*}; dir=$${layout#*:}; \
	    (cd $(G11_HOLD) && $(G11_HOLD_ENV) ECO_PREFIX=g11_eco PATHS_LEAF=$(G11_HOLD_LEAF) PATHS_DB=$$dir/csf.odb PATHS_SPEF=$$dir/csf.spef \
	        PATHS_NETS=$(CURDIR)/$(G11_HOLD_EDIT)/nets.txt \
	        PATHS_REPORT=$(CURDIR)/$(G11_HOLD_PATHS)/$$name.txt $(LAYOUT_RUN) eco/c3_overrun_hold/paths.tcl \
	        > $(CURDIR)/$(G11_HOLD_PATHS)/$$name.log 2>&1) || { tail -20 $(G11_HOLD_PATHS)/$$name.log; exit 1; }; \
	done
	@for name in start eco; do \
	    awk -v layout=$$name '/^(func|shift), / { section = $$0 } \
	        /^Startpoint:/ { from = $$2 } /^Endpoint:/ { to = $$2 } \
	        /slack \(/ { printf "%-6s %-26s %-34s %-34s %8s\n", layout, section, from, to, $$1 }' \
	        $(G11_HOLD_PATHS)/$$name.txt | grep '^[a-z]* *func' | sed 's/ corner, through / /'; \
	done

# The block with the new cells and nets
g11-hold-picture: doc/g11_overrun_hold.png

doc/g11_overrun_hold.png: $(G11_HOLD_FINISH)/csf.def eco/c3_overrun_hold/picture.tcl
	@mkdir -p $(G11_HOLD_BUILD)/picture
	cd $(G11_HOLD) && ECO_PREFIX=g11_eco PICTURE_DEF=build/$(DESIGN)/7_finish/csf.def \
	    PICTURE_PNG=build/$(DESIGN)/picture/full.png PICTURE_WIDTH=1400 $(PICTURE_RUN) eco/c3_overrun_hold/picture.tcl \
	    > build/$(DESIGN)/picture/run.log 2>&1
	convert $(G11_HOLD_BUILD)/picture/full.png -resize 600x -colors 32 $@

# ------------------------------------------------------------------------------
# Function, checks, sign-off and views of the ECO
# ------------------------------------------------------------------------------

g11-hold-function: $(G11_HOLD)/design.json g11-hold-intact
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_g11_overrun_hold.toml -j $(THREADS) \
	    --only lock,design,bench,coverage,mutants --out build/signoff/g11_hold_function

# The checks read the grade's placement for the starting utilization and the
# ECO's chain table. The placement check reads the finished layout, since the
# ECO places cells only there.
G11_HOLD_CHECK_ARGS = PLACED_DEF=$(CURDIR)/$(G11_BUILD)/4_place/csf.def \
                      OUTLINE=$(CURDIR)/$(G11_BUILD)/2_floorplan/outline.txt \
                      SCAN_CHAINS=$(CURDIR)/$(G11_HOLD_EDIT)/scan_chains.tsv

g11-hold-check-floorplan: $(G11_HOLD)/design.json
	@test -s $(G11_HOLD_FINISH)/csf.def || { echo "FAIL: $(G11_HOLD_FINISH)/csf.def is missing"; exit 1; }
	cd $(G11_HOLD) && PLACED_DEF=build/$(DESIGN)/7_finish/csf.def SCAN_CHAINS=build/$(DESIGN)/6_edit/scan_chains.tsv \
	    $(CHECK_RUN) flow/check_placed.tcl

# Every net of the 1.7 layout that the edit does not route keeps its wires,
# except the neighbours that the plan lets the router move (section 7 of the
# plan). Sign-off's frozen check keeps the cells, and its goal bounds the
# count of rerouted nets, but neither names the nets.
G11_HOLD_NEIGHBOURS := _10894_ _10923_ _12242_
G11_HOLD_WIRES      := $(G11_HOLD_BUILD)/checks/wires

g11-hold-check-wires: $(G11_HOLD)/design.json
	@for file in $(G11_HOLD_START)/csf.def $(G11_HOLD_FINISH)/csf.def $(G11_HOLD_EDIT)/nets.txt; do \
	    test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(G11_HOLD_WIRES)
	@printf '%s\n' $(G11_HOLD_NEIGHBOURS) > $(G11_HOLD_WIRES)/neighbours.txt
	python3 $(G11_HOLD_ECO)/held_wires.py $(G11_HOLD_START)/csf.def $(G11_HOLD_FINISH)/csf.def \
	    $(G11_HOLD_EDIT)/nets.txt $(G11_HOLD_WIRES)/neighbours.txt $(G11_HOLD_WIRES)/report.txt

g11-hold-checks: $(G11_HOLD)/design.json
	@status=0; \
	$(MAKE) --no-print-directory g11-hold-check-floorplan || status=1; \
	$(MAKE) --no-print-directory g11-hold-check-wires || status=1; \
	$(G11_HOLD_MAKE) checks $(G11_HOLD_CHECK_ARGS) || status=1; \
	exit $$status

g11-hold-check-%: $(G11_HOLD)/design.json
	@$(G11_HOLD_MAKE) check-$* $(G11_HOLD_CHECK_ARGS)

# The project's equivalence job on the ECO's finished netlist
g11-hold-equiv: $(G11_HOLD)/design.json g11-hold-intact
	@$(G11_HOLD_MAKE) -o build/$(DESIGN)/7_finish/csf.v equiv EQUIV_NETLIST=build/$(DESIGN)/7_finish/csf.v

g11-hold-signoff: g11-hold-intact g11-hold-layout signoff/$(DESIGN)_g11.power.toml
	@status=0; \
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_g11_overrun_hold.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory g11-hold-checks || status=1; \
	exit $$status

g11-hold-early: g11-hold-layout
	$(SIGNOFF_TOOL) run signoff/$(DESIGN)_g11_overrun_hold.toml --only frozen,goals,slack \
	    --out build/signoff/g11_hold_early

g11-hold-views: $(G11_HOLD)/design.json
	@$(G11_HOLD_MAKE) views

views: g11-hold-views

-include $(G11_HOLD_ECO)/bench.mk

endif
endif
endif
endif
endif
endif
