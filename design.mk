# Design choice
# make builds the design of release 1.2. make VARIANT=lp builds the low-power derivative, whose
# bank memories are each two 256x48 SRAMs, from design_lp.json into folders of its own under
# build/lp. The derivative's hand-off views carry the cell name almada_tsdf_lp; its RTL top and its
# layout database keep almada_tsdf, which the testbench instantiates. make VARIANT=140 builds the
# derivative's 140 MHz speed grade from design_140.json into build/140, with the views' cell name
# almada_tsdf_140.
VARIANT ?=
ifeq ($(VARIANT),)
DESIGN_JSON = design.json
BUILD_DIR = build
SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_CELL = almada_tsdf
SIGNOFF_NAME = almada_tsdf
DESIGN_MANIFEST = runs/manifest_1.5.tsv
DOC_PICTURE = doc/layout.png
else ifeq ($(VARIANT),lp)
DESIGN_JSON = design_lp.json
BUILD_DIR = build/lp
SRAM_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
VIEW_CELL = almada_tsdf_lp
SIGNOFF_NAME = almada_tsdf_lp
DESIGN_MANIFEST = runs/manifest_1.5_lp.tsv
DOC_PICTURE = doc/layout_lp.png
# Keep the fill out of the guarded nets' shadow on the neighbouring metal layers only
# On release 1.5's layout the guard holds 5,293 nets, against 1,955 before, and their shadow on
# every layer left TopMetal1 at 23.93%, under the kit's 25%.
FILL_ARGS = --shadow-layers 1
else ifeq ($(VARIANT),140)
DESIGN_JSON = design_140.json
BUILD_DIR = build/140
SRAM_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
VIEW_CELL = almada_tsdf_140
SIGNOFF_NAME = almada_tsdf_140
DESIGN_MANIFEST = runs/manifest_1.5_140.tsv
DOC_PICTURE = doc/layout_140.png
CORE_PERIOD_NS = 7.142
# Keep the derivative's core, and keep the fill out of the guarded nets' shadow on the neighbouring
# metal layers only. At 7.142 ns three times as many nets are guarded as in the derivative, and
# their shadow on every layer left TopMetal1 at 23.7%, under the kit's 25%.
export FLOW_CORE_SIZE = 2546.40 1591.38
FILL_ARGS = --shadow-layers 1
# Time synthesis at 7.5 ns
# Synthesized at 7.142 ns the cells and macros fill the derivative's core to 52.55%, above the
# specification's starting utilization of 52%. At 7.5 ns they fill 52.36%, and the layout is still
# repaired and signed off at 7.142 ns.
SYNTH_PERIOD_NS = 7.5
else
$(error VARIANT is "$(VARIANT)", and must be empty, lp or 140)
endif

# Core clock period
# The constraints read it from the environment, 8.333 ns where it is not set; the register clock
# has twice the period.
CORE_PERIOD_NS ?= 8.333
export CORE_PERIOD_NS
