# Almada-TSDF sign-off

include = "signoff/almada_tsdf.limits.toml"
design = "design.json"

# Register clock beside the core clock
# clk_reg is clk_core divided by two outside the block, with rising edges aligned at the pins.
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/synth/almada_tsdf.v"
def = "build/flow/9_route.def"
gds = "build/flow/almada_tsdf.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/almada_tsdf.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/almada_tsdf.sdc"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after placement, so scan_in and scan_out carry the chains only in the layout"

# Reset synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin is sampled as data by its own two-stage reset_sync"

# Reset bypass in scan shift
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin straight to its flops, and the tester drives it on its clock's edge"

# Tester budgets in scan shift
# The tester drives and strobes every pin at 25 MHz, so each port keeps a quarter of the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM read data
[[timing.macro_pin]]
name = ["bank*.u_lane.memory.memory/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a farad value in a pF unit that no wire meets; the SDC holds these pins to 64 fF"

# Block share of the IR-drop limit
# The chip grid's drop to the TopMetal1 pins adds to the block's, so the block keeps half of the
# 3% for itself.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Power from the spread-scene workload
# The window is the run's steady state, as the bench reports it.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Decks
# Over 10,000 cells the extra rules are left out, as at a release.
[decks]
extra_rules = false
