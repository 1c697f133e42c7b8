# ------------------------------------------------------------------------------
# views.mk
# Hand-off views of the finished csf layout
# ------------------------------------------------------------------------------

HANDOFF        := $(BUILD)/handoff
HANDOFF_LOG    := $(BUILD)/handoff_log
FINISH         := $(BUILD)/7_finish
FINISH_FILES   := csf.odb csf.def csf.v csf.gds

VIEW_MODES     := func shift
SPEF_CORNERS   := slow fast
MODEL_CORNERS  := slow typical fast

LAYOUT_COPIES  := $(addprefix $(HANDOFF)/,$(FINISH_FILES))
WRITTEN_SDCS   := $(foreach mode,$(VIEW_MODES),$(HANDOFF)/csf_$(mode).sdc)
SOURCE_SDCS    := $(foreach mode,$(VIEW_MODES),$(HANDOFF)/source/csf_$(mode).sdc)

# A grade's functional constraints go with the block's, which they read.
GRADE_SOURCE   := $(if $(GRADE_SDC),$(HANDOFF)/source/$(notdir $(GRADE_SDC)))
SOURCE_SDCS    += $(GRADE_SOURCE)
SPEFS          := $(foreach corner,$(SPEF_CORNERS),$(HANDOFF)/csf_$(corner).spef)
MODELS         := $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/csf_$(corner).lib)
REPORTS        := clock_report_slow.txt:check-insertion clock_report_fast.txt:check-insertion \
                  idle_power_typical.txt:check-power idle_power_slow.txt:check-power idle_power_fast.txt:check-power

VIEW_ENV        = VIEW_DIR=$(HANDOFF) VIEW_LOG=$(HANDOFF_LOG)

.PHONY: views views-layout views-lef views-spef views-sdc views-liberty views-reports views-check

views: views-layout views-lef views-spef views-sdc views-liberty views-check views-reports
	@cd $(HANDOFF) && find . -type f ! -name views.sha256 | sort | xargs sha256sum > views.sha256
	@cat $(HANDOFF_LOG)/check_abstract.txt $(HANDOFF_LOG)/check_netlist.txt
	@echo "views in $(HANDOFF)"

views-layout: $(LAYOUT_COPIES)
views-lef: $(HANDOFF)/csf.lef
views-spef: $(SPEFS)
views-sdc: $(WRITTEN_SDCS) $(SOURCE_SDCS)
views-liberty: $(MODELS)
views-check: $(HANDOFF_LOG)/check_abstract.txt $(HANDOFF_LOG)/check_netlist.txt

# Runs one session into its log
define view_run
	@mkdir -p $(HANDOFF_LOG)
	@echo "$(1)"
	@$(2) > $(HANDOFF_LOG)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOG)/$(1).log; exit 1; }
endef

# A session that ends without an error may still have written nothing.
define view_written
	@test -s $@ || { echo "$@ was not written, see $(HANDOFF_LOG)/$(1).log"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The views never rebuild the flow. They are made from a copy of the finished
# layout, so that all of them come from one layout while the flow runs again.
# The stamp changes only with the content of the finished files.
$(HANDOFF_LOG)/finish.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(FINISH_FILES); do \
	    test -s $(FINISH)/$$file || { echo "$(FINISH)/$$file is missing, make gds builds it"; exit 1; }; \
	done
	@test ! $(FINISH)/csf.def -nt $(FINISH)/csf.gds || \
	    { echo "$(FINISH)/csf.gds is older than the DEF, make gds merges it again"; exit 1; }
	@cd $(FINISH) && sha256sum $(FINISH_FILES) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_COPIES) &: $(HANDOFF_LOG)/finish.sha256
	@mkdir -p $(HANDOFF)
	cp $(addprefix $(FINISH)/,$(FINISH_FILES)) $(HANDOFF)/
	@cd $(HANDOFF) && sha256sum --quiet -c $(abspath $<) || \
	    { echo "$(FINISH) changed while it was copied, run make views again"; exit 1; }

$(HANDOFF)/csf.lef: $(HANDOFF)/csf.odb flow/views_lef.tcl flow/settings.tcl
	$(call view_run,lef,$(VIEW_ENV) $(LAYOUT_RUN) flow/views_lef.tcl)
	$(call view_written,lef)

$(HANDOFF)/csf_%.spef: $(HANDOFF)/csf.odb flow/views_spef.tcl flow/settings.tcl
	$(call view_run,spef_$*,$(VIEW_ENV) VIEW_CORNER=$* $(LAYOUT_RUN) flow/views_spef.tcl)
	$(call view_written,spef_$*)

# ------------------------------------------------------------------------------
# Constraints and timing models
# ------------------------------------------------------------------------------

$(HANDOFF)/source/csf_%.sdc: flow/csf_%.sdc
	@mkdir -p $(@D)
	cp $< $@

ifneq ($(GRADE_SOURCE),)
$(GRADE_SOURCE): $(GRADE_SDC)
	@mkdir -p $(@D)
	cp $< $@
endif

$(HANDOFF)/csf_%.sdc: flow/csf_%.sdc $(HANDOFF)/csf.odb $(HANDOFF)/csf_slow.spef flow/views_sdc.tcl \
        flow/settings.tcl
	$(call view_run,sdc_$*,$(VIEW_ENV) VIEW_MODE=$* $(LAYOUT_RUN) flow/views_sdc.tcl)
	$(call view_written,sdc_$*)

$(HANDOFF)/csf_%.lib: $(HANDOFF)/csf.odb $(SPEFS) flow/csf_func.sdc $(GRADE_SDC) flow/views_liberty.tcl flow/settings.tcl
	$(call view_run,liberty_$*,$(VIEW_ENV) VIEW_CORNER=$* $(LAYOUT_RUN) flow/views_liberty.tcl)
	$(call view_written,liberty_$*)

# ------------------------------------------------------------------------------
# Clock and power reports
# ------------------------------------------------------------------------------

# The reports come from the block's own checks, which the views do not run. A
# report older than the finished DEF belongs to an earlier layout. The clock
# report opens with the skew, insertion and idle-power figures of every corner
# measured, ahead of the insertion tables of both corners.
FIGURE_LOGS    := skew_slow.log skew_fast.log insertion_slow.log insertion_fast.log

views-reports: $(LAYOUT_COPIES)
	@for entry in $(REPORTS); do \
	    report=$(BUILD)/checks/$${entry%%:*}; target=$${entry##*:}; \
	    test -s $$report || { echo "$$report is missing, make $$target writes it"; exit 1; }; \
	    test $$report -nt $(FINISH)/csf.def || \
	        { echo "$$report is older than the finished layout, make $$target writes it again"; exit 1; }; \
	    cp $$report $(HANDOFF)/; \
	done
	@for log in $(FIGURE_LOGS); do \
	    test $(BUILD)/checks/$$log -nt $(FINISH)/csf.def || \
	        { echo "$(BUILD)/checks/$$log is missing or older than the finished layout"; exit 1; }; \
	done
	@{ echo "# Clock report of csf"; echo; \
	   cat $(addprefix $(BUILD)/checks/,$(FIGURE_LOGS)) | grep '^FIGURE'; \
	   grep -h '^FIGURE' $(HANDOFF)/idle_power_*.txt; echo; \
	   cat $(HANDOFF)/clock_report_slow.txt; echo; cat $(HANDOFF)/clock_report_fast.txt; \
	 } > $(HANDOFF)/clock_report.txt
	@test $$(grep -c '^FIGURE' $(HANDOFF)/clock_report.txt) -eq 9 || \
	    { echo "$(HANDOFF)/clock_report.txt lacks a figure"; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

$(HANDOFF_LOG)/check_abstract.txt: $(HANDOFF)/csf.lef $(HANDOFF)/csf.def $(MODELS) flow/views_check_abstract.tcl
	$(call view_run,check_abstract,$(VIEW_ENV) $(CHECK_RUN) flow/views_check_abstract.tcl)
	@grep '^VIEW' $(HANDOFF_LOG)/check_abstract.log > $@

$(HANDOFF_LOG)/check_netlist.txt: $(HANDOFF)/csf.v $(HANDOFF)/csf.lef $(SPEFS) $(WRITTEN_SDCS) \
        flow/views_check_netlist.tcl
	$(call view_run,check_netlist,$(VIEW_ENV) $(CHECK_RUN) flow/views_check_netlist.tcl)
	@grep '^VIEW' $(HANDOFF_LOG)/check_netlist.log > $@
