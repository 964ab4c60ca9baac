# SYNTHESIS
# Mapping runs on the slow corner, where the clock is closed.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0
export VERILOG_INCLUDE_DIRS = $(SDE_ROOT)/rtl
