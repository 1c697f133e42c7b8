# ------------------------------------------------------------------------------
# tools.mk
# Tool names and options for the csf flow
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
EQUIV_TOOL    := eqcheck
PICTURE_TOOL  := openroad
SIGNOFF_TOOL  := signoff
SIM_TOOL      := poppy
TOOL_PROGRAMS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) $(PICTURE_TOOL) $(SIGNOFF_TOOL)

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

# Every run is pinned to eight threads, so that results repeat on a shared machine.
THREADS       ?= 8

SYNTH_RUN      = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_RUN     = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(THREADS)
CHECK_RUN      = $(PICTURE_TOOL) -exit -no_init -threads $(THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_WALL_S  ?= 3600
EQUIV_RUN      = tools/eqcheck.sh $(BUILD) $(COLUMNS) $(THREADS) $(EQUIV_WALL_S) $(EQUIV_NETLIST)
