# SYNTHESIS
# Mapping runs on the slow corner, where the clock is closed.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0
include $(SDE_FLOW)/common/design.mk
export VERILOG_TOP_PARAMS = NUM_MAPS $(NUM_MAPS)
