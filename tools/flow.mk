# Tools of the synthesis and layout flow

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(SEU_ROOT)/tools/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, through OpenROAD-flow-scripts
OPENROAD_EXE ?= /usr/local/bin/laypnr
LAYOUT_TCL = $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS)

# Pictures and the GDS merge
VIEWER_EXE ?= openroad

# Equivalence of a netlist and the RTL, by gatesyn's reference and eqcheck
EQUIV = $(SEU_ROOT)/tools/equiv.sh

# Simulation of netlists and four-state runs
SIM_EXE ?= poppy
SIM_THREADS ?= 3
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) --seed 1 -f $(1) --top $(2)
simulate_gates = $(SIM_EXE) sim --threads $(SIM_THREADS) --seed 1 -nospecify -f $(1) --top $(2)

# Elaboration alone, of the top $(2) from the file list $(1), which exits non-zero on an error the design raises
elaborate = $(SIM_EXE) elab --threads 1 --top $(2) -f $(1)
