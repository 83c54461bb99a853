# Tests of ERR_FIRST and MCHK_FIRST on the RTL, or on a netlist named by FIRST_FAILURE_NETLIST

FIRST_FAILURE_TESTS ?= id two_checks two_mchk idle_clear same_cycle reset_core reset_ahb
FIRST_FAILURE_NETLIST ?=
FIRST_FAILURE_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),first_failure,first_failure_$(BLOCK))
FIRST_FAILURE_TIMEOUT ?= 120
FIRST_FAILURE_TOP := seu_eco1_tb
FIRST_FAILURE_TB_FILES := $(SEU_ROOT)/model/seu_model_pkg.sv \
  $(addprefix $(SEU_ROOT)/tb/,seu_tb_pkg.sv seu_tb_lsu.sv seu_tb_issue.sv seu_tb_ahb.sv seu_tb_env.sv)
FIRST_FAILURE_BENCH = $(FIRST_FAILURE_TB_FILES) $(SEU_ROOT)/tests/eco1/seu_eco1_tb.sv

# The RTL run reads the probes into the RTL's internal signals, a netlist run the empty stand-in
ifeq ($(strip $(FIRST_FAILURE_NETLIST)),)
FIRST_FAILURE_KIND := rtl
FIRST_FAILURE_CELLS = $(CHECK_RTL_CELLS)
FIRST_FAILURE_DESIGN = $(CHECK_RTL) $(SEU_ROOT)/tests/eco1/seu_eco1_probe_rtl.sv
FIRST_FAILURE_SIM = simulate
else
FIRST_FAILURE_KIND := netlist
FIRST_FAILURE_CELLS = $(CHECK_CELLS)
FIRST_FAILURE_DESIGN = $(abspath $(FIRST_FAILURE_NETLIST)) $(SEU_ROOT)/tests/eco1/seu_eco1_probe_none.sv
FIRST_FAILURE_SIM = simulate_gates
endif
FIRST_FAILURE_DIR = $(FIRST_FAILURE_WORK)/$(FIRST_FAILURE_KIND)

# One test into its log. It passes only when the simulator exits 0 and the log ends in BENCH PASS, so a build
# error, a crash or a time-out fails.
first_failure_run = log=$(FIRST_FAILURE_DIR)/$(1).log; \
  timeout $(FIRST_FAILURE_TIMEOUT) $(call $(FIRST_FAILURE_SIM),$(FIRST_FAILURE_DIR)/files.f,$(FIRST_FAILURE_TOP)) +test=$(1) \
    > $$log 2>&1; \
  status=$$?; last=$$(tail -n 1 $$log); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    echo "PASS $(1)"; \
  else \
    echo "FAIL $(1): exit $$status, $$(grep -m 1 '^BENCH ERROR' $$log || echo "last line \"$$last\""), log in $$log"; \
    false; \
  fi

# A netlist run has no probes to show that a clear met a failure in one cycle, so its sweep must keep and clear
# in exactly the steps where the RTL run did, which the RTL run's log gives
first_failure_sweep_steps = grep -o '^[A-Z_]* step [0-9]*: .*reads [0-9a-f]*' $(1) | sed 's/: clear .*, register reads/:/'
first_failure_sweep_match = rtl_log=$(FIRST_FAILURE_WORK)/rtl/same_cycle.log; \
  if [ "$$(tail -n 1 $$rtl_log 2>/dev/null)" != "BENCH PASS" ]; then \
    echo "FAIL same_cycle_vs_rtl: no passing RTL run in $$rtl_log"; false; \
  elif ! $(call first_failure_sweep_steps,$$rtl_log) > $(FIRST_FAILURE_DIR)/sweep_rtl.txt || \
       ! $(call first_failure_sweep_steps,$(FIRST_FAILURE_DIR)/same_cycle.log) > $(FIRST_FAILURE_DIR)/sweep_netlist.txt || \
       ! diff $(FIRST_FAILURE_DIR)/sweep_rtl.txt $(FIRST_FAILURE_DIR)/sweep_netlist.txt \
         > $(FIRST_FAILURE_DIR)/same_cycle_vs_rtl.diff; then \
    echo "FAIL same_cycle_vs_rtl: the sweep differs from the RTL run's, see $(FIRST_FAILURE_DIR)/same_cycle_vs_rtl.diff"; \
    false; \
  else \
    echo "PASS same_cycle_vs_rtl"; \
  fi

first-failure-tests: $(FIRST_FAILURE_CELLS)
	@test -n '$(value $(FIRST_FAILURE_SIM))' || { echo "FAIL first-failure-tests: tools/flow.mk defines no $(FIRST_FAILURE_SIM)"; exit 1; }
	@test -n '$(strip $(FIRST_FAILURE_TESTS))' || { echo "FAIL first-failure-tests: no test named"; exit 1; }
	@for file in $(FIRST_FAILURE_DESIGN) $(FIRST_FAILURE_CELLS) $(CHECK_MODELS) $(FIRST_FAILURE_BENCH); do \
	  test -f $$file || { echo "FAIL first-failure-tests: no $$file"; exit 1; }; \
	done
	@rm -rf $(FIRST_FAILURE_DIR) && mkdir -p $(FIRST_FAILURE_DIR)
	@printf '%s\n' $(BENCH_DEFINES) $(FIRST_FAILURE_CELLS) $(CHECK_MODELS) $(FIRST_FAILURE_DESIGN) $(FIRST_FAILURE_BENCH) \
	  > $(FIRST_FAILURE_DIR)/files.f
	@echo "first-failure-tests on the $(FIRST_FAILURE_KIND): $(firstword $(FIRST_FAILURE_DESIGN))"
	@failed=0; runs=0; \
	for test in $(FIRST_FAILURE_TESTS); do \
	  runs=$$((runs + 1)); \
	  ( $(call first_failure_run,$${test}) ) || failed=$$((failed + 1)); \
	done; \
	$(if $(and $(filter netlist,$(FIRST_FAILURE_KIND)),$(filter same_cycle,$(FIRST_FAILURE_TESTS))), \
	  runs=$$((runs + 1)); ( $(first_failure_sweep_match) ) || failed=$$((failed + 1));) \
	echo "first-failure-tests: $$((runs - failed)) passed, $$failed failed on the $(FIRST_FAILURE_KIND)"; \
	[ $$failed -eq 0 ]

.PHONY: first-failure-tests
