# ECO 1: the patched copy of the sources, and release 1.1's own checks on it

ECO1_PATCHES ?= eco/seu_regs.patch eco/seu_tb_env.patch
ECO1_SRC := $(SEU_ROOT)/build/eco1/src
ECO1_STAMP := $(SEU_ROOT)/build/eco1/src.stamp

# The copy's RTL, also before it is made: the files of rtl/ and any that a patch adds
ECO1_RTL_NAMES := $(sort $(notdir $(wildcard $(SEU_ROOT)/rtl/*.sv) \
  $(filter b/rtl/%.sv,$(shell cat $(ECO1_PATCHES) 2>/dev/null | grep '^+++ '))))
ECO1_RTL_SOURCES := $(ECO1_SRC)/rtl/seu_pkg.sv $(addprefix $(ECO1_SRC)/rtl/,$(filter-out seu_pkg.sv,$(ECO1_RTL_NAMES)))
export ECO1_SRC ECO1_RTL_SOURCES

# Patched copy
# The copy is redone when the hash of its inputs (names and contents of rtl/, tb/, model/, the patches and
# their order) moves. It is built beside the old one and swapped in only when every patch applied cleanly.
eco1-src:
	@for file in $(ECO1_PATCHES); do test -f $$file || { echo "FAIL eco1-src: no patch $$file"; exit 1; }; done
	@hash=$$( { echo "$(ECO1_PATCHES)"; find rtl tb model $(ECO1_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum; } \
	  | sha256sum | cut -c1-16 ); \
	if [ -f $(ECO1_SRC)/rtl/seu.sv ] && [ "$$(cat $(ECO1_STAMP) 2>/dev/null)" = "$$hash" ]; then exit 0; fi; \
	echo "eco1-src: inputs changed, the copy is redone"; \
	rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new || exit 1; \
	cp -R rtl tb model $(ECO1_SRC).new/ || exit 1; \
	for file in $(ECO1_PATCHES); do \
	  log=$(ECO1_SRC).new/$$(basename $$file).log; \
	  patch -d $(ECO1_SRC).new -p1 --fuzz=0 --no-backup-if-mismatch --forward -i $(SEU_ROOT)/$$file \
	    < /dev/null > $$log 2>&1; status=$$?; \
	  sed 's/^/  /' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^patching file' $$log; then \
	    echo "FAIL eco1-src: $$file does not apply (exit $$status), copy left in $(ECO1_SRC).new"; exit 1; \
	  fi; \
	  rm $$log; \
	done; \
	rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC) && echo $$hash > $(ECO1_STAMP); \
	echo "eco1-src: $(ECO1_PATCHES) applied in $(ECO1_SRC)"

# Release 1.1's checks on the ECO
ECO1_CHECK_RESULTS ?= $(FLOW_WORK)/results/asap7/seu/eco1
ECO1_CHECK_NETLIST ?= $(ECO1_CHECK_RESULTS)/6_final.v
ECO1_CHECK_WORK ?= $(SEU_ROOT)/build/eco1/checks
ECO1_TB_FILES := $(ECO1_SRC)/model/seu_model_pkg.sv \
  $(addprefix $(ECO1_SRC)/tb/,seu_tb_pkg.sv seu_tb_lsu.sv seu_tb_issue.sv seu_tb_ahb.sv seu_tb_env.sv)
ECO1_MODELS := $(addprefix $(ECO1_SRC)/tb/models/,$(notdir $(wildcard $(SEU_ROOT)/tb/models/*.sv)))

ECO1_CHECK = $(MAKE) --no-print-directory FINAL_RESULTS=$(ECO1_CHECK_RESULTS) \
  CHECK_FINAL_NETLIST=$(ECO1_CHECK_NETLIST) CHECK_RTL="$(ECO1_RTL_SOURCES)" CHECK_MODELS="$(ECO1_MODELS)" \
  FAULT_BENCH="$(ECO1_TB_FILES) $(ECO1_SRC)/tb/fault/seu_fault_tb.sv" \
  GATING_RTL_DIR=$(ECO1_SRC)/rtl GATING_MODELS="$(ECO1_MODELS)" \
  GATING_BENCH="$(ECO1_TB_FILES) $(ECO1_SRC)/tb/gating/seu_gating_tb.sv"

eco1_needs_netlist = test -f $(ECO1_CHECK_NETLIST) || { echo "FAIL $(1): no netlist $(ECO1_CHECK_NETLIST)"; exit 1; }

eco1-checks-scan: eco1-src
	@$(call eco1_needs_netlist,eco1-checks-scan)
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/scan check-chains check-scan-shift

eco1-checks-reset: eco1-src
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/reset check-reset-x

eco1-checks-fault-rtl: eco1-src
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/fault/rtl fault-inject-rtl

eco1-checks-fault-gates: eco1-src
	@$(call eco1_needs_netlist,eco1-checks-fault-gates)
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/fault/gates fault-inject-gates

# The gating testbench runs on the RTL copy only. It forces and watches registers by their RTL names
# (dut.g_lane[20].u_lane.op1_byte, dut.u_ctrl.err_valid), which the flat netlist keeps only as single-bit
# scan flops, and its lockstep copy opens the gates with scan_en, which in the netlist shifts every chain.
eco1-checks-gating: eco1-src
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/gating GATING_WORK=$(ECO1_CHECK_WORK)/gating gating-tests

eco1-checks: eco1-checks-reset eco1-checks-fault-rtl eco1-checks-gating eco1-checks-scan eco1-checks-fault-gates

.PHONY: eco1-src eco1-checks eco1-checks-scan eco1-checks-reset eco1-checks-fault-rtl eco1-checks-fault-gates \
  eco1-checks-gating

# Release 1.1's layout checks on the ECO, beside the ECO's own sign-off run, whose report and extraction the
# clock tree check and the idle power run read. The floorplan check is left out, because it judges the placed
# database before the clock tree, which the ECO does not touch.
ECO1_SIGNOFF_RUN ?= $(SEU_ROOT)/build/signoff/seu-eco1

eco1-checks-layout: eco1-src
	@$(call eco1_needs_netlist,eco1-checks-layout)
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/layout CHECK_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) \
	  CHECK_SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  check-outline check-copies check-slvt check-macro-slack check-clock-tree check-timing-modes

eco1-idle-power: eco1-src
	@$(call eco1_needs_netlist,eco1-idle-power)
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/idle IDLE_WORK=$(ECO1_CHECK_WORK)/idle \
	  CHECK_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) idle-power

eco1-gating-faults: eco1-src
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/gating_faults GATING_WORK=$(ECO1_CHECK_WORK)/gating_faults \
	  gating-faults

.PHONY: eco1-checks-layout eco1-idle-power eco1-gating-faults

# Timing modes, clock gating checks and untimed endpoints of the ECO's layout, from the flow's extraction
eco1-timing-modes: eco1-src
	@$(call eco1_needs_netlist,eco1-timing-modes)
	@$(ECO1_CHECK) CHECK_WORK=$(ECO1_CHECK_WORK)/timing CHECK_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) check-timing-modes

.PHONY: eco1-timing-modes
