# Design choice
# make builds the design of release 1.2. make VARIANT=lp builds the low-power derivative, whose
# bank memories are each two 256x48 SRAMs, from design_lp.json into folders of its own under
# build/lp. The derivative's hand-off views carry the cell name almada_tsdf_lp; its RTL top and its
# layout database keep almada_tsdf, which the testbench instantiates.
VARIANT ?=
ifeq ($(VARIANT),)
DESIGN_JSON = design.json
BUILD_DIR = build
SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_CELL = almada_tsdf
SIGNOFF_NAME = almada_tsdf
DESIGN_MANIFEST = runs/manifest_1.2.tsv
DOC_PICTURE = doc/layout.png
else ifeq ($(VARIANT),lp)
DESIGN_JSON = design_lp.json
BUILD_DIR = build/lp
SRAM_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
VIEW_CELL = almada_tsdf_lp
SIGNOFF_NAME = almada_tsdf_lp
DESIGN_MANIFEST = runs/manifest_1.3.tsv
DOC_PICTURE = doc/layout_lp.png
else
$(error VARIANT is "$(VARIANT)", and must be empty or lp)
endif
