# Clock gating testbench on the routed netlist, in lockstep with the RTL, and its planted clock tree fault
# Included after scripts/checks.mk, whose cell models it uses.

GATING_GATES_NETLIST ?= $(FINAL_RESULTS)/6_final.v
GATING_GATES_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),gating_gates,gating_gates_$(BLOCK))
GATING_GATES_TIMEOUT ?= 300
GATING_GATES_SEED ?= 1
GATING_GATES_TOP := seu_gating_gates_tb
GATING_GATES_DIR := $(SEU_ROOT)/tests/gating_gates
GATING_GATES_RTL_DIR ?= $(SEU_ROOT)/rtl
GATING_GATES_MODELS ?= $(wildcard $(SEU_ROOT)/tb/models/*.sv)
GATING_GATES_BENCH := $(SEU_ROOT)/model/seu_model_pkg.sv \
  $(addprefix $(SEU_ROOT)/tb/,seu_tb_pkg.sv seu_tb_lsu.sv seu_tb_issue.sv seu_tb_ahb.sv seu_tb_env.sv) \
  $(GATING_GATES_DIR)/seu_gating_gates_tb.sv

# The planted fault: a flop of the control group hung on a leaf of store entry 4's tree
GATING_GATES_PREFIX := $(if $(filter-out seu,$(BLOCK)),u_seu.)
GATING_GATES_FAULT_LEAF ?= $(GATING_GATES_PREFIX)g_store_entry[4].u_gate
GATING_GATES_FAULT_FLOP ?= $(GATING_GATES_PREFIX)u_gate_control

# Traces the groups of netlist $(1) into folder $(2), then runs the testbench on it into $(2)/bench.log.
# The status line is the last thing printed, and the recipe's status is the simulator's (or 1 when the
# groups cannot be traced), so that the callers can judge both.
gating_gates_run = rm -rf $(2) && mkdir -p $(2) && \
  if ! python3 $(GATING_GATES_DIR)/gating_gates_map.py $(1) $(GATING_GATES_RTL_DIR) $(CHECK_CELLS) $(2) \
       > $(2)/map.log 2>&1; then \
    echo "groups of $(1) not traced: $$(tail -n 1 $(2)/map.log)"; false; \
  else \
    tail -n 1 $(2)/map.log; \
    printf '%s\n' +incdir+$(2) $(BENCH_DEFINES) $(CHECK_CELLS) $(GATING_GATES_MODELS) $(GATING_GATES_RTL_DIR)/seu_pkg.sv \
      $$(ls $(GATING_GATES_RTL_DIR)/*.sv | grep -v '/seu_pkg\.sv$$') $(2)/routed.v $(GATING_GATES_BENCH) \
      > $(2)/files.f; \
    start=$$(date +%s); \
    timeout $(GATING_GATES_TIMEOUT) $(call simulate_gates,$(2)/files.f,$(GATING_GATES_TOP)) \
      +seed=$(GATING_GATES_SEED) > $(2)/bench.log 2>&1; \
    status=$$?; echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log in $(2)/bench.log"; \
    exit $$status; \
  fi

gating_gates_inputs = test -n '$(value simulate_gates)' || { echo "FAIL $(1): tools/flow.mk defines no simulate_gates"; \
    exit 1; }; \
  for file in $(GATING_GATES_NETLIST) $(GATING_GATES_RTL_DIR)/$(BLOCK).sv $(CHECK_CELLS) $(GATING_GATES_BENCH); do \
    test -f $$file || { echo "FAIL $(1): no $$file"; exit 1; }; \
  done

gating-gates-tests: $(CHECK_CELLS)
	@$(call gating_gates_inputs,gating-gates-tests)
	@echo "gating-gates-tests on $(GATING_GATES_NETLIST)"
	@( $(call gating_gates_run,$(GATING_GATES_NETLIST),$(GATING_GATES_WORK)/netlist) ); status=$$?; \
	log=$(GATING_GATES_WORK)/netlist/bench.log; last=$$(tail -n 1 $$log 2>/dev/null); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  sed -n '/^group /,/^edges: /p' $$log; \
	  echo "PASS gating-gates-tests"; \
	elif [ ! -f $$log ]; then \
	  echo "FAIL gating-gates-tests: the testbench did not run, see $(GATING_GATES_WORK)/netlist/map.log"; \
	  exit 1; \
	else \
	  echo "FAIL gating-gates-tests: exit $$status, $$(grep -m 1 '^BENCH ERROR' $$log || \
	    echo "last line \"$$last\""), log in $$log"; \
	  exit 1; \
	fi

# The fault must be caught as a group mismatch. A failure of any other kind, a build error or a pass fails
# the target.
gating-gates-fault: $(CHECK_CELLS)
	@$(call gating_gates_inputs,gating-gates-fault)
	@mkdir -p $(GATING_GATES_WORK)
	@python3 $(SEU_ROOT)/tests/faults/gating_gates_move_flop.py $(GATING_GATES_NETLIST) \
	  '$(GATING_GATES_FAULT_LEAF)' '$(GATING_GATES_FAULT_FLOP)' $(GATING_GATES_WORK)/fault.v \
	  || { echo "FAIL gating-gates-fault: the fault was not planted"; exit 1; }
	@( $(call gating_gates_run,$(GATING_GATES_WORK)/fault.v,$(GATING_GATES_WORK)/fault) ); status=$$?; \
	log=$(GATING_GATES_WORK)/fault/bench.log; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" != "BENCH PASS" ] && \
	   grep -q '^BENCH ERROR.*group mismatch: ' $$log; then \
	  grep '^BENCH ERROR.*group mismatch: ' $$log; \
	  echo "PASS gating-gates-fault: the testbench fails on the moved flop"; \
	else \
	  echo "FAIL gating-gates-fault: no group mismatch reported (exit $$status), log in $$log"; \
	  exit 1; \
	fi

.PHONY: gating-gates-tests gating-gates-fault
