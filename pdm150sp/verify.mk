# =============================================================================
# verify.mk
# Sources, lint, four-state check and proofs of the derivative
# =============================================================================

.PHONY: pdm150sp-source pdm150sp-lint pdm150sp-xcheck pdm150sp-formal pdm150sp-formal-faults

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The derivative's RTL with the locked bench patched for its ID value, as
# sign-off reads them
pdm150sp-source:
	$(or $(PYTHON_EXE),python3) eco/source.py --design $(SP_DESIGN_FILE) --out $(SP_SOURCE) pdm150sp/id_bench.patch

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

# The bench's model list has no 1P_256x64, so lint reads the kit models of
# the derivative's own SRAM masters.
SP_MODELS = $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
            $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(foreach master,$(SP_SRAM_MASTERS),$(BENCH_KIT)/sg13g2_sram/verilog/$(master).v) \
            $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

pdm150sp-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module pdm scripts/lint.vlt \
	  $(addprefix -v ,$(SP_MODELS)) $(SP_RTL)

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

# The script takes the SRAM models from the macros of the design file
pdm150sp-xcheck:
	XCHECK_DESIGN=$(SP_DESIGN_FILE) XCHECK_BUILD=$(SP_HOME)/xcheck bash scripts/xcheck.sh

# -----------------------------------------------------------------------------
# Formal proofs
# -----------------------------------------------------------------------------

# Every proof of formal/ runs on a copy of its .sby file in which each file of
# the derivative's design file replaces the file of that name, the single-port
# 256x64 wrapper stands for the two-port wrapper, and the register proof
# reads the derivative's ID at 0x6. The store proof exists for the derivative
# alone. A copy that still names a file outside the derivative's design file
# fails.
SP_FORMAL = $(SP_HOME)/formal
SP_ID     = 32'h000A3000
SP_PROOFS = $(FORMAL_PROOFS) store

# Property that each planted fault must fire. The release 1.3 faults are
# applied to the derivative's copy of the file that they patch.
SP_FAULTS = $(FORMAL_FAULTS) store_swap:f_stored_word store_data_e1:f_stored_word store_write_e1:f_bin_write \
            store_capture_late:f_held_pair store_select:f_prior_x_re input_order:f_bin_order

define SP_FORMAL_COPY
sp_copy() { \
  local proof=$$1 copy=$$2 entry name; \
  cp formal/$$proof.sby $$copy || return 1; \
  for entry in $(filter-out rtl/%,$(SP_RTL)); do \
    name=$$(basename $$entry); \
    sed -i -e "s#^rtl/$$name\$$#$$entry#" -e "s#^~fault: rtl/$$name\$$#~fault: $$entry#" $$copy; \
  done; \
  sed -i -e "s#^rtl/sram_2p_256x32.sv\$$#pdm150sp/rtl/sram_1p_256x64.sv#" -e "s#sram_2p_256x32.sv#sram_1p_256x64.sv#" $$copy; \
  if [ $$proof = regs ]; then \
    sed -i "s#--top regs_harness#--top regs_harness -G ID_VALUE=$(SP_ID)#" $$copy; \
    grep -q "ID_VALUE=$(SP_ID)" $$copy || { echo "$$proof: the ID value was not set in $$copy"; return 1; }; \
  fi; \
  for entry in $$(sed -n '/^\[files\]/,$$p' $$copy | sed -n 's/^\(~fault: \)\{0,1\}\([a-z0-9_]*\/[^ ]*\.sv\)$$/\2/p' | grep -v '^formal/'); do \
    case " $(SP_RTL) " in *" $$entry "*) ;; *) echo "$$proof: $$copy reads $$entry"; return 1 ;; esac; \
  done; \
};
endef

# Proofs and reachability covers, one run after another
pdm150sp-formal:
	@mkdir -p $(SP_FORMAL); \
	$(SP_FORMAL_COPY) \
	failed=0; \
	for proof in $(SP_PROOFS); do \
	  copy=$(SP_FORMAL)/$$proof.sby; \
	  sp_copy $$proof $$copy || { failed=1; continue; }; \
	  for task in prove reach; do \
	    log=$(SP_FORMAL)/$${proof}_$$task.log; \
	    start=$$(date +%s); \
	    TMPDIR=/tmp sby -f -d $(SP_FORMAL)/$${proof}_$$task $$copy $$task > $$log 2>&1; \
	    rc=$$?; \
	    status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log); \
	    printf "%-10s %-6s %-8s %4d s\n" $$proof $$task "$${status:-ERROR}" $$(( $$(date +%s) - start )); \
	    if [ $$rc -ne 0 ]; then grep -E "failed|Unreached|ERROR" $$log | head -5; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# Planted faults
# Each patch is applied to a copy of the derivative's files, and the proof
# must fail there with a counterexample from the base case that fires the
# named property. A fault that passes fails the target.
pdm150sp-formal-faults:
	@mkdir -p $(SP_FORMAL)/faults; \
	$(SP_FORMAL_COPY) \
	failed=0; \
	for pair in $(SP_FAULTS); do \
	  fault=$${pair%%:*}; \
	  property=$${pair#*:}; \
	  proof=$${fault%%_*}; \
	  patch=formal/faults/$$fault.patch; \
	  tree=$(SP_FORMAL)/faults/$$fault; \
	  copy=$(SP_FORMAL)/faults/$$fault.sby; \
	  log=$(SP_FORMAL)/faults/$$fault.log; \
	  target=$$(sed -n 's#^+++ b/##p' $$patch | head -1); \
	  file=$$(for candidate in $(SP_RTL); do [ $$(basename $$candidate) = $$(basename "$$target") ] && echo $$candidate; done); \
	  if [ -z "$$file" ]; then echo "$$fault: $$target is not in the derivative's design file"; failed=1; continue; fi; \
	  rm -rf $$tree; \
	  for source in $(SP_RTL); do mkdir -p $$tree/$$(dirname $$source); cp $$source $$tree/$$source; done; \
	  if ! patch -s -d $$tree $$file < $$patch; then echo "$$fault: $$patch does not apply to $$file"; failed=1; continue; fi; \
	  sp_copy $$proof $$copy || { failed=1; continue; }; \
	  sed -i "s#^fault: .*/$$(basename $$file)\$$#fault: $$tree/$$file#" $$copy; \
	  grep -qx "fault: $$tree/$$file" $$copy || { echo "$$fault: $$copy does not read $$tree/$$file"; failed=1; continue; }; \
	  start=$$(date +%s); \
	  TMPDIR=/tmp sby -f -d $(SP_FORMAL)/faults/$${fault}_run $$copy fault > $$log 2>&1; \
	  rc=$$?; \
	  fired=$$(sed -n 's/.*summary:   failed assertion [^.]*\.\(f_[a-z0-9_]*\) at [^ ]*\( step [0-9]*\)\{0,1\}$$/\1\2/p' $$log | paste -sd ';' -); \
	  printf "%-20s %4d s  %s\n" $$fault $$(( $$(date +%s) - start )) "$$fired"; \
	  if [ $$rc -ne 2 ] || ! grep -q "returned FAIL for basecase" $$log \
	     || ! grep -q "summary:   failed assertion [^.]*\.$$property at" $$log; then \
	    echo "$$fault: expected $$property to fail in the base case"; failed=1; \
	  fi; \
	done; \
	exit $$failed
