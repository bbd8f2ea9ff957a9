include = ["signoff/dbf_cluster.limits.toml", "signoff/dbf_cluster_bumps.toml", "signoff/load_$load.toml"]
design = "design.json"

# The top holds four engines and some 50,000 cells of its own: its timing
# audits and deck take several times a block's time.
patience = 4

# The power load is a variant. For the BIST load, -D load=bist and the
# engine's own BIST run in engine_report.
[vars]
load = "filter"
engine_report = "build/signoff/dbf_engine"

[files]
synth = "build/dbf_cluster/synth.v"
def = "build/dbf_cluster/final.def"
gds = "build/dbf_cluster/final.gds"

# MACROS
# Both memories use the kit's Liberty without its power (make macro-views),
# as in the engine, because power.macro_mw gives the whole macro. The kit's
# SRAM view charges 1.345 pJ on each edge of its clock, about 4 mW a macro.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]
lib = "build/macro_views/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = "build/macro_views/fakeregfile_64x64.lib"

[[macro]]
name = "dbf_engine"
lef = "build/dbf_engine/dbf_engine.lef"
gds = "build/dbf_engine/final.gds"
lib = { slow = "build/dbf_engine/dbf_engine_ss.lib", typical = "build/dbf_engine/dbf_engine_tt.lib", fast = "build/dbf_engine/dbf_engine_ff.lib" }
report = "$engine_report/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dbf_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbf_cluster_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dbf_cluster_bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/dbf_cluster_jtag.sdc"]

# POWER
# Power and drop are taken at SS (0.63 V, 100 C), as in the engine, and its
# comment gives the reason and the load margin. The bump feed points come from
# the included list. Each engine copy counts with the power of its own run,
# register files included.
[power]
mode = "func"
corner = "SS"
macro_mw.fakeram_256x128 = 2.5

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; scan_out is tied low in the RTL; the RTL ties the engines' scan inputs to 0 and the stitched chains drive them, which the engines read only while scan_en is 1"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]"]
reason = "the AHB-Lite slave takes word transfers only, so haddr[1:0] select nothing; it treats SEQ and NONSEQ alike, so only htrans[1] is read; hburst and hprot are ignored, as the interface states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain changes clock branch or crosses a partition"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, sampled by the two-flop synchronizer of the reset block"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "released synchronously to hclk by the AHB rule and timed as an hclk input; both samples must be 0 for the slave to be in reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset; TMS is held high while it is released, so the controller stays in Test-Logic-Reset whichever tck edge it meets"

# CLK AND HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.clk_req*", "u_ahb_regs.ctrl_enable*"]
reason = "register request and the enable, into two-flop synchronizers on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.clk_select*"]
reason = "register select, held while the request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_regs.clk_ack*", "u_clk_regs.clk_up*"]
reason = "register acknowledge and the clk domain's out-of-reset flag, into two-flop synchronizers on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_clk_regs.clk_rdata*"]
reason = "read data, held while the acknowledge is high"

# CLK AND TCK
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_req*"]
reason = "BIST start request, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_inject*"]
reason = "inject fields, held from before the start request until its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done*", "u_bist_ctrl.running*", "u_bist_ctrl.start_ack*"]
reason = "BIST done, running and the start acknowledge, into two-flop synchronizers on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_flags*"]
reason = "fail flags, held once done is set and read only at Capture-DR after done is seen"
