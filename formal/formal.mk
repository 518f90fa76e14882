# ============================================================================
# formal.mk
# SBY proofs and their planted faults
# ============================================================================

FORMAL_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD  := build/formal
FORMAL_PROOFS := outbuf input regs top occupancy

# Property that each planted fault must fire
FORMAL_FAULTS := outbuf:f_word_order input:f_credit_held regs:f_snap_frozen top:f_in_ready_reset \
                 occupancy:f_fifo_occupancy

.PHONY: formal formal-faults

# Proofs and reachability covers
# Runs go one after another, because a proof already runs its base case and
# induction as two solver processes.
formal:
	@mkdir -p $(FORMAL_ROOT)/$(FORMAL_BUILD)
	@cd $(FORMAL_ROOT) && failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  for task in prove reach; do \
	    log=$(FORMAL_BUILD)/$${proof}_$$task.log; \
	    start=$$(date +%s); \
	    TMPDIR=/tmp sby -f -d $(FORMAL_BUILD)/$${proof}_$$task formal/$$proof.sby $$task > $$log 2>&1; \
	    rc=$$?; \
	    status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log); \
	    printf "%-10s %-6s %-8s %4d s\n" $$proof $$task "$${status:-ERROR}" $$(( $$(date +%s) - start )); \
	    if [ $$rc -ne 0 ]; then grep -E "failed|Unreached|ERROR" $$log | head -5; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# Planted faults
# Each patch is applied to a copy of rtl/, and the proof must fail there with
# a counterexample from the base case that fires the named property.
formal-faults:
	@mkdir -p $(FORMAL_ROOT)/$(FORMAL_BUILD)
	@cd $(FORMAL_ROOT) && failed=0; \
	for pair in $(FORMAL_FAULTS); do \
	  proof=$${pair%%:*}; \
	  property=$${pair#*:}; \
	  copy=$(FORMAL_BUILD)/faults/$$proof; \
	  log=$(FORMAL_BUILD)/$${proof}_fault.log; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r rtl $$copy/; \
	  if ! patch -s -p1 -d $$copy < formal/faults/$$proof.patch; then \
	    echo "$$proof: formal/faults/$$proof.patch does not apply"; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  TMPDIR=/tmp sby -f -d $(FORMAL_BUILD)/$${proof}_fault formal/$$proof.sby fault > $$log 2>&1; \
	  rc=$$?; \
	  fired=$$(sed -n 's/.*summary:   failed assertion [^.]*\.\(f_[a-z_]*\) at [^ ]*\( step [0-9]*\)\{0,1\}$$/\1\2/p' $$log | paste -sd ';' -); \
	  printf "%-10s fault  %4d s  %s\n" $$proof $$(( $$(date +%s) - start )) "$$fired"; \
	  if [ $$rc -ne 2 ] || ! grep -q "returned FAIL for basecase" $$log \
	     || ! grep -q "summary:   failed assertion [^.]*\.$$property at" $$log; then \
	    echo "$$proof: expected $$property to fail in the base case"; failed=1; \
	  fi; \
	done; \
	exit $$failed
