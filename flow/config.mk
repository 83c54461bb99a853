# OpenROAD-flow-scripts configuration of the SEU

SEU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_HOOKS := $(SEU_ROOT)/flow

export PLATFORM = asap7
BLOCK ?= seu
export DESIGN_NAME = $(BLOCK)
export DESIGN_NICKNAME = $(BLOCK)
export NUM_CORES ?= 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(BLOCK).v
export SDC_FILE = $(WORK_HOME)/synth/$(BLOCK).sdc
export SEU_SDC ?= $(SEU_ROOT)/constraints/seu_func.sdc

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The fake macros have no layout of their own.
export GDS_ALLOW_EMPTY = fake(ram7_256x32|regfile_32x46)

# Floorplan
# The outline comes from flow/floorplan.tcl, which sizes it from the synthesized netlist. Once a block's
# outline is frozen, the same two lines stand in its own file (flow/outline.mk for seu, flow/outline_BLOCK.mk
# for the others) and win over the computed ones, so a later change to the shared RTL moves no outline.
OUTLINE_FILE := $(FLOW_HOOKS)/$(if $(filter seu,$(BLOCK)),outline.mk,outline_$(BLOCK).mk)
ifneq ($(wildcard $(OUTLINE_FILE)),)
include $(OUTLINE_FILE)
else
-include $(WORK_HOME)/outline.mk
endif
export FOOTPRINT_TCL = $(FLOW_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
export TAPCELL_TCL = $(FLOW_HOOKS)/taps.tcl
export PDN_TCL = $(FLOW_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_HOOKS)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# Shares of the core width beside the macros (flow/geometry.tcl): input registers, the gap between the staging
# columns, the rotators, each lane channel; the east strip takes the rest
export FLOOR_SHARES = 0.04 0.03 0.15 0.12
# At 16 lanes seu's shares leave channels of 4.96 um, which held 7.8% of their lanes' cells, beside a 12.5 um
# east strip (run 29). The east strip's control, register file and BIST controllers move into the spine, which
# is three times seu's, and the east end of the rows keeps 4 um for the port registers.
ifeq ($(BLOCK),seu16)
export FLOOR_SHARES = 0.04 0.03 0.15 0.17
endif

# Placement
export PLACE_DENSITY = 0.68
export FLOW_HOOKS_DIR = $(FLOW_HOOKS)
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/place_repair.tcl
export SCAN_CHAINS = 32
export SCAN_CHAIN_LIMIT = 600
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
# Leaves are clusters of at most 40 um across, in place of a slew limit at every sink, which tripled the tree's
# buffers (runs 14 to 16). Each lane gate clocks 55 registers spread over 50 to 120 um by 30 to 72 um, so a 40 um
# cluster takes a third to a quarter of a lane and its leaf wire stays short enough for a strong leaf buffer at
# about 30 ps; at 60 um a cluster spans a lane and the leaves slow down (runs 14 to 17). The groups that span
# the die are split by the cluster size first. The upper tree is left to the tree builder: its gates stand 16 to
# 166 um from the clock port, within one strong buffer's reach on the clock layers, and their clock pins came
# out at 34 ps at most at TT in run 21.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 40
export PRE_CTS_TCL = $(FLOW_HOOKS)/cts_pre.tcl
# The macro clock pins stay on their gates' nets for the tree builder, which balances them with the registers
# below the same gate. Hung on a copy of a leaf buffer after the tree, a lane macro far from its gate came up to
# 80 ps late.
export MACRO_CLOCKS_IN_TREE ?= 1
export POST_CTS_TCL = $(FLOW_HOOKS)/cts.tcl
# Macro clock arrival against the mean of the registers that each macro talks to, in ps
export MACRO_CLOCK_OFFSET ?= 0
# Useful skew: the lanes' aligned-byte registers are clocked later, for the staging macros' read paths
export USEFUL_SKEW_TCL = $(FLOW_HOOKS)/cts_skew.tcl
export SKEW_REGISTERS = *u_lane.op1_byte* *u_lane.op2_byte*
export SKEW_PS ?= 40
# One buffer, or two joined by +, the last driving the registers; the slew bound is at the flow's slow-corner
# estimate, the clock slew that the leaves are built for
export SKEW_CHOICES = BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R+BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R+BUFx6f_ASAP7_75t_R
export SKEW_MAX_SLEW_PS ?= 30
# At 16 lanes the intake gates and the lane gates hang on a branch of their own below the root, so that the staging
# macros' read clocks and the aligned-byte registers share the tree down to it (flow/cts_share.tcl). In run 30 the
# tree builder parted them at the root buffer, 91 ps into some 330 ps of insertion.
ifeq ($(BLOCK),seu16)
export READ_CLOCK_SHARE_TCL = $(FLOW_HOOKS)/cts_share.tcl
export READ_CLOCK_MACRO = fakeregfile_32x46
export READ_CLOCK_BUFFER = BUFx16f_ASAP7_75t_R
endif

# Setup margin on the macro paths for repair: the specification's 43 ps, and more after the tree, where the
# macro clock wires are only estimated. The ECO repairs on the start's wires, and routing the changed nets again
# cost a staging macro's read path 7 ps in run 17 (repaired to 50.2 ps, 43.0 on the final extraction), so its
# margin covers that loss.
export MACRO_MARGIN_TCL = $(FLOW_HOOKS)/cts_margin.tcl
export MACRO_MARGIN_CTS_PS ?= 70
export MACRO_MARGIN_ECO_PS ?= 57
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_HOOKS)/final_pre.tcl
export SKIP_REPORT_METRICS = 1
