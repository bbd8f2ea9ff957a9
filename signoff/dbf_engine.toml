include = ["signoff/dbf_engine.limits.toml", "signoff/load_$load.toml"]
design = "designs/dbf_engine.json"

# The power load is a variant: -D load=bist gives the BIST load.
[vars]
load = "filter"

[files]
synth = "build/dbf_engine/synth.v"
def = "build/dbf_engine/final.def"
gds = "build/dbf_engine/final.gds"

# MACROS
# The register file is timed and measured by a copy of the kit's Liberty
# without its power (make macro-views). The kit's view charges 1.345 pJ on
# every clock edge, about 7.9 mW a macro at 1.47 GHz whether it is accessed
# or not, and power.macro_mw below already stands for the whole macro.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = "build/macro_views/fakeregfile_64x64.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dbf_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbf_engine_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dbf_engine_bist.sdc"]

# PORT BUDGETS
# Pixel ports reach the die pins through one buffer in the top's north band,
# and the other ports meet top registers in the spine.
# Every pixel input arrives through a north-band buffer of the top, at least
# 12 ps at FF, so 10 ps of it (1.5% of the period) is the inputs' hold budget.
[[timing.port]]
name = ["pix_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [1.5, 72.0]
output_pct = [0.0, 72.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rst", "wb_*", "ar_*", "cfg_*", "sts_*", "bist_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch at the end of each chain, where it leaves the engine"

# POWER
# Power and drop are taken at SS (0.63 V, 100 C). The limit is a share of the
# supply, and SS has the lowest supply and the most leakage, so the same grid
# shows its largest drop there. It is also the corner of the clock target.
# The locked drop limits already hold the 1.25 load margin (0.8% here and
# 1.6% at the top make 3% / 1.25), so no [limits] entry tightens them. The
# engine is fed over its M6 block pins and needs no sources.
[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.2
