# Synthesis and layout targets of the SEU

SEU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Blocks built from the same sources: seu at 32 lanes, and seu16, a top that holds seu at 16 lanes. Each has
# its own work folder, sign-off configuration and views; seu keeps the folder that its releases used.
BLOCKS := seu seu16
BLOCK ?= seu
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK must be one of $(BLOCKS), not $(BLOCK))
endif
FLOW_WORK ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),flow,flow_$(BLOCK))
OUTLINE_FILE := $(SEU_ROOT)/flow/$(if $(filter seu,$(BLOCK)),outline.mk,outline_$(BLOCK).mk)
# The block's lane count, and the defines that give it to the project's benches with the top and, in seu16, the
# instance that holds seu
LANES := $(if $(filter seu16,$(BLOCK)),16,32)
BENCH_DEFINES := +define+SEU_LANES=$(LANES) +define+SEU_TOP=$(BLOCK) $(if $(filter-out seu,$(BLOCK)),+define+SEU_CORE=u_seu)
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include $(SEU_ROOT)/tools/flow.mk

FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(BLOCK)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(BLOCK)/base
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(BLOCK)/eco
# The ECO's result is the layout that sign-off, the views and the equivalence check take.
FINAL_RESULTS ?= $(ECO_RESULTS)
FLOW_SDC ?= $(SEU_ROOT)/constraints/seu_func.sdc

# Each block reads the shared sources and its own top, never another block's top.
OTHER_TOPS := $(foreach top,$(filter-out seu $(BLOCK),$(BLOCKS)),%/$(top).sv)
RTL_SOURCES ?= $(SEU_ROOT)/rtl/seu_pkg.sv $(filter-out %/seu_pkg.sv $(OTHER_TOPS),$(wildcard $(SEU_ROOT)/rtl/*.sv))
SYNTH_NETLIST := $(FLOW_WORK)/synth/$(BLOCK).v
SYNTH_STAGES := $(FLOW_WORK)/synth/stages

# Synthesis at the slow corner, every threshold voltage, macros last
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis runs again only when the content of its inputs changes: the stamp holds their hash and is
# rewritten only when that hash moves, so a fresh checkout with new file dates reuses the netlist.
SYNTH_INPUTS := $(RTL_SOURCES) $(FLOW_SDC) $(wildcard $(SEU_ROOT)/constraints/*.sdc) $(SYNTH_SCRIPT) $(SEU_ROOT)/flow/flow.mk
SYNTH_STAMP := $(FLOW_WORK)/stamps/synth

$(SYNTH_STAMP): FORCE
	@mkdir -p $(dir $@)
	@cat $(SYNTH_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(dir $@)
	SYNTH_TOP=$(BLOCK) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(FLOW_WORK)/synth \
	SYNTH_STAGES=$(SYNTH_STAGES) \
	$(SYNTH) > $(FLOW_WORK)/synth/synth.log 2>&1
	mv $@.tmp $@

# The flow copies its SDC into the results, so this one-line file makes it source the real one, whose own
# sourced files are found next to it.
$(FLOW_WORK)/synth/$(BLOCK).sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	echo "source $(FLOW_SDC)" > $@

# Outline from the synthesized cell area
$(FLOW_WORK)/outline.mk: $(SYNTH_NETLIST) $(SEU_ROOT)/flow/floorplan.tcl
	SEU_NETLIST=$(SYNTH_NETLIST) SEU_TOP=$(BLOCK) SEU_OUTLINE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TCL) $(SEU_ROOT)/flow/floorplan.tcl > $(FLOW_WORK)/outline.log 2>&1

# The stock flow's stages, from the netlist on
# Layout bars the weak xp cells as synthesis does, except the HB delay cells, which pad hold paths with
# about a third fewer cells than buffers.
LAYOUT_DONT_USE := *x1p*_ASAP7* $(foreach initial,A F I M N O X,$(initial)*xp*_ASAP7*) HAxp*_ASAP7* \
  SDF* ICG* DFFHQx4*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SEU_ROOT)/flow/config.mk BLOCK=$(BLOCK) \
  WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SEU_SDC=$(FLOW_SDC) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The flow is told that both synthesis results are old, so a new netlist has to remove the first stage's
# database to start the stages again.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FLOW_WORK)/synth/$(BLOCK).sdc $(FLOW_WORK)/outline.mk
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FLOW_WORK)/synth/$(BLOCK).sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	touch $@

flow-netlist: $(FLOW_RESULTS)/1_2_yosys.v

synth: $(SYNTH_NETLIST)

floorplan place cts route finish: flow-netlist
	$(ORFS) $@

# Placed timing at the slow corner with a trial global route, the placed DEF, and its picture
flow-placed-report: place
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TCL) $(SEU_ROOT)/flow/report_placed.tcl > $(FLOW_REPORTS)/placed_timing.txt 2>&1
	grep -E "^==|worst slack|tns|GRT-9010|violation" $(FLOW_REPORTS)/placed_timing.txt

# Routed timing at the slow and fast corners, from the flow's extraction
flow-routed-report: finish
	for corner in SS FF; do \
	  FLOW_CORNER=$$corner FLOW_RESULTS=$(FLOW_RESULTS) FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_TCL) $(SEU_ROOT)/flow/report_routed.tcl > $(FLOW_REPORTS)/routed_timing_$$corner.txt 2>&1 || exit 1; \
	  grep -E "^==|worst slack|tns" $(FLOW_REPORTS)/routed_timing_$$corner.txt; \
	done

# Macro clock arrival against the registers that each macro talks to, and the repair buffers, at both corners
flow-clock-report: $(FINAL_RESULTS)/6_final.odb
	for corner in SS FF; do \
	  FLOW_CORNER=$$corner FLOW_ODB=$< FLOW_SPEF=$(FINAL_RESULTS)/6_final.spef FLOW_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TCL) $(SEU_ROOT)/flow/report_clock.tcl \
	  > $(FLOW_WORK)/clock_$$corner.txt 2>&1 || exit 1; \
	  grep -E "^==|^macro clock|^core_clk|^hold|worst slack" $(FLOW_WORK)/clock_$$corner.txt; \
	done

# Clock tree after the tree stage (placement parasitics) or of the final layout (its extraction), at TT and SS,
# for judging a tree before it is routed
TREE_STAGE ?= cts
tree_odb = $(if $(filter cts,$(TREE_STAGE)),$(FLOW_RESULTS)/4_cts.odb,$(FINAL_RESULTS)/6_final.odb)
tree_spef = $(if $(filter cts,$(TREE_STAGE)),,$(FINAL_RESULTS)/6_final.spef)
flow-tree-report:
	@test -f $(tree_odb) || { echo "FAIL flow-tree-report: no $(tree_odb)"; exit 1; }
	@for corner in TT SS; do \
	  FLOW_CORNER=$$corner FLOW_ODB=$(tree_odb) FLOW_SPEF=$(tree_spef) FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_TCL) $(SEU_ROOT)/flow/report_tree.tcl > $(FLOW_WORK)/tree_$(TREE_STAGE)_$$corner.txt 2>&1 || \
	    { echo "FAIL flow-tree-report: see $(FLOW_WORK)/tree_$(TREE_STAGE)_$$corner.txt"; exit 1; }; \
	  echo "== $(TREE_STAGE) $$corner"; \
	  grep -E "^tree:|^worst slew|^free part|^Clock |^Total " $(FLOW_WORK)/tree_$(TREE_STAGE)_$$corner.txt; \
	done

# Static IR drop of the placed layout, from the bumps
flow-ir: place
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_REPORTS=$(FLOW_REPORTS) FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TCL) $(SEU_ROOT)/flow/ir.tcl > $(FLOW_REPORTS)/placed_ir.txt 2>&1
	grep -E "Percentage drop|Worstcase IR" $(FLOW_REPORTS)/placed_ir.txt

$(FLOW_WORK)/placed.def: $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$< FLOW_DEF=$@ $(LAYOUT_TCL) $(SEU_ROOT)/flow/def.tcl > $(FLOW_WORK)/placed_def.log 2>&1

flow-picture: $(FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PICTURE=$(FLOW_WORK)/placed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	$(VIEWER_EXE) -exit -no_init $(SEU_ROOT)/flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1

# Equivalence of the last netlist of the flow and the RTL
# The scan chains drive scan_out, which the RTL ties low, so the port is left out of both designs and the
# check holds scan_en and test_mode at 0. The synthesis stages guide the proof. The RTL is taken as it
# stands, so a change made after synthesis shows up here as a difference.
EQUIV_NETLIST ?= $(FINAL_RESULTS)/6_final.v
EQUIV_WORK := $(FLOW_WORK)/equivalence

equivalence: $(FINAL_RESULTS)/6_final.odb
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
	cp -r $(SYNTH_STAGES) $(EQUIV_WORK)/in/stages
	python3 $(SEU_ROOT)/flow/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_WORK)/in/netlist.v --top $(BLOCK) --port scan_out
	EQUIV_DIR=$(EQUIV_WORK) EQUIV_TOP=$(BLOCK) EQUIV_SOURCES="$(RTL_SOURCES)" EQUIV_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	EQUIV_CLOCKS="core_clk ahb_hclk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" EQUIV_REMOVED_PORTS=scan_out \
	EQUIV_THREADS=$(FLOW_THREADS) EQUIV_BUDGET_S=5400 \
	$(EQUIV) > $(EQUIV_WORK)/run.log 2>&1 || { tail -20 $(EQUIV_WORK)/run.log; exit 1; }
	tail -5 $(EQUIV_WORK)/run.log

# Timing repair on the routed database, then the flow's final report and GDS merge on its result. The run
# step of the flow pipes its log, so the result's presence tells whether the ECO passed.
# The ECO times the extracted wires of each corner, so its hold margin is small. The flow's 10 ps would pad
# paths that already meet hold at sign-off. Paths from input ports are held to ECO_PORT_HOLD_PS (flow/eco.tcl),
# because sign-off read them up to 7.3 ps shorter at FF than the ECO does (run 26: an input to a station at
# 8.0 ps in the ECO, 0.7 ps at sign-off); the margin leaves them about 3 ps at sign-off. With the general
# margin of 2 ps five of them missed by 1.2 ps (run 21).
ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_HOLD_MARGIN ?= 2
ECO_PORT_HOLD_PS ?= 11

eco: $(ECO_RESULTS)/6_final.odb

# The routed database that the ECO starts from, when there is none yet
$(ECO_SOURCE)/6_final.odb:
	$(MAKE) finish

$(ECO_RESULTS)/6_final.odb: $(ECO_SOURCE)/6_final.odb $(SEU_ROOT)/flow/eco.tcl $(SEU_ROOT)/flow/cts_margin.tcl $(SEU_ROOT)/flow/config.mk
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	$(ORFS) FLOW_VARIANT=eco ECO_SOURCE=$(ECO_SOURCE) ECO_HOLD_BUFFER=HB1xp67_ASAP7_75t_R ECO_PORT_HOLD_PS=$(ECO_PORT_HOLD_PS) ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(SEU_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run > $(FLOW_WORK)/eco.log 2>&1
	test -f $(ECO_RESULTS)/6_1_fill.odb || { tail -20 $(FLOW_WORK)/eco.log; exit 1; }
	grep -E "^==|worst slack|tns|eco:|hold patches|router violations" $(FLOW_WORK)/eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds >> $(FLOW_WORK)/eco.log 2>&1 \
	  && cp -p $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || { rm -f $@; exit 1; }
	touch $@

# Supply feed points for sign-off's drop analysis, from the bumps over the final layout's M9 straps
power-sources: $(FINAL_RESULTS)/6_final.odb
	FLOW_ODB=$< POWER_SOURCES=$(SEU_ROOT)/signoff/$(BLOCK).power.toml \
	$(LAYOUT_TCL) $(SEU_ROOT)/flow/bumps.tcl > $(FLOW_WORK)/bumps.log 2>&1 || { tail -5 $(FLOW_WORK)/bumps.log; exit 1; }
	grep -E "feed points" $(FLOW_WORK)/bumps.log

# Hand-off views of the final layout
# ASAP7 has one set of extraction rules, so both corners get the same parasitics. Each Liberty view comes
# from a session of its own, on constraints without the input drivers, which would otherwise add the
# clock port's driver to every arc. Each mode's constraints are written from the slow corner with the
# budgets' reference registers resolved, then read back on the hand-off netlist, where a warning fails.
VIEWS_DIR ?= $(SEU_ROOT)/build/$(if $(filter seu,$(BLOCK)),views,views_$(BLOCK))
VIEW_SDC_DIR := $(FLOW_WORK)/views_sdc
VIEW_RAW_DIR := $(VIEW_SDC_DIR)/raw
VIEW_COMPARE_DIR := $(VIEW_SDC_DIR)/compare
VIEW_MODES := func bist shift
VIEW_THREADS ?= 4
VIEW_SIGNOFF_REPORT ?= $(SEU_ROOT)/build/signoff/$(BLOCK)/report.json
VIEW_LAYOUT_TCL = $(OPENROAD_EXE) -exit -no_init -threads $(VIEW_THREADS)

# The libraries that the flow and sign-off time each corner with
view_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(MACRO_LIBS)
views: export VIEW_LIBS_SLOW = $(call view_libs,SS)
views: export VIEW_LIBS_FAST = $(call view_libs,FF)
VIEW_ENV = VIEW_RAW_DIR=$(VIEW_RAW_DIR) FLOW_ODB=$(FINAL_RESULTS)/6_final.odb FLOW_SPEF=$(FINAL_RESULTS)/6_final.spef
VIEW_FILES := $(BLOCK).lef $(BLOCK)_slow.lib $(BLOCK)_fast.lib $(foreach mode,$(VIEW_MODES),$(BLOCK)_$(mode).sdc) $(BLOCK)_pins.csv

# One session of the layout tool: script, settings, log
view_session = env $(VIEW_ENV) $(2) $(VIEW_LAYOUT_TCL) $(SEU_ROOT)/flow/$(1) > $(VIEW_SDC_DIR)/$(3).log 2>&1 \
  || { grep -E "^FAIL " $(VIEW_SDC_DIR)/$(3).log || tail -5 $(VIEW_SDC_DIR)/$(3).log; exit 1; }

views: $(FINAL_RESULTS)/6_final.odb
	rm -rf $(VIEWS_DIR) $(VIEW_SDC_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEW_RAW_DIR) $(VIEW_COMPARE_DIR)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/$(BLOCK).gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS_DIR)/$(BLOCK).v
	for corner in slow fast; do cp $(FINAL_RESULTS)/6_final.spef $(VIEWS_DIR)/$(BLOCK)_$$corner.spef; done
	for file in $(SEU_ROOT)/constraints/*.sdc; do \
	  grep -v "^ *set_driving_cell" $$file > $(VIEW_SDC_DIR)/$$(basename $$file); \
	done
	$(call view_session,views.tcl,VIEW_CORNER=,views)
	for corner in slow fast; do \
	  $(call view_session,views.tcl,VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC_DIR)/$(notdir $(FLOW_SDC)),views_$$corner); \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    $(call view_session,views_sdc.tcl,VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      VIEW_MODE_SDC=$(SEU_ROOT)/constraints/seu_$$mode.sdc,sdc_$${mode}_$$corner); \
	  done; \
	done
	python3 $(SEU_ROOT)/flow/views_header.py $(VIEW_RAW_DIR) $(VIEWS_DIR) $(VIEW_FILES) \
	  --forbid "$(notdir $(OPENROAD_EXE))" --forbid "$(SYNTH_EXE)" --forbid "$(SIM_EXE)" --top $(BLOCK)

# Read-back of the written constraints, which gates the views
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    $(call view_session,views_readback.tcl,VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TOP=$(BLOCK) \
	      VIEW_SDC=$(VIEWS_DIR)/$(BLOCK)_$$mode.sdc VIEW_NETLIST=$(VIEWS_DIR)/$(BLOCK).v VIEW_SPEF=$(VIEWS_DIR)/$(BLOCK)_$$corner.spef \
	      VIEW_SDC_LOG=$(VIEW_SDC_DIR)/read_sdc_$${mode}_$$corner.log \
	      VIEW_SLACK=$(VIEW_SDC_DIR)/readback_$${mode}_$$corner.slack,readback_$${mode}_$$corner); \
	    grep -E "^(PASS|FAIL) " $(VIEW_SDC_DIR)/readback_$${mode}_$$corner.log; \
	  done; \
	done
	python3 $(SEU_ROOT)/flow/views_slack.py $(VIEW_SDC_DIR) $(VIEW_SIGNOFF_REPORT) $(VIEW_MODES)

# Timing views against the flat layout, for information
	for corner in slow fast; do \
	  $(call view_session,views_compare.tcl,VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC_DIR)/$(notdir $(FLOW_SDC)) \
	    VIEW_COMPARE_DIR=$(VIEW_COMPARE_DIR),compare_$$corner); \
	done
	python3 $(SEU_ROOT)/flow/views_compare.py $(VIEWS_DIR) $(VIEW_COMPARE_DIR) --top $(BLOCK)
	ls -l $(VIEWS_DIR)

.PHONY: eco power-sources views equivalence synth flow-netlist floorplan place cts route finish flow-placed-report \
  flow-tree-report \
  flow-routed-report flow-clock-report flow-ir flow-picture
