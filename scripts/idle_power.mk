# Idle power of the final layout, from a gate-level run of idle cycles
# Included after scripts/checks.mk, whose check_run, check_case, cell models and kit lists it uses.

IDLE_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),idle,idle_$(BLOCK))
IDLE_TIMEOUT ?= 1800
IDLE_RESULTS ?= $(FINAL_RESULTS)
IDLE_NETLIST ?= $(IDLE_RESULTS)/6_final.v
IDLE_DEF ?= $(IDLE_RESULTS)/6_final.def
IDLE_SIGNOFF_RUN ?= $(CHECK_SIGNOFF_RUN)
IDLE_SPEF ?= $(IDLE_SIGNOFF_RUN)/parasitics/TT.spef
IDLE_PORTS ?= $(IDLE_SIGNOFF_RUN)/power/ports.sdc
IDLE_BENCH := $(SEU_ROOT)/tb/idle/seu_idle_tb.sv

# The TT views that the kit's flow settings list, with the SRAM views whose placeholder power is taken out
IDLE_LIBS ?= $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib)) \
  $(SEU_ROOT)/build/macro_views/fakeram7_256x32.lib $(SEU_ROOT)/build/macro_views/fakeregfile_32x46.lib

idle_needs_checks = $(if $(value check_run),:,echo "FAIL $(1): scripts/checks.mk is not included"; exit 1)

idle_power_session = env IDLE_LEFS="$(CHECK_LEFS)" IDLE_LIBS="$(IDLE_LIBS)" $(1) $(CHECK_TCL) $(CHECKS)/idle_power.tcl

idle-power: CHECK_WORK = $(IDLE_WORK)
idle-power: CHECK_TIMEOUT = $(IDLE_TIMEOUT)
idle-power: $(CHECK_CELLS) macro-views
	@$(call idle_needs_checks,idle_power)
	@$(call check_simulator,simulate_gates,idle_sim)
	@mkdir -p $(IDLE_WORK)
	@rm -f $(IDLE_WORK)/idle.vcd
	@printf '%s\n' +define+SEU_LANES=$(LANES) +define+SEU_TOP=$(BLOCK) $(CHECK_CELLS) $(CHECK_MODELS) \
	  $(IDLE_NETLIST) $(IDLE_BENCH) > $(IDLE_WORK)/files.f
	@$(call check_run,idle_sim,$(call simulate_gates,$(IDLE_WORK)/files.f,seu_idle_tb) +vcd=$(IDLE_WORK)/idle.vcd)
	@$(call check_run,idle_power,$(call idle_power_session,IDLE_DESIGN=$(IDLE_DEF) IDLE_SPEF=$(IDLE_SPEF) \
	  IDLE_SDC=$(IDLE_PORTS) IDLE_VCD=$(IDLE_WORK)/idle.vcd IDLE_TABLE=$(IDLE_WORK)/idle_power.txt))

# Each failure on its bad input: a dump of another design, a dump whose core clock stands still, and
# parasitics of another design. The inputs are written by tests/cases/idle_power_bad_gen.py.
idle_case = $(call idle_power_session,IDLE_DESIGN=$(CASES)/idle_power_bad.v IDLE_TOP=seu IDLE_CYCLES=20 \
  IDLE_SDC=$(CASES)/idle_power_bad.sdc IDLE_TABLE=$(IDLE_WORK)/cases/$(1).txt $(2))

idle-power-cases: CHECK_WORK = $(IDLE_WORK)
idle-power-cases: CHECK_TIMEOUT = $(IDLE_TIMEOUT)
idle-power-cases: macro-views
	@$(call idle_needs_checks,idle_power)
	@$(call check_case,idle_power_activity,$(call idle_case,idle_power_activity,\
	  IDLE_SPEF=$(CASES)/idle_power_bad.spef IDLE_VCD=$(CASES)/idle_power_bad_foreign.vcd),activity idle_power)
	@$(call check_case,idle_power_clock,$(call idle_case,idle_power_clock,\
	  IDLE_SPEF=$(CASES)/idle_power_bad.spef IDLE_VCD=$(CASES)/idle_power_bad_noclock.vcd),'window clock' idle_power)
	@$(call check_case,idle_power_parasitics,$(call idle_case,idle_power_parasitics,\
	  IDLE_SPEF=$(CASES)/idle_power_bad_other.spef IDLE_VCD=$(CASES)/idle_power_bad.vcd),parasitics idle_power)

.PHONY: idle-power idle-power-cases
