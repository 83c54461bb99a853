# SEU: RTL to GDS, hand-off views and checks

SEU_ROOT := $(abspath .)
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(BLOCK).toml
SIGNOFF_THREADS ?= 8
# The whole run's options in make signoff: a release by default, or --record in place of --release after a change
# that moves the main figures, since a release compares them with the record and cannot write it
SIGNOFF_FLAGS ?= --release

include flow/flow.mk
-include scripts/checks.mk
-include scripts/fault.mk
-include scripts/idle_power.mk
-include scripts/gating.mk
-include scripts/gating_gates.mk
-include scripts/clock_picture.mk
-include scripts/first_failure.mk
-include scripts/lanes.mk
-include scripts/bench.mk

.DEFAULT_GOAL := help

help:
	@echo "make ci         what CI runs: testbench, flow to GDS, sign-off in parts, early sign-off, checks, the"
	@echo "                first-failure and gated clock tests on the RTL and the routed netlist, equivalence"
	@echo "make signoff    clean rebuild to GDS, views, the whole sign-off run as a release and the project's own checks"
	@echo "make synth | floorplan | place | cts | route | finish | eco | views | views-commit | fault-inject"
	@echo "make gating-tests | gating-faults | gating-gates-tests | first-failure-tests | idle-power"

# Content stamps
# Each layout stage is redone when the content of its scripts changes, not their dates: the stamp below holds a
# hash of a stage's inputs, and a changed hash removes that stage's results and all later ones.
STAMPS := $(FLOW_WORK)/stamps
STAGE_INPUTS_2 := flow/config.mk flow/floorplan.tcl flow/geometry.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl \
  flow/pdn.tcl flow/scan_swap.tcl $(wildcard $(OUTLINE_FILE)) $(wildcard constraints/*.sdc)
STAGE_INPUTS_3 := $(wildcard flow/gates.tcl flow/global_place_post.tcl flow/scan.tcl flow/place_*.tcl)
STAGE_INPUTS_4 := $(wildcard flow/cts*.tcl)
STAGE_INPUTS_5 := $(wildcard flow/route*.tcl flow/grt*.tcl)
STAGE_INPUTS_6 := $(wildcard flow/final*.tcl)

layout-stamps:
	@mkdir -p $(STAMPS) $(FLOW_RESULTS)
	@for stage in 2 3 4 5 6; do \
	  case $$stage in \
	    2) inputs="$(STAGE_INPUTS_2)";; 3) inputs="$(STAGE_INPUTS_3)";; 4) inputs="$(STAGE_INPUTS_4)";; \
	    5) inputs="$(STAGE_INPUTS_5)";; 6) inputs="$(STAGE_INPUTS_6)";; \
	  esac; \
	  hash=$$(cat $$inputs /dev/null | sha256sum | cut -c1-16); \
	  if [ "$$(cat $(STAMPS)/stage$$stage 2>/dev/null)" != "$$hash" ]; then \
	    echo "stage $$stage inputs changed: its results are redone"; \
	    for later in $$(seq $$stage 6); do rm -f $(FLOW_RESULTS)/$${later}_*; done; \
	    echo $$hash > $(STAMPS)/stage$$stage; \
	  fi; \
	done

floorplan place cts route finish: layout-stamps

# Sign-off views of the SRAMs, without the kit's placeholder power
MACRO_VIEWS := $(addprefix build/macro_views/,fakeram7_256x32.lib fakeregfile_32x46.lib)

build/macro_views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_views.py
	mkdir -p $(dir $@)
	python3 flow/macro_views.py $< $@

macro-views: $(MACRO_VIEWS)

# What CI runs: both blocks side by side, each into its own log, then the checks that stand for both
CI_OUT = build/signoff/$(BLOCK)-ci
# Each block's own steps run in order, one make each; the SRAM views that both read are made first.
ci: macro-views
	$(MAKE) -j 2 $(addprefix ci-,$(BLOCKS))
	$(MAKE) ci-shared

$(addprefix ci-,$(BLOCKS)): ci-%:
	@mkdir -p build
	@$(MAKE) -j 1 BLOCK=$* ci-block > build/ci-$*.log 2>&1; status=$$?; \
	  echo "== $* (exit $$status, log in build/ci-$*.log)"; tail -40 build/ci-$*.log; exit $$status

ci-block: ci-function ci-layout ci-early ci-checks ci-equivalence

ci-shared: lanes-cases bench-r13 bench-r13-case clock-picture-cases

ci-function: macro-views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-function

ci-layout: macro-views
	$(MAKE) finish
	$(MAKE) eco
	$(MAKE) $(FLOW_WORK)/placed.def
	$(MAKE) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) \
	  --only placement,macros,grid,routing,slack,power,rebuilt --out $(CI_OUT)/ci-layout

ci-early: $(FLOW_WORK)/placed.def macro-views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_WORK)/placed.def --out $(CI_OUT)/ci-early

# The clock tree check takes its extraction and the power figure from the layout part's run.
ci-checks: CHECK_SIGNOFF_RUN = $(SEU_ROOT)/$(CI_OUT)/ci-layout
ci-checks: checks checks-cases fault-inject fault-inject-case gating-tests gating-faults idle-power idle-power-cases \
  gating-gates-tests gating-gates-fault
	$(MAKE) first-failure-tests
	$(MAKE) first-failure-tests FIRST_FAILURE_NETLIST=$(FINAL_RESULTS)/6_final.v

ci-equivalence: equivalence

# Sign-off from a clean checkout, as a release, of both blocks side by side. The views come before the whole
# run, since sign-off holds the committed ones equal to them.
signoff: macro-views
	$(MAKE) -j 2 $(addprefix signoff-,$(BLOCKS))

$(addprefix signoff-,$(BLOCKS)): signoff-%:
	@mkdir -p build
	@$(MAKE) -j 1 BLOCK=$* signoff-block > build/signoff-$*.log 2>&1; status=$$?; \
	  echo "== $* (exit $$status, log in build/signoff-$*.log)"; tail -40 build/signoff-$*.log; exit $$status

signoff-block:
	rm -rf $(FLOW_WORK)
	$(MAKE) finish
	$(MAKE) eco macro-views
	$(MAKE) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks fault-inject gating-tests gating-faults idle-power gating-gates-tests gating-gates-fault
	$(MAKE) first-failure-tests
	$(MAKE) first-failure-tests FIRST_FAILURE_NETLIST=$(FINAL_RESULTS)/6_final.v

.PHONY: macro-views help layout-stamps ci ci-block ci-shared ci-function ci-layout ci-early ci-checks ci-equivalence \
  signoff signoff-block $(addprefix ci-,$(BLOCKS)) $(addprefix signoff-,$(BLOCKS))

# The README's layout picture, drawn from the final DEF
picture: $(FINAL_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_RESULTS)/6_final.def FLOW_PICTURE=$(SEU_ROOT)/doc/images/$(BLOCK)_layout.png \
	FLOW_PICTURE_RESOLUTION=0.25 PLATFORM_DIR=$(PLATFORM_DIR) \
	$(VIEWER_EXE) -exit -no_init $(SEU_ROOT)/flow/picture.tcl > $(FLOW_WORK)/picture_final.log 2>&1

.PHONY: picture

# The BIST memory map for the test team, from the final DEF
bist-map: $(FINAL_RESULTS)/6_final.odb
	python3 scripts/bist_map.py $(FINAL_RESULTS)/6_final.def doc/bist_map.rst

.PHONY: bist-map

# The hand-off views that integration reads, the pin order among them, copied into views/ to be committed
views-commit pin-order: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/

.PHONY: views-commit pin-order
