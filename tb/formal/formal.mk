# MUTANT PROOFS
# Surviving mutants of sign-off's draws change no port under the rules of
# the specification. The sources are written from rtl/ on every run.
FORMAL_DIR := build/formal
FORMAL_MAKEFILE := $(firstword $(MAKEFILE_LIST))
FORMAL_THREADS ?= 2
FORMAL_TOOLS := yosys sby yosys-smtbmc yices-smt2
# Longest first, so that the two slots stay busy.
FORMAL_PROOFS := mutant4 mutant104 mutant16 mutant22
FORMAL_COVERS := covers covers_timing
FORMAL_EQUIVALENCE := mutant24
FORMAL_OBSERVABLE := mutant2

.PHONY: mutant-proofs mutant-proofs-bad formal-tools formal-sources
mutant-proofs:
	@start=$$(date +%s); \
	$(MAKE) -f $(FORMAL_MAKEFILE) --no-print-directory -k -j $(FORMAL_THREADS) \
	  $(addprefix formal-prove-,$(FORMAL_PROOFS)) $(addprefix formal-cover-,$(FORMAL_COVERS)) \
	  $(addprefix formal-equivalence-,$(FORMAL_EQUIVALENCE)); \
	status=$$?; \
	echo "mutant-proofs: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The bench catches the router's spacing-mask mutant, so its equivalence
# check must fail, and on the mutated bit.
mutant-proofs-bad: formal-sources
	@cd $(FORMAL_DIR)/$(FORMAL_OBSERVABLE) && \
	if yosys -q -l yosys.log -s $(CURDIR)/tb/formal/equivalence.ys > /dev/null 2>&1; then \
	  printf '%-14s FAIL  proved equivalent\n' $(FORMAL_OBSERVABLE); exit 1; \
	elif grep -qF "unproven \$$equiv cells in 'equiv_status -assert'" yosys.log \
	     && grep -qF '\sent_to_gold [11] \sent_to_gate [11]' yosys.log; then \
	  printf '%-14s PASS  not equivalent at sent_to[11], as the bench shows\n' $(FORMAL_OBSERVABLE); \
	else \
	  printf '%-14s FAIL  no verdict, see %s\n' $(FORMAL_OBSERVABLE) $(FORMAL_DIR)/$(FORMAL_OBSERVABLE)/yosys.log; exit 1; \
	fi

formal-tools:
	@missing=0; \
	for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "formal: $$tool not found"; missing=1; }; \
	done; \
	if [ $$missing -eq 0 ] && ! yosys -q -p 'help read_slang' > /dev/null 2>&1; then \
	  echo "formal: yosys has no read_slang"; missing=1; \
	fi; \
	exit $$missing

formal-sources: formal-tools
	@python3 tb/formal/generate.py --rtl rtl --out $(FORMAL_DIR)

# The plus sign hands make's job slots to sby, which then starts its
# base case and induction only as slots come free.
formal-prove-%: formal-sources
	+@sby -f -d $(FORMAL_DIR)/$* tb/formal/engine.sby $* > $(FORMAL_DIR)/$*.log 2>&1; \
	python3 tb/formal/verdict.py $(FORMAL_DIR)/$* $*

formal-cover-%: formal-sources
	+@sby -f -d $(FORMAL_DIR)/$* tb/formal/engine.sby $* > $(FORMAL_DIR)/$*.log 2>&1; \
	python3 tb/formal/verdict.py --cover $(FORMAL_DIR)/$* $*

formal-equivalence-%: formal-sources
	@cd $(FORMAL_DIR)/$* && \
	if yosys -q -l yosys.log -s $(CURDIR)/tb/formal/equivalence.ys > /dev/null 2>&1 \
	   && grep -q "Equivalence successfully proven!" yosys.log; then \
	  printf '%-14s PASS  equivalent, %s\n' $* "$$(grep -o '[0-9]* are proven' yosys.log | tail -1)"; \
	else \
	  printf '%-14s FAIL  see %s\n' $* $(FORMAL_DIR)/$*/yosys.log; exit 1; \
	fi
