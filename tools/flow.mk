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
