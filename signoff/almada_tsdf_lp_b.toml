# Almada-TSDF low-power derivative, revision B sign-off

include = "signoff/almada_tsdf_lp.limits.toml"

# Patched RTL, written beside the ECO's layout with the bench told to expect revision B
design = "$eco/design_b.json"

# Register clock beside the core clock
# clk_reg is clk_core divided by two outside the block, with rising edges aligned at the pins.
related_clocks = [["clk_core", "clk_reg"]]

# Build folders of the frozen layout and the ECO
[vars]
flow = "build/lp/flow"
eco = "build/lp/flow_eco_b"

[files]
synth = "$eco/synth/almada_tsdf.v"
def = "$eco/eco_b.def"
gds = "$eco/almada_tsdf_b.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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

# Scan pins in functional mode
# The chain ends stay on their pins, so the chip times them at the budget that the constraints give.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Fields that the block never reads
[[allow]]
what = "unread_input"
names = ["pt0_data[58]", "pt0_data[59]", "pt0_data[60]", "pt0_data[61]", "pt0_data[62]", "pt0_data[63]",
         "pt1_data[58]", "pt1_data[59]", "pt1_data[60]", "pt1_data[61]", "pt1_data[62]", "pt1_data[63]"]
reason = "a point is 58 bits wide, and bits 63 to 58 of the point word are ignored (Almada-TSDF specification, Points)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at aligned addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
         "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
         "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper half of a write and its strobes are ignored"

# Responses that never report an error
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY, since an unmapped address reads 0 and ignores writes (Almada-TSDF interface, Registers)"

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
name = ["bank*.u_lane.memory.memory_*/A_DOUT*"]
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
# A whole run checks the kit's extra rules too, and a release leaves them out over 10,000 cells.
# signoff/almada_tsdf_lp_b_deck.toml runs them alone, with the density rules, for a drc run of its own.

# Frozen layout of revision A
# Revision B is a metal-only stepping of revision A: the ECO rewires spares that revision A holds,
# so ports, pins, outline, clock tree, placement and the base layers stay, and the grid's straps on
# TopMetal1 keep their shapes. Metal5 carries both straps and signal wires, so it is left out.
[frozen]
start = "$flow/11_ready.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision B is a metal-only ECO on the routed revision A database, which rewires spares alone, with floorplan, macros, grid, clock tree and every cell frozen"

# ECO budget of the specification
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400

# Truncating lanes under revision B
# The patch is applied from inside the RTL copy, because patch refuses a path through the build
# link.
[[fault]]
name = "truncating_lanes"
build = "patch -p1 -d build/lp/flow_eco_b/rtl_b < tests/cases/revision_b_truncate.patch"
fails = "bench"
