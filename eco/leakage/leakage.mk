# ------------------------------------------------------------------------------
# leakage.mk
# Threshold-voltage swap on a finished layout
# ------------------------------------------------------------------------------

# The swapped layout is built in a copy under build/leakage that links to the
# start's RTL and synthesis and to the checkout's scripts, so that the
# checks and views run in it unchanged, on its own build folder. The make run
# inside the copy sets LEAKAGE_COPY. The links into the build folder are
# relative, so that a copy of the project with its build folder, as the
# sign-off command makes for a fault, reads its own RTL and netlist.
ifndef LEAKAGE_COPY
ifndef OVERRUN_COPY

LEAKAGE        := build/leakage
LEAKAGE_BUILD  := $(LEAKAGE)/build/$(DESIGN)
LEAKAGE_ECO    := eco/leakage
LEAKAGE_START  := $(LEAKAGE_BUILD)/0_start
LEAKAGE_SWAP   := $(LEAKAGE_BUILD)/6_swap
LEAKAGE_FINISH := $(LEAKAGE_BUILD)/7_finish
LEAKAGE_LINKS  := Makefile checks derivative eco flow model tests tools
LEAKAGE_MAKE    = $(MAKE) --no-print-directory -C $(LEAKAGE) LEAKAGE_COPY=1 OVERRUN_COPY=1
LEAKAGE_ROUNDS := 8

# The block's finished layout that the swap starts from, and the target that
# builds it. The derivative runs the same stage on its own layout by naming
# others.
START_COPY     := $(BLOCK)
START_BUILD    := $(BLOCK_BUILD)
START_LAYOUT   := block-layout
START_FINISH   := $(START_BUILD)/7_finish
START_DB       := $(START_FINISH)/csf.odb
START_SPEF     := $(START_FINISH)/csf.spef

LIB_DIR        := $(PLATFORM)/lib/NLDM
SLOW_LIBS      := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
                      $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

LEAKAGE_SCRIPTS = $(addprefix $(LEAKAGE_ECO)/,common.tcl settings.tcl swap.tcl hold.tcl hold_repair.tcl \
                  endpoints.tcl finish.tcl cell_table.py variants.py compare.py) flow/settings.tcl

.PHONY: leakage-copy leakage-start leakage-swap leakage-layout leakage-survey leakage-timing \
        leakage-checks leakage-check-swap leakage-check-slack leakage-views \
        leakage-paths leakage-picture

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

leakage-copy: $(LEAKAGE)/copy.done

$(LEAKAGE)/copy.done: | $(START_COPY)/design.json
	@mkdir -p $(LEAKAGE_BUILD)
	@for link in $(LEAKAGE_LINKS); do ln -sfn $(CURDIR)/$$link $(LEAKAGE)/$$link; done
	@ln -sfn $$(realpath -m --relative-to=$(LEAKAGE) $(START_COPY)/rtl) $(LEAKAGE)/rtl
	@ln -sfn $$(realpath -m --relative-to=$(LEAKAGE) $(START_COPY)/tb) $(LEAKAGE)/tb
	@ln -sfn $$(realpath -m --relative-to=$(LEAKAGE_BUILD) $(START_BUILD)/1_synth) $(LEAKAGE_BUILD)/1_synth
	@touch $@

# ------------------------------------------------------------------------------
# Start tables
# ------------------------------------------------------------------------------

# The stage runs again when the content of the start layout or of a script
# changes. A new start clears the later stages.
$(LEAKAGE_START)/inputs.sha256: $(START_LAYOUT) FORCE
	@mkdir -p $(@D)
	@{ echo '$(THREADS) $(LEAKAGE_ROUNDS)'; sha256sum $(START_DB) $(START_SPEF) $(START_FINISH)/csf.def \
	   $(LEAKAGE_SCRIPTS) flow/csf_func.sdc flow/csf_shift.sdc; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

leakage-start: $(LEAKAGE_START)/done

# Endpoint slack tables of a layout, one corner a session, in both modes
ENDPOINT_TABLES = for mode in func shift; do for corner in slow fast; do \
	    ENDPOINT_DB=$(1) ENDPOINT_SPEF=$(2) ENDPOINT_CORNER=$$corner ENDPOINT_MODE=$$mode \
	    ENDPOINT_TABLE=$(3)/$${mode}_$$corner.tsv $(LAYOUT_RUN) $(LEAKAGE_ECO)/endpoints.tcl \
	    > $(3)/$${mode}_$$corner.log 2>&1 || { tail -20 $(3)/$${mode}_$$corner.log; exit 1; }; \
	done; done

$(LEAKAGE_START)/done: $(LEAKAGE_START)/inputs.sha256 | $(LEAKAGE)/copy.done
	@echo leakage 0_start
	@rm -rf $(LEAKAGE_SWAP) $(LEAKAGE_FINISH)
	@python3 $(LEAKAGE_ECO)/cell_table.py $(@D)/cells_slow.tsv $(SLOW_LIBS)
	@python3 $(LEAKAGE_ECO)/variants.py table $(@D)/variants.tsv $(START_FINISH)/csf.def $(CELL_LEFS)
	@$(call ENDPOINT_TABLES,$(START_DB),$(START_SPEF),$(@D))
	@for mode in func shift; do \
	    { head -1 $(@D)/$${mode}_slow.tsv; tail -q -n +2 $(@D)/$${mode}_slow.tsv $(@D)/$${mode}_fast.tsv; } \
	        > $(@D)/$$mode.tsv; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

leakage-swap: $(LEAKAGE_SWAP)/csf.odb

# Each round swaps and times at the slow corner, then checks hold at the fast
# corner. The rounds end when one keeps few swaps. Hold in the shift mode is
# checked at both corners after the last round. A settling round then checks
# setup again, since a swap taken back for hold slows the driver ahead of it,
# and hold is checked once more.
SWAP_ENV = LEAKAGE_DIR=$(LEAKAGE_SWAP) LEAKAGE_SPEF=$(START_SPEF) LEAKAGE_CELLS=$(LEAKAGE_START)/cells_slow.tsv \
           LEAKAGE_VARIANTS=$(LEAKAGE_START)/variants.tsv

$(LEAKAGE_SWAP)/csf.odb: $(LEAKAGE_START)/done
	@echo leakage 6_swap
	@rm -rf $(LEAKAGE_SWAP) $(LEAKAGE_FINISH) && mkdir -p $(LEAKAGE_SWAP)
	@input=$(START_DB); round=1; \
	while [ $$round -le $(LEAKAGE_ROUNDS) ] && [ ! -e $(LEAKAGE_SWAP)/converged ]; do \
	    $(SWAP_ENV) LEAKAGE_ROUND=$$round LEAKAGE_INPUT=$$input LEAKAGE_START_SLACKS=$(LEAKAGE_START)/func.tsv \
	        $(LAYOUT_RUN) $(LEAKAGE_ECO)/swap.tcl > $(LEAKAGE_SWAP)/round_$$round.log 2>&1 || \
	        { tail -20 $(LEAKAGE_SWAP)/round_$$round.log; exit 1; }; \
	    $(SWAP_ENV) LEAKAGE_CORNER=fast LEAKAGE_MODE=func LEAKAGE_START_SLACKS=$(LEAKAGE_START)/func.tsv \
	        $(LAYOUT_RUN) $(LEAKAGE_ECO)/hold.tcl > $(LEAKAGE_SWAP)/hold_$$round.log 2>&1 || \
	        { tail -20 $(LEAKAGE_SWAP)/hold_$$round.log; exit 1; }; \
	    input=$(LEAKAGE_SWAP)/csf.odb; round=$$((round + 1)); \
	done
	@for step in slow:shift fast:shift settle slow:shift fast:func fast:shift; do \
	    if [ $$step = settle ]; then \
	        $(SWAP_ENV) LEAKAGE_ROUND=settle LEAKAGE_INPUT=$(LEAKAGE_SWAP)/csf.odb \
	            LEAKAGE_START_SLACKS=$(LEAKAGE_START)/func.tsv $(LAYOUT_RUN) $(LEAKAGE_ECO)/swap.tcl \
	            > $(LEAKAGE_SWAP)/settle.log 2>&1 || { tail -20 $(LEAKAGE_SWAP)/settle.log; exit 1; }; \
	        continue; \
	    fi; \
	    corner=$${step%%:*}; mode=$${step##*:}; \
	    $(SWAP_ENV) LEAKAGE_CORNER=$$corner LEAKAGE_MODE=$$mode LEAKAGE_START_SLACKS=$(LEAKAGE_START)/$$mode.tsv \
	        $(LAYOUT_RUN) $(LEAKAGE_ECO)/hold.tcl > $(LEAKAGE_SWAP)/hold_$${mode}_$$corner.log 2>&1 || \
	        { tail -20 $(LEAKAGE_SWAP)/hold_$${mode}_$$corner.log; exit 1; }; \
	done
	@cat $(LEAKAGE_SWAP)/rounds.txt

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# No placement or routing command runs: the database is written out and its
# GDS merged again, since the swapped cells draw other implant layers. The
# stage fails where an endpoint misses its bound against the start.
leakage-layout: $(LEAKAGE_FINISH)/csf.gds

$(LEAKAGE_FINISH)/csf.gds: $(LEAKAGE_SWAP)/csf.odb
	@echo leakage 7_finish
	@mkdir -p $(LEAKAGE_FINISH)
	@LEAKAGE_INPUT=$< LEAKAGE_FINISH=$(LEAKAGE_FINISH) $(LAYOUT_RUN) $(LEAKAGE_ECO)/finish.tcl \
	    > $(LEAKAGE_FINISH)/run.log 2>&1 || { tail -20 $(LEAKAGE_FINISH)/run.log; exit 1; }
	@$(GDS_MERGE) -rd def_file=$(LEAKAGE_FINISH)/csf.def -rd out_file=$(LEAKAGE_FINISH)/merge.gds \
	    > $(LEAKAGE_FINISH)/gds.log 2>&1 || { tail -20 $(LEAKAGE_FINISH)/gds.log; exit 1; }
	@mv $(LEAKAGE_FINISH)/merge.gds $@
	@$(call ENDPOINT_TABLES,$(LEAKAGE_FINISH)/csf.odb,$(LEAKAGE_FINISH)/csf.spef,$(LEAKAGE_FINISH))
	@python3 $(LEAKAGE_ECO)/compare.py $(LEAKAGE_START) $(LEAKAGE_FINISH) > $(LEAKAGE_FINISH)/compare.txt || \
	    { cat $(LEAKAGE_FINISH)/compare.txt; rm $@; exit 1; }
	@tail -1 $(LEAKAGE_FINISH)/compare.txt

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Endpoint slack after the swap against the start tables, and leakage by
# flavour, class and slack band before and after
leakage-timing: $(LEAKAGE_FINISH)/csf.gds
	@cat $(LEAKAGE_FINISH)/compare.txt

SURVEY = SURVEY_DB=$(1) SURVEY_SPEF=$(2) SURVEY_TABLE=$(3) $(LAYOUT_RUN) $(LEAKAGE_ECO)/survey.tcl > $(3).log 2>&1 \
         || { tail -20 $(3).log; exit 1; }

leakage-survey: $(LEAKAGE_FINISH)/csf.gds
	@mkdir -p $(LEAKAGE_BUILD)/survey
	@$(call SURVEY,$(START_DB),$(START_SPEF),$(LEAKAGE_BUILD)/survey/before.tsv)
	@$(call SURVEY,$(LEAKAGE_FINISH)/csf.odb,$(LEAKAGE_FINISH)/csf.spef,$(LEAKAGE_BUILD)/survey/after.tsv)
	@python3 $(LEAKAGE_ECO)/survey.py $(LEAKAGE_BUILD)/survey/before.tsv > $(LEAKAGE_BUILD)/survey/before.txt
	@python3 $(LEAKAGE_ECO)/survey.py $(LEAKAGE_BUILD)/survey/after.tsv $(LEAKAGE_BUILD)/survey/before.tsv \
	    | tee $(LEAKAGE_BUILD)/survey/after.txt

# ------------------------------------------------------------------------------
# Checks, sign-off, views and reports
# ------------------------------------------------------------------------------

# The checks read the start's placement and chain table. The block's outline
# was sized at RTL freeze from the first synthesis, which the project's root
# still makes, so the starting utilization is read from the root's
# floorplan. Two checks of the swap itself run on the project's root.
LEAKAGE_CHECK_ARGS = PLACED_DEF=$(CURDIR)/$(START_BUILD)/4_place/csf.def \
                     OUTLINE=$(CURDIR)/$(BUILD)/2_floorplan/outline.txt \
                     SCAN_CHAINS=$(CURDIR)/$(START_BUILD)/3_scan_stitch/scan_chains.tsv

leakage-checks: leakage-copy
	@status=0; \
	$(LEAKAGE_MAKE) checks $(LEAKAGE_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory leakage-check-swap || status=1; \
	$(MAKE) --no-print-directory leakage-check-slack || status=1; \
	exit $$status

# Every changed cell is a flavour of equal geometry in its place, and no
# clock cell changed
leakage-check-swap:
	@mkdir -p $(LEAKAGE_BUILD)/checks
	@python3 $(LEAKAGE_ECO)/variants.py check $(START_FINISH)/csf.def $(LEAKAGE_FINISH)/csf.def $(CELL_LEFS) \
	    > $(LEAKAGE_BUILD)/checks/swap.log 2>&1; status=$$?; \
	grep '^FIGURE' $(LEAKAGE_BUILD)/checks/swap.log || tail -5 $(LEAKAGE_BUILD)/checks/swap.log; exit $$status

# Every endpoint keeps its bounds against the start. Both layouts are timed
# again from their DEF and parasitics, one corner and mode a session, and the
# swapped cells are those whose master differs between the two DEF files.
SLACK_CHECK = $(LEAKAGE_BUILD)/checks/slack

SLACK_TABLES = for mode in func shift; do for corner in slow fast typical; do \
	    table=$(SLACK_CHECK)/$(1)_$${mode}_$$corner; \
	    SLACK_DEF=$(2) SLACK_SPEF=$(3) SLACK_CORNER=$$corner SLACK_MODE=$$mode SLACK_TABLE=$$table.tsv \
	        $(LAYOUT_RUN) $(LEAKAGE_ECO)/slack_paths.tcl > $$table.log 2>&1 || \
	        { tail -20 $$table.log; echo "leakage-check-slack: session $(1) $$mode $$corner stopped"; exit 1; }; \
	done; done

leakage-check-slack:
	@rm -rf $(SLACK_CHECK) && mkdir -p $(SLACK_CHECK)
	@$(call SLACK_TABLES,start,$(START_FINISH)/csf.def,$(START_SPEF))
	@$(call SLACK_TABLES,swap,$(LEAKAGE_FINISH)/csf.def,$(LEAKAGE_FINISH)/csf.spef)
	@python3 $(LEAKAGE_ECO)/slack_check.py $(START_FINISH)/csf.def $(LEAKAGE_FINISH)/csf.def $(SLACK_CHECK) \
	    > $(LEAKAGE_BUILD)/checks/slack.log 2>&1; \
	status=$$?; grep '^FIGURE' $(LEAKAGE_BUILD)/checks/slack.log || tail -5 $(LEAKAGE_BUILD)/checks/slack.log; \
	exit $$status

leakage-check-%: leakage-copy
	@$(LEAKAGE_MAKE) check-$* $(LEAKAGE_CHECK_ARGS)

leakage-views: leakage-copy
	@$(LEAKAGE_MAKE) views

views: leakage-views

# The worst endpoints of each class, read from the last whole sign-off run of
# the block
leakage-paths:
	@mkdir -p $(LEAKAGE_BUILD)/checks
	python3 checks/worst_paths.py build/signoff/$(DESIGN)/timing $(LEAKAGE_BUILD)/checks/worst_paths.txt

# The layouts before and after the swap side by side, cells coloured by flavour
leakage-picture: doc/leakage_flavours.png

doc/leakage_flavours.png: $(LEAKAGE_FINISH)/csf.def $(LEAKAGE_ECO)/picture.tcl
	@mkdir -p $(LEAKAGE_BUILD)/picture
	PICTURE_DEF=$(START_FINISH)/csf.def PICTURE_PNG=$(LEAKAGE_BUILD)/picture/before.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) $(LEAKAGE_ECO)/picture.tcl > $(LEAKAGE_BUILD)/picture/before.log 2>&1
	PICTURE_DEF=$(LEAKAGE_FINISH)/csf.def PICTURE_PNG=$(LEAKAGE_BUILD)/picture/after.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) $(LEAKAGE_ECO)/picture.tcl > $(LEAKAGE_BUILD)/picture/after.log 2>&1
	convert $(LEAKAGE_BUILD)/picture/before.png $(LEAKAGE_BUILD)/picture/after.png -resize 600x +append \
	    -colors 32 $@

endif
endif
