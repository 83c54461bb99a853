# ECO 1 on release 1.1's routed database: synthesis of the patched copy, the layout ECO, its equivalence and views

ECO1_WORK := $(SEU_ROOT)/build/eco1
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/seu/eco1
ECO1_SYNTH_NETLIST := $(ECO1_WORK)/synth/seu.v
ECO1_SYNTH_STAGES := $(ECO1_WORK)/synth/stages

# Synthesis of the patched copy, with release 1.1's script and settings
# It gives the netlist that sign-off proves the ECO's layout against. Like the copy, it is redone only when the
# content of its inputs moves.
ECO1_SYNTH_STAMP := $(ECO1_WORK)/synth/inputs.stamp

eco1-synth-stamp: eco1-src
	@mkdir -p $(ECO1_WORK)/synth
	@cat $(ECO1_RTL_SOURCES) $(FLOW_SDC) $(wildcard $(SEU_ROOT)/constraints/*.sdc) $(SYNTH_SCRIPT) \
	  $(SEU_ROOT)/flow/flow.mk | sha256sum > $(ECO1_SYNTH_STAMP).new
	@if cmp -s $(ECO1_SYNTH_STAMP).new $(ECO1_SYNTH_STAMP); then rm $(ECO1_SYNTH_STAMP).new; \
	  else mv $(ECO1_SYNTH_STAMP).new $(ECO1_SYNTH_STAMP); fi

$(ECO1_SYNTH_STAMP): eco1-synth-stamp

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_STAMP)
	SYNTH_TOP=seu SYNTH_SOURCES="$(ECO1_RTL_SOURCES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(ECO1_WORK)/synth \
	SYNTH_STAGES=$(ECO1_SYNTH_STAGES) \
	$(SYNTH) > $(ECO1_WORK)/synth/synth.log 2>&1 || { tail -20 $(ECO1_WORK)/synth/synth.log; exit 1; }
	mv $@.tmp $@

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Start database
# The ECO starts from release 1.1's final routed database, which make rebuilds from the frozen files. Its DEF
# must equal the DEF of layout run 16, whose hash eco/start.md5 holds, or the ECO does not start.
$(ECO1_WORK)/start.md5: $(ECO_RESULTS)/6_final.odb $(SEU_ROOT)/eco/start.md5
	mkdir -p $(ECO1_WORK)
	cd $(ECO_RESULTS) && md5sum --check --strict $(SEU_ROOT)/eco/start.md5
	cd $(ECO_RESULTS) && md5sum 6_final.def 6_final.odb 6_final.v > $@

# Layout ECO
# The stage stops on any error of its script: a router violation, an unplaced cell, a chain over its limit or a
# start cell moved. The flow's final report and GDS merge then run on its result.
ECO1_HOLD_MARGIN_PS ?= 5

$(ECO1_RESULTS)/6_final.odb: $(ECO1_WORK)/start.md5 $(SEU_ROOT)/flow/eco1.tcl $(SEU_ROOT)/flow/config.mk
	mkdir -p $(ECO1_RESULTS)
	rm -f $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_final.*
	$(ORFS) FLOW_VARIANT=eco1 ECO1_START=$(ECO_RESULTS) ECO1_HOLD_BUFFER=HB1xp67_ASAP7_75t_R \
	  ECO1_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) \
	  RUN_SCRIPT=$(SEU_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 run > $(ECO1_WORK)/layout.log 2>&1
	test -f $(ECO1_RESULTS)/6_1_fill.odb || { tail -20 $(ECO1_WORK)/layout.log; exit 1; }
	grep -E "^==|^ECO 1|^scan|hold patches|router violations|core reset|clock:" $(ECO1_WORK)/layout.log
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds >> $(ECO1_WORK)/layout.log 2>&1 \
	  && cp -p $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc || { rm -f $@; exit 1; }
	touch $@

eco1-layout: $(ECO1_RESULTS)/6_final.odb

# Equivalence of the ECO's routed netlist and the patched RTL
eco1-equivalence: $(ECO1_RESULTS)/6_final.odb $(ECO1_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence FINAL_RESULTS=$(ECO1_RESULTS) RTL_SOURCES="$(ECO1_RTL_SOURCES)" \
	  SYNTH_STAGES=$(ECO1_SYNTH_STAGES) EQUIV_WORK=$(ECO1_WORK)/equivalence

# Hand-off views of the ECO's block
ECO1_VIEWS_DIR := $(ECO1_WORK)/views

eco1-views: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views FINAL_RESULTS=$(ECO1_RESULTS) VIEWS_DIR=$(ECO1_VIEWS_DIR) \
	  VIEW_SDC_DIR=$(ECO1_WORK)/views_sdc VIEW_SIGNOFF_REPORT=$(SEU_ROOT)/build/signoff/seu-eco1/report.json

eco1-views-commit: eco1-views
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_VIEWS_DIR)/,seu_slow.lib seu_fast.lib $(foreach mode,$(VIEW_MODES),seu_$(mode).sdc)) views/eco1/

.PHONY: eco1-synth-stamp eco1-synth eco1-layout eco1-equivalence eco1-views eco1-views-commit

# The README's layout picture of release 1.2, with the ECO's cells marked
eco1-picture: $(ECO1_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO1_RESULTS)/6_final.def FLOW_PICTURE=$(ECO1_WORK)/layout.png \
	FLOW_PICTURE_RESOLUTION=0.25 PLATFORM_DIR=$(PLATFORM_DIR) \
	$(VIEWER_EXE) -exit -no_init $(SEU_ROOT)/flow/picture_eco1.tcl > $(ECO1_WORK)/picture.log 2>&1
	python3 $(SEU_ROOT)/flow/picture_mark.py $(ECO1_RESULTS)/6_final.def $(ECO1_WORK)/layout.png \
	  $(SEU_ROOT)/doc/images/seu_eco1_layout.png 'u_regs.*_first_*' 'eco1_*'

.PHONY: eco1-picture
