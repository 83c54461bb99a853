# SEU: RTL to GDS, hand-off views and checks

SEU_ROOT := $(abspath .)
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/seu.toml
ECO1_SIGNOFF_CONFIG := signoff/seu_eco1.toml
SIGNOFF_THREADS ?= 8
# The whole run's options in make signoff: a release by default, or --record in place of --release after a change
# that moves the main figures, since a release compares them with the record and cannot write it
SIGNOFF_FLAGS ?= --release

include flow/flow.mk
-include scripts/checks.mk
-include scripts/fault.mk
-include scripts/idle_power.mk
-include scripts/gating.mk
-include eco/eco1.mk
-include flow/eco1.mk
-include scripts/eco1_tests.mk

.DEFAULT_GOAL := help

help:
	@echo "make ci         what CI runs: testbench, flow to GDS, sign-off in parts, early sign-off, checks, equivalence,"
	@echo "                then ECO 1 with its tests and equivalence"
	@echo "make signoff    clean rebuild of release 1.1 to GDS, ECO 1 on it, views, the whole sign-off run of ECO 1 as a"
	@echo "                release and the project's own checks"
	@echo "make eco1-src | eco1-synth | eco1-layout | eco1-views | eco1-tests | eco1-checks | eco1-equivalence"
	@echo "make synth | floorplan | place | cts | route | finish | eco | views | views-commit | fault-inject"
	@echo "make gating-tests | gating-faults | idle-power"

# Content stamps
# Each layout stage is redone when the content of its scripts changes, not their dates: the stamp below holds a
# hash of a stage's inputs, and a changed hash removes that stage's results and all later ones.
STAMPS := $(FLOW_WORK)/stamps
STAGE_INPUTS_2 := flow/config.mk flow/floorplan.tcl flow/geometry.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl \
  flow/pdn.tcl flow/scan_swap.tcl $(wildcard flow/outline.mk) $(wildcard constraints/*.sdc)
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

# What CI runs
CI_OUT := build/signoff
ci: ci-function ci-layout ci-early ci-checks ci-equivalence ci-eco1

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
ci-checks: checks checks-cases fault-inject fault-inject-case gating-tests gating-faults idle-power idle-power-cases

ci-equivalence: equivalence

# ECO 1 after the frozen flow: its layout, the function part of its sign-off, the timing modes and chains of its
# layout, the equivalence of its netlist and its own tests on the patched RTL and on the routed netlist
ci-eco1: macro-views
	$(MAKE) eco1-layout eco1-synth
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(CI_OUT)/ci-eco1
	$(MAKE) eco1-timing-modes
	$(MAKE) eco1-equivalence
	$(MAKE) eco1-tests
	$(MAKE) eco1-tests ECO1_TEST_NETLIST=$(ECO1_RESULTS)/6_final.v

# Sign-off of release 1.2 from a clean checkout, as a release. Release 1.1's database is rebuilt from the frozen
# files and must equal layout run 16's, ECO 1 is made on it, and the ECO's views come before its whole sign-off
# run, since sign-off holds the committed ones equal to them. Release 1.1's own whole run is not repeated: its
# database is rebuilt byte for byte, and the ECO's frozen check holds the layout to it.
signoff:
	rm -rf $(FLOW_WORK) build/eco1
	$(MAKE) finish
	$(MAKE) eco macro-views
	$(MAKE) eco1-layout eco1-synth
	$(MAKE) eco1-views
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) eco1-equivalence eco1-tests eco1-checks eco1-checks-layout eco1-idle-power eco1-gating-faults
	$(MAKE) eco1-tests ECO1_TEST_NETLIST=$(ECO1_RESULTS)/6_final.v

# Release 1.1's sign-off, as its release run made it
signoff-release-1.1:
	rm -rf $(FLOW_WORK)
	$(MAKE) finish
	$(MAKE) eco macro-views
	$(MAKE) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks fault-inject gating-tests gating-faults idle-power

.PHONY: macro-views help layout-stamps ci ci-function ci-layout ci-early ci-checks ci-equivalence ci-eco1 signoff \
  signoff-release-1.1

# The README's layout picture, drawn from the final DEF
picture: $(FINAL_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_RESULTS)/6_final.def FLOW_PICTURE=$(SEU_ROOT)/doc/images/seu_layout.png \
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
