# Synthesis and layout targets of the SEU

SEU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(SEU_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include $(SEU_ROOT)/tools/flow.mk

FLOW_RESULTS := $(FLOW_WORK)/results/asap7/seu/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/seu/base
FLOW_SDC ?= $(SEU_ROOT)/constraints/seu_func.sdc

RTL_SOURCES ?= $(SEU_ROOT)/rtl/seu_pkg.sv $(filter-out %/seu_pkg.sv,$(wildcard $(SEU_ROOT)/rtl/*.sv))
SYNTH_NETLIST := $(FLOW_WORK)/synth/seu.v

# Synthesis at the slow corner, every threshold voltage, macros last
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(SYNTH_NETLIST): $(RTL_SOURCES) $(FLOW_SDC) $(wildcard $(SEU_ROOT)/constraints/*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	SYNTH_TOP=seu SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(FLOW_WORK)/synth \
	$(SYNTH) > $(FLOW_WORK)/synth/synth.log 2>&1
	mv $@.tmp $@

# The flow copies its SDC into the results, so this one-line file makes it source the real one, whose own
# sourced files are found next to it.
$(FLOW_WORK)/synth/seu.sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	echo "source $(FLOW_SDC)" > $@

# Outline from the synthesized cell area
$(FLOW_WORK)/outline.mk: $(SYNTH_NETLIST) $(SEU_ROOT)/flow/floorplan.tcl
	SEU_NETLIST=$(SYNTH_NETLIST) SEU_OUTLINE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TCL) $(SEU_ROOT)/flow/floorplan.tcl > $(FLOW_WORK)/outline.log 2>&1

# The stock flow's stages, from the netlist on
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SEU_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SEU_SDC=$(FLOW_SDC) DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

flow-netlist: $(SYNTH_NETLIST) $(FLOW_WORK)/synth/seu.sdc $(FLOW_WORK)/outline.mk
	mkdir -p $(FLOW_RESULTS)
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FLOW_WORK)/synth/seu.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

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

.PHONY: synth flow-netlist floorplan place cts route finish flow-placed-report flow-routed-report flow-ir flow-picture
