# ------------------------------------------------------------------------------
# Makefile
# Build of the csf block from RTL to sign-off
# ------------------------------------------------------------------------------

DESIGN     := csf
BUILD      := build/$(DESIGN)
COLUMNS    ?= 4
export COLUMNS

# Spare-cell islands, which the derivative sets
SPARE_CELLS ?= 0
export SPARE_CELLS

# The product's sign-off name: csf at four columns, csf_c3 at three
PRODUCT    := $(if $(filter 4,$(COLUMNS)),$(DESIGN),$(DESIGN)_c$(COLUMNS))
export PRODUCT

# A speed grade names its own functional constraints, which read the block's
# with another period, and the late margin of its synthesis. A product's copy
# names the pins of its released layouts, which a new netlist keeps shape for
# shape, since the pin placer follows the netlist.
FUNC_SDC     ?= flow/csf_func.sdc
PIN_DEF      ?=
SYNTH_DERATE ?=
export FUNC_SDC PIN_DEF SYNTH_DERATE
GRADE_SDC    := $(filter-out flow/csf_func.sdc,$(FUNC_SDC))
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

RTL        := $(sort $(wildcard rtl/*.sv))
COMMON     := flow/settings.tcl flow/csf_func.sdc $(GRADE_SDC) tools/tools.mk
LAYOUT_COMMON := $(COMMON) flow/sram_views.tcl flow/reports.tcl

# The kit's cell layouts are merged into the routed DEF. The SRAMs have no
# layout and stay black boxes.
PLATFORM   := $(FLOW_HOME)/platforms/asap7
GDS_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeregfile_32x46.lef
GDS_CELLS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY  := fakeram7_256x32|fakeregfile_32x46
GDS_MERGE   = klayout -zz -r flow/merge_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
              -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" -rd "empty_cells=$(GDS_EMPTY)" \
              -rd top=$(DESIGN)

.PHONY: all synth floorplan global_place scan_stitch place cts shift_hold route eco finish gds \
        power-feeds check-floorplan picture layout-picture equiv early signoff function pins c3-pins \
        tools-present clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds a digest of its inputs and settings, and is rewritten only
# when that digest changes. A stage's stamp includes the stamp before it.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,1_synth,$(RTL) tools/synth.tcl tools/tools.mk flow/csf_func.sdc $(GRADE_SDC),$(COLUMNS) $(THREADS) $(SYNTH_DERATE)))
$(eval $(call stamp,2_floorplan,$(BUILD)/1_synth/inputs.sha256 flow/floorplan.tcl flow/spares.tcl $(COMMON) $(PIN_DEF),$(THREADS) $(SPARE_CELLS)))
$(eval $(call stamp,3_global_place,$(BUILD)/2_floorplan/inputs.sha256 flow/global_place.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,3_scan_stitch,$(BUILD)/3_global_place/inputs.sha256 flow/scan_stitch.tcl flow/spares.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,4_place,$(BUILD)/3_scan_stitch/inputs.sha256 flow/place.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,5_cts,$(BUILD)/4_place/inputs.sha256 flow/cts.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call stamp,5_shift_hold,$(BUILD)/5_cts/inputs.sha256 flow/shift_hold.tcl flow/csf_shift.sdc \
    $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call stamp,6_route,$(BUILD)/5_shift_hold/inputs.sha256 flow/route.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call stamp,6_eco,$(BUILD)/6_route/inputs.sha256 flow/eco.tcl flow/eco_figures.tcl flow/csf_shift.sdc $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call stamp,7_finish,$(BUILD)/6_eco/inputs.sha256 flow/finish.tcl flow/merge_gds.py \
    flow/csf_shift.sdc $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call stamp,picture,$(BUILD)/4_place/inputs.sha256 flow/picture.tcl flow/settings.tcl Makefile,))

# Runs a stage into its log and keeps its time
define run_stage
	@echo "$(1)"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/$(1)/run.log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/time.txt; \
	else \
	    tail -30 $(BUILD)/$(1)/run.log; exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth/csf.v
floorplan: $(BUILD)/2_floorplan/csf.odb
global_place: $(BUILD)/3_global_place/csf.odb
scan_stitch: $(BUILD)/3_scan_stitch/csf.odb
place: $(BUILD)/4_place/csf.def

$(BUILD)/1_synth/csf.v: $(BUILD)/1_synth/inputs.sha256
	$(call run_stage,1_synth,$(SYNTH_RUN) $(BUILD)/1_synth $(COLUMNS) $(THREADS))
	@cat $(BUILD)/1_synth/summary.txt

$(BUILD)/2_floorplan/csf.odb: $(BUILD)/2_floorplan/inputs.sha256 | $(BUILD)/1_synth/csf.v
	$(call run_stage,2_floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)
	@cat $(BUILD)/2_floorplan/outline.txt

$(BUILD)/3_global_place/csf.odb: $(BUILD)/3_global_place/inputs.sha256 | $(BUILD)/2_floorplan/csf.odb
	$(call run_stage,3_global_place,$(LAYOUT_RUN) flow/global_place.tcl)

$(BUILD)/3_scan_stitch/csf.odb: $(BUILD)/3_scan_stitch/inputs.sha256 | $(BUILD)/3_global_place/csf.odb
	$(call run_stage,3_scan_stitch,$(LAYOUT_RUN) flow/scan_stitch.tcl)

$(BUILD)/4_place/csf.def $(BUILD)/4_place/csf.odb $(BUILD)/4_place/csf.v &: \
        $(BUILD)/4_place/inputs.sha256 | $(BUILD)/3_scan_stitch/csf.odb
	$(call run_stage,4_place,$(LAYOUT_RUN) flow/place.tcl)
	@cat $(BUILD)/4_place/timing.txt

cts: $(BUILD)/5_cts/csf.odb
shift_hold: $(BUILD)/5_shift_hold/csf.odb
route: $(BUILD)/6_route/csf.odb
eco: $(BUILD)/6_eco/csf.odb
finish: $(BUILD)/7_finish/csf.def
gds: $(BUILD)/7_finish/csf.gds

$(BUILD)/5_cts/csf.odb: $(BUILD)/5_cts/inputs.sha256 | $(BUILD)/4_place/csf.odb
	$(call run_stage,5_cts,$(LAYOUT_RUN) flow/cts.tcl)
	@head -9 $(BUILD)/5_cts/summary.txt

$(BUILD)/5_shift_hold/csf.odb: $(BUILD)/5_shift_hold/inputs.sha256 | $(BUILD)/5_cts/csf.odb
	$(call run_stage,5_shift_hold,$(LAYOUT_RUN) flow/shift_hold.tcl)
	@head -5 $(BUILD)/5_shift_hold/summary.txt

$(BUILD)/6_route/csf.odb: $(BUILD)/6_route/inputs.sha256 | $(BUILD)/5_shift_hold/csf.odb
	$(call run_stage,6_route,$(LAYOUT_RUN) flow/route.tcl)
	@grep -h 'GRT-9010\|GRT-9038\|violations = ' $(BUILD)/6_route/run.log | tail -2

# The routed database is repaired on its extracted parasitics before fill.
# The figures before and after come from sessions of their own.
ECO_FIGURES = ECO_SUMMARY=$(BUILD)/6_eco/summary.txt $(LAYOUT_RUN) flow/eco_figures.tcl

$(BUILD)/6_eco/csf.odb: $(BUILD)/6_eco/inputs.sha256 | $(BUILD)/6_route/csf.odb
	@mkdir -p $(BUILD)/6_eco && rm -f $(BUILD)/6_eco/summary.txt
	$(call run_stage,6_eco,{ ECO_LABEL=before ECO_DB=$(BUILD)/6_route/csf.odb ECO_SPEF=$(BUILD)/6_eco/before.spef \
	    $(ECO_FIGURES) && $(LAYOUT_RUN) flow/eco.tcl && \
	    ECO_LABEL=after ECO_DB=$(BUILD)/6_eco/csf.odb ECO_SPEF=$(BUILD)/6_eco/after.spef $(ECO_FIGURES); })
	@grep -h 'violations = ' $(BUILD)/6_eco/run.log | tail -1
	@cat $(BUILD)/6_eco/summary.txt

$(BUILD)/7_finish/csf.def $(BUILD)/7_finish/csf.odb $(BUILD)/7_finish/csf.v $(BUILD)/7_finish/csf.gds &: \
        $(BUILD)/7_finish/inputs.sha256 | $(BUILD)/6_eco/csf.odb
	$(call run_stage,7_finish,$(LAYOUT_RUN) flow/finish.tcl)
	@echo gds
	@$(GDS_MERGE) -rd def_file=$(BUILD)/7_finish/csf.def -rd out_file=$(BUILD)/7_finish/csf.gds \
	    > $(BUILD)/7_finish/gds.log 2>&1 || { tail -20 $(BUILD)/7_finish/gds.log; exit 1; }
	@head -10 $(BUILD)/7_finish/summary.txt

# ------------------------------------------------------------------------------
# Checks and views
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/4_place/csf.def
	PLACED_DEF=$< $(CHECK_RUN) flow/check_placed.tcl

picture: doc/layout_placed.png

# The cells show only at full size, so the picture is drawn large and shrunk.
doc/layout_placed.png: $(BUILD)/picture/inputs.sha256 | $(BUILD)/4_place/csf.def
	PICTURE_DEF=$(BUILD)/4_place/csf.def PICTURE_PNG=$(BUILD)/picture/full.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/picture/run.log 2>&1
	convert $(BUILD)/picture/full.png -resize 700x -colors 16 $@

layout-picture: doc/layout.png

# The README's picture is the block's finished layout, after the leakage
# stage in build/leakage.
PICTURE_FINAL := build/leakage/build/$(DESIGN)/7_finish/csf.def

doc/layout.png: $(PICTURE_FINAL) flow/picture.tcl
	@mkdir -p build/leakage/build/$(DESIGN)/picture
	PICTURE_DEF=$(PICTURE_FINAL) PICTURE_PNG=build/leakage/build/$(DESIGN)/picture/full.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) flow/picture.tcl > build/leakage/build/$(DESIGN)/picture/run.log 2>&1
	convert build/leakage/build/$(DESIGN)/picture/full.png -resize 700x -colors 16 $@

# The placed netlist, or the finished netlist that an ECO names
EQUIV_NETLIST ?= $(BUILD)/4_place/csf.v

equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN)

early: $(BUILD)/4_place/csf.def
	$(SIGNOFF_TOOL) run signoff/$(PRODUCT).toml --early $<

# The pin files, written from a finished layout of each product
pins: build/leakage/build/$(DESIGN)/7_finish/csf.def
	python3 flow/pins.py $< flow/csf_pins.def "csf, as laid out from release 1.0"

c3-pins: build/c3/leakage/build/$(DESIGN)/7_finish/csf.def
	python3 flow/pins.py $< flow/csf_c3_pins.def "csf_c3, as laid out from release 1.4"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Testbench, coverage and mutants of the block, on its patched copy
function: block-function

tools-present:
	@for tool in $(TOOL_PROGRAMS); do \
	    command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The drop analysis feeds each rail at the bumps over the block. The feed
# points are found on the finished layout's straps.
power-feeds: signoff/$(PRODUCT).power.toml

signoff/$(PRODUCT).power.toml: $(BUILD)/7_finish/inputs.sha256 flow/bumps.tcl flow/settings.tcl \
        | $(BUILD)/7_finish/csf.odb
	$(LAYOUT_RUN) flow/bumps.tcl > $(BUILD)/7_finish/bumps.log 2>&1 || { tail -20 $(BUILD)/7_finish/bumps.log; exit 1; }
	@tail -1 $(BUILD)/7_finish/bumps.log

# The own checks run ahead of the sign-off command, whose release faults
# read their outputs, and the target fails if either fails. SIGNOFF_ARGS
# passes options such as --record or --release to the command.
SIGNOFF_ARGS ?=

signoff: leakage-layout block-power-feeds floorplan
	@status=0; \
	$(MAKE) --no-print-directory block-check-floorplan || status=1; \
	$(MAKE) --no-print-directory leakage-checks || status=1; \
	$(SIGNOFF_TOOL) run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory c3-signoff || status=1; \
	$(MAKE) --no-print-directory g11-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

include checks/checks.mk
include flow/views.mk
include flow/block.mk
include eco/leakage/leakage.mk
include derivative/c3/c3.mk
# The derivative's and the stage's copies link no grade folder.
include $(wildcard grade/g11/g11.mk)

# The products' directed runs name the copies above.
include checks/bench.mk
