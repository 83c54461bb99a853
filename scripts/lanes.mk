# Elaboration of the SEU at legal and illegal lane counts

SEU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LANES_WORK ?= $(SEU_ROOT)/build/lanes
LANES_TIMEOUT ?= 300
LANES_RTL ?= $(SEU_ROOT)/rtl/seu_pkg.sv $(filter-out %/seu_pkg.sv,$(wildcard $(SEU_ROOT)/rtl/*.sv))
# The RTL instantiates the kit's clock gate and the two macros.
LANES_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(wildcard $(SEU_ROOT)/tb/models/*.sv)
LANES_REFUSED := 24 8
lanes_message = seu: LANES is $(1), but only 16 and 32 lanes are supported

# An illegal count passes only when elaboration exits non-zero and the log holds the design's own message, so
# that a missing file or a crash in the tool does not pass as the refusal
lanes_refused = log=$(LANES_WORK)/lanes_$(1).log; \
  printf '%s\n' $(LANES_RTL) $(LANES_MODELS) $(SEU_ROOT)/tests/cases/lanes_$(1).sv > $(LANES_WORK)/lanes_$(1).f; \
  timeout $(LANES_TIMEOUT) $(call elaborate,$(LANES_WORK)/lanes_$(1).f,seu_lanes_$(1)) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then \
    echo "FAIL lanes $(1): elaboration took it, log in $$log"; false; \
  elif ! grep -q "$(call lanes_message,$(1))" $$log; then \
    echo "FAIL lanes $(1): elaboration failed (exit $$status) without the lane message, log in $$log"; false; \
  else \
    echo "PASS lanes $(1): refused as expected (exit $$status)"; \
  fi

# A legal count is elaborated at its own top and must come through clean
lanes_taken = log=$(LANES_WORK)/lanes_$(1).log; \
  printf '%s\n' $(LANES_RTL) $(LANES_MODELS) > $(LANES_WORK)/lanes_$(1).f; \
  timeout $(LANES_TIMEOUT) $(call elaborate,$(LANES_WORK)/lanes_$(1).f,$(2)) > $$log 2>&1; status=$$?; \
  if [ $$status -ne 0 ]; then \
    echo "FAIL lanes $(1): elaboration of $(2) failed (exit $$status), log in $$log"; false; \
  else \
    echo "PASS lanes $(1): $(2) elaborated"; \
  fi

lanes-cases:
	@test -n '$(value elaborate)' || { echo "FAIL lanes-cases: tools/flow.mk defines no elaborate"; exit 1; }
	@test -n '$(findstring _RVT_TT_,$(LANES_MODELS))' || { echo "FAIL lanes-cases: no cell models in $(PLATFORM_DIR)"; exit 1; }
	@for file in $(LANES_RTL) $(LANES_MODELS) $(foreach lanes,$(LANES_REFUSED),$(SEU_ROOT)/tests/cases/lanes_$(lanes).sv); do \
	  test -f $$file || { echo "FAIL lanes-cases: no $$file"; exit 1; }; \
	done
	@mkdir -p $(LANES_WORK)
	@failed=0; runs=0; \
	for lanes in $(LANES_REFUSED); do \
	  runs=$$((runs + 1)); \
	  ( $(call lanes_refused,$$lanes) ) || failed=$$((failed + 1)); \
	done; \
	runs=$$((runs + 2)); \
	( $(call lanes_taken,32,seu) ) || failed=$$((failed + 1)); \
	( $(call lanes_taken,16,seu16) ) || failed=$$((failed + 1)); \
	echo "lanes-cases: $$((runs - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: lanes-cases
