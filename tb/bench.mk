# TESTBENCH
# Builds the top-level bench with Verilator, as the sign-off tool does, and
# runs every run from the project root into build/bench/.
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 8.333
BENCH_RUNS ?= workload latency tokens maps short late128 underrun axi reset_core reset_axi reset_both malformed
BENCH_RTL ?= $(sort $(wildcard rtl/*.v))
BENCH_SOURCES := tb/sde_tb.sv

# Kit models from the PDK, never copied into the project. The functional
# SRAM view is selected, and the cell view is read as a library so that
# only the clock gate cell is taken from it.
BENCH_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT := $(BENCH_SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(BENCH_SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(BENCH_SRAM_VIEWS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(BENCH_CELL_VIEWS)/sg13g2_udp.v
BENCH_BINARY := $(BENCH_DIR)/obj/Vsde_tb
BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sde_tb \
  +define+FUNCTIONAL --build-jobs $(BENCH_JOBS)
BENCH_INCLUDE = $(sort $(dir $(BENCH_RTL)))
BENCH_FILES = $(addprefix -I,$(BENCH_INCLUDE)) $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_KIT) \
  -v $(BENCH_CELL_VIEWS)/sg13g2_stdcell.v

.PHONY: bench bench-build
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL) $(wildcard $(addsuffix sde_config.vh,$(BENCH_INCLUDE)))
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/obj -o Vsde_tb $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# A run passes when its last line, leaving out Verilator's own closing
# report (lines that begin with "- "), is BENCH PASS and it printed neither
# BENCH FAIL nor an error.
BENCH_PASSED = [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
  && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if $(BENCH_PASSED); then \
	    printf '%-12s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-12s FAIL  %6.2f s  %s\n' $$run $$seconds "$$last"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# RANDOM START VALUES
# The same runs from random two-state start values. Nothing may be judged
# before the resets have acted, and every assertion must hold from the
# first edge.
BENCH_RANDOM_RUNS ?= $(BENCH_RUNS)
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
.PHONY: bench-random-start
bench-random-start: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RANDOM_RUNS); do \
	  for seed in $(BENCH_RANDOM_SEEDS); do \
	    log=$(BENCH_DIR)/random-$$run-$$seed.log; \
	    $(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run \
	      +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if $(BENCH_PASSED); then \
	      printf '%-12s seed %s  pass\n' $$run $$seed; \
	    else \
	      printf '%-12s seed %s  FAIL  %s\n' $$run $$seed "$$(grep -m 1 -e '%Error' -e 'BENCH FAIL' $$log || echo "$$last")"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "bench-random-start: $$failed of $(words $(BENCH_RANDOM_RUNS)) runs x $(words $(BENCH_RANDOM_SEEDS)) seeds failed"; \
	test $$failed -eq 0

# OTHER MAP COUNTS
# Each count gets its own build, and only the runs that need no case are run
# there, since every case is made for NUM_MAPS = 3. Both levels take
# NUM_MAPS from rtl/sde_config.vh, so each build compiles a copy of the RTL
# whose setting is written here, and the bench's own NUM_MAPS follows by -G.
BENCH_MAP_COUNTS ?= 1 4
BENCH_MAP_RUNS ?= num_maps

$(BENCH_DIR)/maps%/rtl/sde_config.vh: rtl/sde_config.vh $(BENCH_RTL)
	@mkdir -p $(@D)
	cp $(BENCH_RTL) $(@D)/
	sed -e '1i // Written by the bench-num-maps target of tb/bench.mk from $<' \
	  -e 's/^localparam NUM_MAPS = [0-9]*;/localparam NUM_MAPS = $*;/' $< > $@.new
	@grep -q '^localparam NUM_MAPS = $*;' $@.new \
	  || (echo "bench-num-maps: $@ does not set NUM_MAPS to $*"; rm -f $@.new; exit 1)
	@mv $@.new $@

$(BENCH_DIR)/obj-maps%/Vsde_tb: $(BENCH_DIR)/maps%/rtl/sde_config.vh $(BENCH_SOURCES)
	$(BENCH_VERILATOR) -GNUM_MAPS=$* -Mdir $(BENCH_DIR)/obj-maps$* -o Vsde_tb \
	  -I$(BENCH_DIR)/maps$*/rtl $(BENCH_SOURCES) $(addprefix $(BENCH_DIR)/maps$*/rtl/,$(notdir $(BENCH_RTL))) \
	  $(BENCH_KIT) -v $(BENCH_CELL_VIEWS)/sg13g2_stdcell.v \
	  > $(BENCH_DIR)/build-maps$*.log 2>&1 || (tail -40 $(BENCH_DIR)/build-maps$*.log; exit 1)

.PHONY: bench-num-maps
bench-num-maps: $(foreach count,$(BENCH_MAP_COUNTS),$(BENCH_DIR)/obj-maps$(count)/Vsde_tb)
	@failed=0; \
	for count in $(BENCH_MAP_COUNTS); do \
	  for run in $(BENCH_MAP_RUNS); do \
	    log=$(BENCH_DIR)/maps$$count-$$run.log; \
	    $(BENCH_DIR)/obj-maps$$count/Vsde_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if $(BENCH_PASSED); then \
	      printf 'NUM_MAPS %s  %-12s pass\n' $$count $$run; \
	    else \
	      printf 'NUM_MAPS %s  %-12s FAIL  %s\n' $$count $$run "$$last"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "bench-num-maps: $$failed of $$(( $(words $(BENCH_MAP_COUNTS)) * $(words $(BENCH_MAP_RUNS)) )) runs failed"; \
	test $$failed -eq 0
