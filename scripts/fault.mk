# Fault injection into the checked datapath, on the RTL and on the routed netlist
# Included after scripts/checks.mk, whose check_run, check_case, cell models and file lists it uses.

FAULT_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),fault,fault_$(BLOCK))
FAULT_TIMEOUT ?= 600
FAULT_NETLIST ?= $(CHECK_FINAL_NETLIST)
FAULT_TOP := seu_fault_tb
# Plusargs of the bench, for example +a_length=1224
FAULT_ARGS ?=
FAULT_BENCH := $(SEU_ROOT)/model/seu_model_pkg.sv \
  $(addprefix $(SEU_ROOT)/tb/,seu_tb_pkg.sv seu_tb_lsu.sv seu_tb_issue.sv seu_tb_ahb.sv seu_tb_env.sv) \
  $(SEU_ROOT)/tb/fault/seu_fault_tb.sv
# The bad input: the lane with its equality cross-check disabled, in place of rtl/seu_lane.sv
FAULT_BAD_LANE := $(SEU_ROOT)/tests/cases/fault_lane_bad.sv

fault_needs_checks = $(if $(value check_run),:,echo "FAIL $(1): scripts/checks.mk is not included"; exit 1)

fault-inject: fault-inject-rtl fault-inject-gates

fault-inject-rtl: CHECK_WORK = $(FAULT_WORK)/rtl
fault-inject-rtl: CHECK_TIMEOUT = $(FAULT_TIMEOUT)
fault-inject-rtl: $(CHECK_RTL_CELLS)
	@$(call fault_needs_checks,fault_inject)
	@$(call check_simulator,simulate,fault_inject)
	@mkdir -p $(CHECK_WORK)
	@printf '%s\n' $(BENCH_DEFINES) $(CHECK_RTL) $(CHECK_RTL_CELLS) $(CHECK_MODELS) $(FAULT_BENCH) \
	  > $(CHECK_WORK)/files.f
	@$(call check_run,fault_inject,$(call simulate,$(CHECK_WORK)/files.f,$(FAULT_TOP)) $(FAULT_ARGS))
	@grep -E '^FAULT ' $(CHECK_WORK)/fault_inject.log

# The routed netlist with the kit's cell models and the SRAM models; scan_en and test_mode stay 0 in the bench
fault-inject-gates: CHECK_WORK = $(FAULT_WORK)/gates
fault-inject-gates: CHECK_TIMEOUT = $(FAULT_TIMEOUT)
fault-inject-gates: $(CHECK_CELLS)
	@$(call fault_needs_checks,fault_inject)
	@$(call check_simulator,simulate_gates,fault_inject)
	@mkdir -p $(CHECK_WORK)
	@printf '%s\n' +define+FAULT_GATES $(BENCH_DEFINES) $(CHECK_CELLS) $(CHECK_MODELS) $(FAULT_NETLIST) $(FAULT_BENCH) \
	  > $(CHECK_WORK)/files.f
	@$(call check_run,fault_inject,$(call simulate_gates,$(CHECK_WORK)/files.f,$(FAULT_TOP)) $(FAULT_ARGS))
	@grep -E '^FAULT ' $(CHECK_WORK)/fault_inject.log

# The RTL run on its bad input: it must fail and name the undetected case
fault-inject-case: CHECK_WORK = $(FAULT_WORK)/case
fault-inject-case: CHECK_TIMEOUT = $(FAULT_TIMEOUT)
fault-inject-case: $(CHECK_RTL_CELLS)
	@$(call fault_needs_checks,fault_inject)
	@$(call check_simulator,simulate,fault_inject)
	@mkdir -p $(CHECK_WORK)/cases
	@printf '%s\n' $(BENCH_DEFINES) $(filter-out %/rtl/seu_lane.sv,$(CHECK_RTL)) $(FAULT_BAD_LANE) $(CHECK_RTL_CELLS) $(CHECK_MODELS) \
	  $(FAULT_BENCH) \
	  > $(CHECK_WORK)/cases/fault_inject.f
	@$(call check_case,fault_inject,$(call simulate,$(CHECK_WORK)/cases/fault_inject.f,$(FAULT_TOP)),\
	  c_equal_copy fault_inject)

.PHONY: fault-inject fault-inject-rtl fault-inject-gates fault-inject-case
