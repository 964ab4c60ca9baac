# RUN-TIME SRAM VIEWS
# The kit's SRAM Liberty gives the data outputs a max_capacitance of
# 6.4e-14 in a library whose unit is 1 pF, which is 64 fF written in farads.
# The resizer stops on it (RSZ-0169), so the flow reads copies under build/
# with the limit as 0.064 pF. The kit's files are left as they are.
SDE_VIEWS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/flow/common/lib)
SDE_KIT_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

$(SDE_VIEWS)/%.lib: $(SDE_KIT_LIBS)/%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	! grep -q '6.4e-14' $@.tmp
	mv $@.tmp $@
