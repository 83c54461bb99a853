include = ["signoff/seu16.limits.toml", "signoff/seu16.power.toml"]
design = "designs/seu16.json"
# The full run searches from each of 1,847 ports in three modes; seu's 2,295 took about an hour a mode.
patience = 8

# The flow's work folder; -D flow=... judges another
[vars]
flow = "build/flow_seu16"

[files]
synth = "$flow/synth/seu16.v"
def = "$flow/results/asap7/seu16/eco/6_final.def"
gds = "$flow/results/asap7/seu16/eco/6_final.gds"

# SRAM models: the kit's 256x32 model ORs writes into the old word, and its 32x46 model has the wrong ports.
# Views: the kit's, less their placeholder internal power (flow/macro_views.py), since [power] adds the
# specification's estimate to each macro.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = "build/macro_views/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]
lib = "build/macro_views/fakeregfile_32x46.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seu_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/seu_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seu_shift.sdc"]

# Port drivers and loads, as the integration notes state them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Power is recorded for seu16, with no goal. Macro figures are the specification's estimates, since the models
# carry no power.
[power]
mode = "func"
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_32x46 = 0.9

# Crossings between core_clk and ahb_hclk, all in the AHB slave
[[crossing]]
scheme = "synchroniser"
from = ["u_seu.u_ahb.request", "u_seu.u_ahb.ack", "u_seu.u_ahb.core_ready"]
reason = "request and acknowledge of the register handshake, and the core side's ready flag, each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_seu.u_ahb.u_core_reset_sync.stage1"]
reason = "the core reset is synchronized into ahb_hclk, so the slave answers ERROR while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_seu.u_ahb.u_ahb_reset_sync.stage1"]
reason = "the AHB reset is synchronized into core_clk, so the core side drops a request left open by it"

[[crossing]]
scheme = "reset"
from = ["u_seu.u_ahb.u_core_reset_sync.q"]
reason = "the synchronized core reset clears the AHB side's link state"

[[crossing]]
scheme = "qualified"
from = ["u_seu.u_ahb.held_addr", "u_seu.u_ahb.held_write", "u_seu.u_ahb.held_wdata"]
to = ["u_seu.u_ahb.reg_addr", "u_seu.u_ahb.reg_write", "u_seu.u_ahb.reg_wdata"]
reason = "held on ahb_hclk while the request is up, and copied on core_clk only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_seu.u_ahb.held_rdata"]
to = ["u_seu.u_ahb.ahb_hrdata"]
reason = "held on core_clk while the acknowledge is up, and taken on ahb_hclk only once the synchronized acknowledge has risen"

# Inputs with nothing to read them
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ and NONSEQ alike, and no register has a field in write data bits 2, 3 or 24 to 31"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take their test enable from scan_en and need no test mode; the port is kept for the core's test controller"

# Hand-off views that integration reads, each equal to the one that make views has just built
[[rebuilt]]
committed = "views/seu16.lef"
built = "build/views_seu16/seu16.lef"

[[rebuilt]]
committed = "views/seu16_slow.lib"
built = "build/views_seu16/seu16_slow.lib"

[[rebuilt]]
committed = "views/seu16_fast.lib"
built = "build/views_seu16/seu16_fast.lib"

[[rebuilt]]
committed = "views/seu16_func.sdc"
built = "build/views_seu16/seu16_func.sdc"

[[rebuilt]]
committed = "views/seu16_bist.sdc"
built = "build/views_seu16/seu16_bist.sdc"

[[rebuilt]]
committed = "views/seu16_shift.sdc"
built = "build/views_seu16/seu16_shift.sdc"

[[rebuilt]]
committed = "views/seu16_pins.csv"
built = "build/views_seu16/seu16_pins.csv"

# Clock gating faults of the design review, each planted in the shared RTL and caught by the gating testbench at
# 16 lanes
[[fault]]
name = "edge 3 registers on a compare gate (DR-21)"
patch = "tests/faults/gating_dr21.patch"
command = "make gating-tests BLOCK=seu16 GATING_TESTS='srst_tr trt_tr tr_parity'"
says = "FAIL srst_tr"

[[fault]]
name = "store front on the head gate (DR-22)"
patch = "tests/faults/gating_dr22.patch"
command = "make gating-tests BLOCK=seu16 GATING_TESTS='tr_first tr_idle'"
says = "FAIL tr_first"

[[fault]]
name = "iss_ready on the control gate (DR-23)"
patch = "tests/faults/gating_dr23.patch"
command = "make gating-tests BLOCK=seu16 GATING_TESTS='issue_reset issue_b2b'"
says = "FAIL issue_reset"

[[fault]]
name = "scan stage gated for CUSE, SRST and TRT only (DR-26)"
patch = "tests/faults/gating_dr26.patch"
command = "make gating-tests BLOCK=seu16 GATING_TESTS='srst_tr tr_parity'"
says = "FAIL srst_tr"

# First-failure registers, each fault planted in the RTL and caught by their tests
[[fault]]
name = "register file without the first-failure registers"
patch = "tests/faults/first_failure_no_regs.patch"
command = "make first-failure-tests BLOCK=seu16 FIRST_FAILURE_TESTS='id two_checks'"
says = "FAIL two_checks"

[[fault]]
name = "first-failure registers on a gate without the register access"
patch = "tests/faults/first_failure_gate.patch"
command = "make first-failure-tests BLOCK=seu16 FIRST_FAILURE_TESTS='idle_clear'"
says = "FAIL idle_clear"
