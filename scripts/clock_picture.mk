# Picture of the clock tree, to stand beside the layout picture, drawn from the final DEF

CLOCK_PICTURE_DEF ?= $(FINAL_RESULTS)/6_final.def
CLOCK_PICTURE ?= $(SEU_ROOT)/doc/images/$(BLOCK)_clock_tree.png
CLOCK_PICTURE_CLOCKS ?= core_clk ahb_hclk
CLOCK_PICTURE_LEFS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
# The drawing takes the layout viewer's Python module, which the plain system Python may lack.
PYTHON_EXE ?= python3
clock_picture = $(PYTHON_EXE) $(SEU_ROOT)/flow/picture_clock.py $(1) $(2) \
  --lefs $(CLOCK_PICTURE_LEFS) --clocks $(CLOCK_PICTURE_CLOCKS)

clock-picture:
	@$(call clock_picture,$(CLOCK_PICTURE_DEF),$(CLOCK_PICTURE))

# The picture on its bad inputs: a layout without clock gates, and one with a gate off every clock tree
clock-picture-cases:
	@$(call check_case,clock_picture_gates,$(call clock_picture,$(CASES)/floorplan_bad.def,\
	  $(CHECK_WORK)/cases/clock_picture_gates.png),'clock gates' clock_picture)
	@$(call check_case,clock_picture_groups,$(call clock_picture,$(CASES)/clock_tree_picture_bad.def,\
	  $(CHECK_WORK)/cases/clock_picture_groups.png),'gate groups' clock_picture)

.PHONY: clock-picture clock-picture-cases
