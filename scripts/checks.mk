# The project's own checks of the targets that the sign-off command does not measure

SEU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BLOCK ?= seu
FLOW_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),flow,flow_$(BLOCK))
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/$(BLOCK)/base
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECK_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),checks,checks_$(BLOCK))
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 1800
CHECK_TCL = $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS)
CHECKS := $(SEU_ROOT)/scripts
CASES := $(SEU_ROOT)/tests/cases

# Kit views at the slow corner
CHECK_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
CHECK_LIBS ?= $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
CHECK_CELL_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_KIT = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)"

# Inputs from the flow and the sources
CHECK_SETTINGS ?= $(SEU_ROOT)/flow/config.mk
CHECK_OUTLINE ?= $(firstword $(wildcard $(OUTLINE_FILE)) $(FLOW_WORK)/outline.mk)
CHECK_SYNTH_NETLIST ?= $(FLOW_WORK)/synth/$(BLOCK).v
CHECK_PLACED_DEF ?= $(FLOW_WORK)/placed.def
CHECK_FINAL_DEF ?= $(FINAL_RESULTS)/6_final.def
CHECK_FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
CHECK_SPEF ?= $(FINAL_RESULTS)/6_final.spef
CHECK_SDC ?= $(SEU_ROOT)/constraints/seu_func.sdc
CHECK_RTL ?= $(RTL_SOURCES)
CHECK_MODELS ?= $(wildcard $(SEU_ROOT)/tb/models/*.sv)

# Runs a check into its log and shows its verdict lines. It passes only when the command exits 0 and prints
# the check's closing PASS line, so a crash, a time-out or a missing input fails.
check_run = mkdir -p $(CHECK_WORK); \
  timeout $(CHECK_TIMEOUT) $(2) > $(CHECK_WORK)/$(1).log 2>&1; status=$$?; \
  grep -E '(^|: )(PASS|FAIL) ' $(CHECK_WORK)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(CHECK_WORK)/$(1).log; then \
    echo "FAIL $(1): exit $$status, log in $(CHECK_WORK)/$(1).log"; exit 1; \
  fi

# Runs a check on its bad input from tests/cases. The check must exit non-zero and name every item given as
# failed, so that a crash does not count as the failure expected.
check_case = mkdir -p $(CHECK_WORK)/cases; \
  timeout $(CHECK_TIMEOUT) $(2) > $(CHECK_WORK)/cases/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "FAIL case $(1): the check passed its bad input"; exit 1; fi; \
  items=0; \
  for item in $(3); do \
    grep -q "FAIL $$item:" $(CHECK_WORK)/cases/$(1).log || \
      { echo "FAIL case $(1): no failure of $$item, log in $(CHECK_WORK)/cases/$(1).log"; exit 1; }; \
    items=$$((items + 1)); \
  done; \
  echo "PASS case $(1): failed as expected (exit $$status, named failures found: $$items)"

# The simulator's command lines come from tools/flow.mk.
check_simulator = test -n '$(value $(1))' || { echo "FAIL $(2): tools/flow.mk defines no $(1)"; exit 1; }

# Layout checks
check-floorplan: $(CHECK_PLACED_DEF)
	@$(call check_run,check_floorplan,env $(CHECK_KIT) CHECK_TOP=$(BLOCK) CHECK_DEF=$(CHECK_PLACED_DEF) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_OUTLINE=$(CHECK_OUTLINE) CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) \
	  $(CHECK_TCL) $(CHECKS)/check_floorplan.tcl)

check-outline:
	@$(call check_run,outline_util,env $(CHECK_KIT) CHECK_TOP=$(BLOCK) CHECK_DEF=$(CHECK_FINAL_DEF) \
	  CHECK_OUTLINE=$(CHECK_OUTLINE) CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) \
	  $(CHECK_TCL) $(CHECKS)/outline_util.tcl)

check-chains:
	@mkdir -p $(CHECK_WORK)/scan
	@$(call check_run,chain_lengths,env $(CHECK_KIT) CHECK_TOP=$(BLOCK) CHECK_NETLIST=$(CHECK_FINAL_NETLIST) \
	  CHECK_CHAIN_FILE=$(CHECK_WORK)/scan/chains.txt $(CHECK_TCL) $(CHECKS)/chain_lengths.tcl)

check-copies:
	@$(call check_run,check_copies,tclsh $(CHECKS)/check_copies.tcl $(CHECK_FINAL_NETLIST))

check-slvt:
	@$(call check_run,slvt_share,tclsh $(CHECKS)/slvt_share.tcl $(CHECK_FINAL_NETLIST) $(BLOCK))

check-macro-slack:
	@$(call check_run,macro_slack,env $(CHECK_KIT) CHECK_TOP=$(BLOCK) CHECK_NETLIST=$(CHECK_FINAL_NETLIST) \
	  CHECK_SDC="$(CHECK_SDC)" CHECK_SPEF=$(CHECK_SPEF) $(CHECK_TCL) $(CHECKS)/macro_slack.tcl)

# Clock trees of the final layout, one session a corner, then the tables with the sign-off run's power figures.
# The cell views are the ones that the kit's flow settings list, so the kit's newer FF view of the simple RVT
# cells stays out. The slew limit at the clock pins is judged at TT, as sign-off judges it.
CHECK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CHECK_SIGNOFF_RUN ?= $(SEU_ROOT)/build/signoff/$(BLOCK)
CHECK_CLOCK_SLEW_PS ?= 60
clock_tree_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
clock_tree_session = env CHECK_CORNER=$(1) CHECK_LIBS="$(call clock_tree_libs,$(1))" CHECK_DESIGN=$(CHECK_ODB) \
  CHECK_SDC="$(CHECK_SDC)" CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_SIGNOFF_REPORT=$(CHECK_SIGNOFF_RUN)/report.json \
  CHECK_SIGNOFF_SPEF=$(CHECK_SIGNOFF_RUN)/parasitics/$(1).spef CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_FINAL_DEF=$(CHECK_FINAL_DEF) CHECK_TABLE=$(CHECK_WORK)/clock_tree_$(1).txt \
  CHECK_CLOCK_SLEW_PS=$(CHECK_CLOCK_SLEW_PS) $(CHECK_TCL) $(CHECKS)/clock_tree.tcl

check-clock-tree:
	@rm -f $(CHECK_WORK)/clock_tree*.txt
	@$(call check_run,clock_tree_TT,$(call clock_tree_session,TT))
	@$(call check_run,clock_tree_SS,$(call clock_tree_session,SS))
	@$(call check_run,clock_tree_FF,$(call clock_tree_session,FF))
	@$(call check_run,clock_tree,env CHECK_FINAL_DEF=$(CHECK_FINAL_DEF) tclsh $(CHECKS)/clock_tree_table.tcl \
	  $(CHECK_WORK)/clock_tree.txt $(CHECK_SIGNOFF_RUN)/report.json \
	  $(foreach corner,TT SS FF,$(CHECK_WORK)/clock_tree_$(corner).txt))

# Slack, clock gating checks and untimed endpoints of each mode on the final netlist, one session a mode and
# corner, then one table beside the sign-off run's figures
TIMING_MODES ?= func bist shift
timing_mode_session = env CHECK_CORNER=$(2) CHECK_MODE=$(1) CHECK_LIBS="$(call clock_tree_libs,$(2))" \
  CHECK_LEFS="$(CHECK_LEFS)" CHECK_TOP=$(BLOCK) CHECK_NETLIST=$(CHECK_FINAL_NETLIST) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_MODE_SDC=$(SEU_ROOT)/constraints/seu_$(1).sdc CHECK_RESULT=$(CHECK_WORK)/timing_modes/$(1)-$(2).txt \
  $(CHECK_TCL) $(CHECKS)/timing_modes.tcl

check-timing-modes:
	@rm -rf $(CHECK_WORK)/timing_modes $(CHECK_WORK)/timing_modes.txt
	@$(foreach corner,SS FF,$(foreach mode,$(TIMING_MODES),\
	  $(call check_run,timing_modes_$(mode)_$(corner),$(call timing_mode_session,$(mode),$(corner)));))
	@$(call check_run,timing_modes,env CHECK_FINAL_DEF=$(CHECK_FINAL_DEF) tclsh $(CHECKS)/timing_modes_table.tcl \
	  $(CHECK_WORK)/timing_modes.txt $(CHECK_SIGNOFF_RUN)/report.json "$(TIMING_MODES)" "SS FF")

# Simulations
# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so their models are the RVT ones renamed.
CHECK_CELLS := $(foreach vt,R L SL,$(CHECK_WORK)/cells/cells_$(vt).v)
# The RTL instantiates the kit's clock gate, so RTL runs read the RVT models too.
CHECK_RTL_CELLS := $(firstword $(CHECK_CELLS))

$(CHECK_WORK)/cells/cells_%.v: $(CHECK_CELL_MODELS)
	@test -n "$(CHECK_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(dir $@)
	cat $(CHECK_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp
	mv $@.tmp $@

check-scan-shift: check-chains $(CHECK_CELLS)
	@$(call check_simulator,simulate_gates,scan_shift_sim)
	@printf '%s\n' $(BENCH_DEFINES) $(CHECK_CELLS) $(CHECKS)/scan_macro_stubs.sv $(CHECK_FINAL_NETLIST) \
	  $(CHECKS)/scan_shift_tb.sv > $(CHECK_WORK)/scan/files.f
	@$(call check_run,scan_shift_sim,$(call simulate_gates,$(CHECK_WORK)/scan/files.f,scan_shift_tb) \
	  +chains=$(CHECK_WORK)/scan/chains.txt)

check-reset-x: $(CHECK_RTL_CELLS)
	@$(call check_simulator,simulate,reset_x_sim)
	@mkdir -p $(CHECK_WORK)/reset
	@printf '%s\n' $(BENCH_DEFINES) $(CHECK_RTL) $(CHECK_RTL_CELLS) $(CHECK_MODELS) $(CHECKS)/reset_x_tb.sv \
	  > $(CHECK_WORK)/reset/files.f
	@$(call check_run,reset_x_sim,$(call simulate,$(CHECK_WORK)/reset/files.f,reset_x_tb))

checks: check-floorplan check-outline check-chains check-copies check-slvt check-macro-slack check-clock-tree \
  check-timing-modes check-scan-shift check-reset-x

# Each check on its bad input
checks-cases: $(CHECK_CELLS)
	@$(call check_case,check_floorplan,env $(CHECK_KIT) CHECK_TOP=seu CHECK_DEF=$(CASES)/floorplan_bad.def \
	  CHECK_SETTINGS=$(CASES)/floorplan_bad.mk CHECK_OUTLINE=$(CASES)/floorplan_bad_outline.mk \
	  CHECK_NETLIST=$(CASES)/floorplan_bad_synth.v $(CHECK_TCL) $(CHECKS)/check_floorplan.tcl,\
	  'outline aspect' 'frozen outline' 'macro keep-out' 'pin sides' 'west pin order' 'pin layers' \
	  'macro orientation' 'scan settings' 'scan chains' 'scan chain 31' 'routing layers' check_floorplan)
	@$(call check_case,outline_util,env $(CHECK_KIT) CHECK_TOP=seu CHECK_DEF=$(CASES)/floorplan_bad.def \
	  CHECK_OUTLINE=$(CASES)/floorplan_bad_outline.mk CHECK_NETLIST=$(CASES)/floorplan_bad_synth.v \
	  $(CHECK_TCL) $(CHECKS)/outline_util.tcl,outline outline_util)
	@$(call check_case,chain_lengths,env $(CHECK_KIT) CHECK_TOP=seu CHECK_NETLIST=$(CASES)/chain_lengths_bad.v \
	  CHECK_CHAIN_FILE=$(CHECK_WORK)/cases/chain_lengths_bad.txt $(CHECK_TCL) $(CHECKS)/chain_lengths.tcl,\
	  'scan chains' 'scan coverage' 'scan chain 31' chain_lengths)
	@$(call check_case,slvt_share,tclsh $(CHECKS)/slvt_share.tcl $(CASES)/slvt_bad.v seu,slvt_share)
	@$(call check_case,check_copies,tclsh $(CHECKS)/check_copies.tcl $(CASES)/copies_bad.v,\
	  'comparator copies' 'carry networks' check_copies)
	@$(call check_case,macro_slack,env $(CHECK_KIT) CHECK_TOP=seu CHECK_NETLIST=$(CASES)/macro_slack_bad.v \
	  CHECK_SDC=$(CASES)/macro_slack_bad.sdc CHECK_SPEF=$(CASES)/macro_slack_bad.spef \
	  $(CHECK_TCL) $(CHECKS)/macro_slack.tcl,macros 'slack into macros' 'slack out of macros' macro_slack)
	@$(call check_case,clock_tree_SS,env CHECK_CORNER=SS CHECK_LIBS="$(call clock_tree_libs,SS)" \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_TOP=seu CHECK_DESIGN=$(CASES)/clock_tree_bad.v \
	  CHECK_SDC=$(CASES)/clock_tree_bad.sdc CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_SPEF=$(CASES)/clock_tree_bad.spef \
	  CHECK_TABLE=$(CHECK_WORK)/cases/clock_tree_bad_SS.txt $(CHECK_TCL) $(CHECKS)/clock_tree.tcl,\
	  'ahb_hclk registers' 'macro clock pins' 'clock parasitics' clock_tree_SS)
	@$(call check_case,clock_tree_TT,env CHECK_CORNER=TT CHECK_LIBS="$(call clock_tree_libs,TT)" \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_TOP=seu CHECK_DESIGN=$(CASES)/clock_tree_bad_slew.v \
	  CHECK_SDC=$(CASES)/clock_tree_bad.sdc CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_SPEF=$(CASES)/clock_tree_bad_slew.spef \
	  CHECK_CLOCK_SLEW_PS=$(CHECK_CLOCK_SLEW_PS) CHECK_TABLE=$(CHECK_WORK)/cases/clock_tree_bad_TT.txt \
	  $(CHECK_TCL) $(CHECKS)/clock_tree.tcl,'clock pin slew limit' clock_tree_TT)
	@mkdir -p $(CHECK_WORK)/cases && cp $(CASES)/floorplan_bad.def $(CHECK_WORK)/cases/6_final.def
	@$(call check_case,clock_tree,env CHECK_FINAL_DEF=$(CHECK_WORK)/cases/6_final.def \
	  tclsh $(CHECKS)/clock_tree_table.tcl $(CHECK_WORK)/cases/clock_tree_bad.txt \
	  $(CASES)/clock_tree_bad_report.json $(CASES)/clock_tree_bad_table.txt,'table rows' corners 'clock pin slew' \
	  'gate rows' 'clock power' clock_tree)
	@$(call check_case,timing_modes_shift_SS,env CHECK_CORNER=SS CHECK_MODE=shift CHECK_LIBS="$(call clock_tree_libs,SS)" \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_TOP=seu CHECK_NETLIST=$(CASES)/timing_modes_bad.v \
	  CHECK_MODE_SDC=$(CASES)/timing_modes_bad.sdc CHECK_SPEF=$(CASES)/timing_modes_bad.spef \
	  CHECK_RESULT=$(CHECK_WORK)/cases/timing_modes_bad.txt $(CHECK_TCL) $(CHECKS)/timing_modes.tcl,\
	  'gate enables' 'untimed endpoints' timing_modes_shift_SS)
	@$(call check_case,views_readback,env VIEW_TOP=seu VIEW_SDC=$(CASES)/views_readback_bad.sdc VIEW_CORNER=slow \
	  VIEW_LIBS_SLOW="$(call view_libs,SS)" VIEW_NETLIST=$(CASES)/clock_tree_bad.v VIEW_SPEF=$(CASES)/clock_tree_bad.spef \
	  VIEW_MODE=func VIEW_SDC_LOG=$(CHECK_WORK)/cases/views_readback_bad_sdc.log \
	  VIEW_SLACK=$(CHECK_WORK)/cases/views_readback_bad.slack $(CHECK_TCL) $(SEU_ROOT)/flow/views_readback.tcl,\
	  views_readback)
	@cp $(CASES)/bist_map_bad.rst $(CHECK_WORK)/cases/bist_map_bad.rst
	@$(call check_case,bist_map,python3 $(CHECKS)/bist_map.py $(CASES)/floorplan_bad.def \
	  $(CHECK_WORK)/cases/bist_map_bad.rst,bist_map)
	@$(call check_simulator,simulate_gates,scan_shift_sim)
	@env $(CHECK_KIT) CHECK_TOP=seu CHECK_NETLIST=$(CASES)/scan_shift_bad.v \
	  CHECK_CHAIN_FILE=$(CHECK_WORK)/cases/scan_shift_bad.txt $(CHECK_TCL) $(CHECKS)/chain_lengths.tcl \
	  > $(CHECK_WORK)/cases/scan_shift_bad_chains.log 2>&1 || \
	  { echo "FAIL case scan_shift_sim: the chains of its netlist do not trace"; exit 1; }
	@printf '%s\n' +define+SEU_TOP=seu $(CHECK_CELLS) $(CASES)/scan_shift_bad.v $(CHECKS)/scan_shift_tb.sv \
	  > $(CHECK_WORK)/cases/scan_shift_bad.f
	@$(call check_case,scan_shift_sim,$(call simulate_gates,$(CHECK_WORK)/cases/scan_shift_bad.f,scan_shift_tb) \
	  +chains=$(CHECK_WORK)/cases/scan_shift_bad.txt,scan_shift_sim)
	@$(call check_simulator,simulate,reset_x_sim)
	@printf '%s\n' +define+SEU_TOP=seu $(CHECK_MODELS) $(CASES)/reset_x_bad.sv $(CHECKS)/reset_x_tb.sv \
	  > $(CHECK_WORK)/cases/reset_x_bad.f
	@$(call check_case,reset_x_sim,$(call simulate,$(CHECK_WORK)/cases/reset_x_bad.f,reset_x_tb),reset_x_sim)

.PHONY: check-floorplan check-outline check-chains check-copies check-slvt check-macro-slack check-clock-tree \
  check-timing-modes check-scan-shift check-reset-x checks checks-cases
