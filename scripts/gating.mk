# Clock gating testbench: every test on the RTL in the simulator, and each deliberate fault against its tests

GATING_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),gating,gating_$(BLOCK))
GATING_TIMEOUT ?= 300
GATING_TOP := seu_gating_tb
GATING_TESTS ?= srst_tr trt_tr tr_parity tr_first tr_idle issue_reset issue_b2b lockstep_random reset_idle intake_edge
GATING_SEEDS ?= 1
# The RTL under test, rtl/ unless a copy is named, and any cell models that it instantiates
GATING_RTL_DIR ?= $(SEU_ROOT)/rtl
GATING_CELLS ?= $(CHECK_RTL_CELLS)
GATING_MODELS ?= $(wildcard $(SEU_ROOT)/tb/models/*.sv)
GATING_BENCH := $(SEU_ROOT)/model/seu_model_pkg.sv \
  $(addprefix $(SEU_ROOT)/tb/,seu_tb_pkg.sv seu_tb_lsu.sv seu_tb_issue.sv seu_tb_ahb.sv seu_tb_env.sv) \
  $(SEU_ROOT)/tb/gating/seu_gating_tb.sv

# Runs one test into its log. It passes only when the simulator exits 0 and the log ends in BENCH PASS, so a
# build error, a crash or a time-out fails.
gating_run = log=$(1)/$(2)_seed$(3).log; start=$$(date +%s%N); \
  timeout $(GATING_TIMEOUT) $(call simulate,$(1)/files.f,$(GATING_TOP)) +test=$(2) +seed=$(3) > $$log 2>&1; \
  status=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); last=$$(tail -n 1 $$log); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    printf 'PASS %s seed %s (%d.%03d s)\n' $(2) $(3) $$((ms / 1000)) $$((ms % 1000)); \
  else \
    printf 'FAIL %s seed %s: exit %s, last line "%s", log in %s\n' $(2) $(3) $$status "$$last" $$log; false; \
  fi

# The package first, then the rest of the RTL folder, which the shell lists, since a patched copy is made in the
# same recipe
gating_files = mkdir -p $(1) && printf '%s\n' $(BENCH_DEFINES) $(2)/seu_pkg.sv $$(ls $(2)/*.sv | grep -v '/seu_pkg\.sv$$') \
  $(GATING_CELLS) $(GATING_MODELS) $(GATING_BENCH) > $(1)/files.f

gating-tests: $(GATING_CELLS)
	@test -n '$(value simulate)' || { echo "FAIL gating-tests: tools/flow.mk defines no simulate"; exit 1; }
	@test -f $(GATING_RTL_DIR)/$(BLOCK).sv || { echo "FAIL gating-tests: no $(BLOCK).sv in $(GATING_RTL_DIR)"; exit 1; }
	@$(call gating_files,$(GATING_WORK)/tests,$(GATING_RTL_DIR))
	@failed=0; runs=0; \
	for test in $(GATING_TESTS); do \
	  for seed in $(GATING_SEEDS); do \
	    runs=$$((runs + 1)); \
	    ( $(call gating_run,$(GATING_WORK)/tests,$${test},$${seed}) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "$$((runs - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$runs -gt 0 ]

# Each deliberate fault is patched into a copy of the RTL under test, and every test named for it must fail with
# a bench error, not a build error
# The last two answer mutants that survived sign-off's mutant run on the locked testbench.
GATING_FAULTS ?= dr21 dr22 dr23 dr26 reset_open intake_restart
GATING_CAUGHT_dr21 := srst_tr trt_tr tr_parity
GATING_CAUGHT_dr22 := tr_first tr_idle
GATING_CAUGHT_dr23 := issue_reset issue_b2b
GATING_CAUGHT_dr26 := srst_tr tr_parity
GATING_CAUGHT_reset_open := reset_idle
GATING_CAUGHT_intake_restart := intake_edge

gating_fault = work=$(GATING_WORK)/faults/$(1); rm -rf $$work; mkdir -p $$work; \
  cp -r $(GATING_RTL_DIR) $$work/rtl; \
  if patch -s -p1 -d $$work < $(SEU_ROOT)/tests/faults/gating_$(1).patch > $$work/patch.log 2>&1; then \
    $(call gating_files,$$work,$$work/rtl); \
    for test in $(2); do \
      log=$$work/$${test}.log; \
      timeout $(GATING_TIMEOUT) $(call simulate,$$work/files.f,$(GATING_TOP)) +test=$$test +seed=1 > $$log 2>&1; \
      status=$$?; \
      if [ $$status -ne 0 ] && grep -q '^BENCH ERROR' $$log && [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
        echo "PASS $(1) caught by $$test: $$(grep -m 1 '^BENCH ERROR' $$log)"; \
      else \
        echo "FAIL $(1) not caught by $$test: exit $$status, log in $$log"; missed=$$((missed + 1)); \
      fi; \
    done; \
  else \
    echo "FAIL $(1): the patch does not apply, see $$work/patch.log"; missed=$$((missed + 1)); \
  fi

gating-faults: $(GATING_CELLS)
	@test -n '$(value simulate)' || { echo "FAIL gating-faults: tools/flow.mk defines no simulate"; exit 1; }
	@missed=0; \
	$(foreach fault,$(GATING_FAULTS),$(call gating_fault,$(fault),$(GATING_CAUGHT_$(fault)));) \
	[ $$missed -eq 0 ]

.PHONY: gating-tests gating-faults
