# Tests of ERR_FIRST and MCHK_FIRST on the ECO 1 copy, or on a netlist named by ECO1_TEST_NETLIST

ECO1_TESTS ?= id two_checks two_mchk idle_clear same_cycle reset_core reset_ahb
ECO1_TEST_NETLIST ?=
ECO1_TEST_WORK ?= $(SEU_ROOT)/build/eco1/tests
ECO1_TEST_TIMEOUT ?= 120
ECO1_TEST_TOP := seu_eco1_tb
ECO1_TEST_BENCH = $(ECO1_TB_FILES) $(SEU_ROOT)/tests/eco1/seu_eco1_tb.sv

# The RTL run reads the probes into the RTL's internal signals, a netlist run the empty stand-in
ifeq ($(strip $(ECO1_TEST_NETLIST)),)
ECO1_TEST_KIND := rtl
ECO1_TEST_CELLS = $(CHECK_RTL_CELLS)
ECO1_TEST_DESIGN = $(ECO1_RTL_SOURCES) $(SEU_ROOT)/tests/eco1/seu_eco1_probe_rtl.sv
ECO1_TEST_SIM = simulate
else
ECO1_TEST_KIND := netlist
ECO1_TEST_CELLS = $(CHECK_CELLS)
ECO1_TEST_DESIGN = $(abspath $(ECO1_TEST_NETLIST)) $(SEU_ROOT)/tests/eco1/seu_eco1_probe_none.sv
ECO1_TEST_SIM = simulate_gates
endif
ECO1_TEST_DIR = $(ECO1_TEST_WORK)/$(ECO1_TEST_KIND)

# One test into its log. It passes only when the simulator exits 0 and the log ends in BENCH PASS, so a build
# error, a crash or a time-out fails.
eco1_test_run = log=$(ECO1_TEST_DIR)/$(1).log; \
  timeout $(ECO1_TEST_TIMEOUT) $(call $(ECO1_TEST_SIM),$(ECO1_TEST_DIR)/files.f,$(ECO1_TEST_TOP)) +test=$(1) \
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
eco1_sweep_steps = grep -o '^[A-Z_]* step [0-9]*: .*reads [0-9a-f]*' $(1) | sed 's/: clear .*, register reads/:/'
eco1_sweep_match = rtl_log=$(ECO1_TEST_WORK)/rtl/same_cycle.log; \
  if [ "$$(tail -n 1 $$rtl_log 2>/dev/null)" != "BENCH PASS" ]; then \
    echo "FAIL same_cycle_vs_rtl: no passing RTL run in $$rtl_log"; false; \
  elif ! $(call eco1_sweep_steps,$$rtl_log) > $(ECO1_TEST_DIR)/sweep_rtl.txt || \
       ! $(call eco1_sweep_steps,$(ECO1_TEST_DIR)/same_cycle.log) > $(ECO1_TEST_DIR)/sweep_netlist.txt || \
       ! diff $(ECO1_TEST_DIR)/sweep_rtl.txt $(ECO1_TEST_DIR)/sweep_netlist.txt \
         > $(ECO1_TEST_DIR)/same_cycle_vs_rtl.diff; then \
    echo "FAIL same_cycle_vs_rtl: the sweep differs from the RTL run's, see $(ECO1_TEST_DIR)/same_cycle_vs_rtl.diff"; \
    false; \
  else \
    echo "PASS same_cycle_vs_rtl"; \
  fi

eco1-tests: eco1-src $(ECO1_TEST_CELLS)
	@test -n '$(value $(ECO1_TEST_SIM))' || { echo "FAIL eco1-tests: tools/flow.mk defines no $(ECO1_TEST_SIM)"; exit 1; }
	@test -n '$(ECO1_SRC)' || { echo "FAIL eco1-tests: eco/eco1.mk names no ECO 1 copy"; exit 1; }
	@test -n '$(strip $(ECO1_TESTS))' || { echo "FAIL eco1-tests: no test named"; exit 1; }
	@for file in $(ECO1_TEST_DESIGN) $(ECO1_TEST_CELLS) $(ECO1_MODELS) $(ECO1_TEST_BENCH); do \
	  test -f $$file || { echo "FAIL eco1-tests: no $$file"; exit 1; }; \
	done
	@rm -rf $(ECO1_TEST_DIR) && mkdir -p $(ECO1_TEST_DIR)
	@printf '%s\n' $(ECO1_TEST_CELLS) $(ECO1_MODELS) $(ECO1_TEST_DESIGN) $(ECO1_TEST_BENCH) > $(ECO1_TEST_DIR)/files.f
	@echo "eco1-tests on the $(ECO1_TEST_KIND): $(firstword $(ECO1_TEST_DESIGN))"
	@failed=0; runs=0; \
	for test in $(ECO1_TESTS); do \
	  runs=$$((runs + 1)); \
	  ( $(call eco1_test_run,$${test}) ) || failed=$$((failed + 1)); \
	done; \
	$(if $(and $(filter netlist,$(ECO1_TEST_KIND)),$(filter same_cycle,$(ECO1_TESTS))), \
	  runs=$$((runs + 1)); ( $(eco1_sweep_match) ) || failed=$$((failed + 1));) \
	echo "eco1-tests: $$((runs - failed)) passed, $$failed failed on the $(ECO1_TEST_KIND)"; \
	[ $$failed -eq 0 ]

.PHONY: eco1-tests
