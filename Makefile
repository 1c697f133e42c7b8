# ------------------------------------------------------------------------------
# Makefile
# Build of the csf block from RTL to placement
# ------------------------------------------------------------------------------

DESIGN     := csf
BUILD      := build/$(DESIGN)
COLUMNS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

RTL        := $(sort $(wildcard rtl/*.sv))
COMMON     := flow/settings.tcl flow/csf_func.sdc tools/tools.mk

.PHONY: all synth floorplan global_place scan_stitch place check-floorplan \
        picture equiv early clean FORCE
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

$(eval $(call stamp,1_synth,$(RTL) tools/synth.tcl tools/tools.mk flow/csf_func.sdc,$(COLUMNS) $(THREADS)))
$(eval $(call stamp,2_floorplan,$(BUILD)/1_synth/inputs.sha256 flow/floorplan.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,3_global_place,$(BUILD)/2_floorplan/inputs.sha256 flow/global_place.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,3_scan_stitch,$(BUILD)/3_global_place/inputs.sha256 flow/scan_stitch.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,4_place,$(BUILD)/3_scan_stitch/inputs.sha256 flow/place.tcl $(COMMON),$(THREADS)))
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

equiv: $(BUILD)/4_place/csf.v
	$(EQUIV_RUN)

early: $(BUILD)/4_place/csf.def
	$(SIGNOFF_TOOL) run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(BUILD)
