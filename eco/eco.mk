# Revision B rounding ECO

ECO_B_DIR ?= $(BUILD_DIR)/flow_eco_b
ECO_B_RTL = $(ECO_B_DIR)/rtl_b
ECO_B_BUDGET = 400

.PHONY: eco-b-density eco-b-views eco-b-rtl eco-b-synth eco-b-test eco-b eco-b-count eco-b-count-bad eco-b-gds eco-b-equiv eco-b-signoff

# Revision B patch of the design
# The speed grade's multiply-add already rounds a tie to nearest while round_bias is high, so its
# patch only ties the bias high and sets the revision register.
ECO_B_PATCH = eco/revision_b.patch
ifeq ($(VARIANT),140)
ECO_B_PATCH = eco/revision_b_140.patch
endif

# Copy the frozen RTL and apply the revision B patch
# Every folder of the design's files is copied, so the derivative's copy holds rtl_lp too, and the
# speed grade's also rtl_140. The design description of the copy is written beside it for sign-off.
eco-b-rtl:
	@rm -rf $(ECO_B_RTL)
	@mkdir -p $(ECO_B_RTL)
	cp -r $(RTL_FOLDERS) $(ECO_B_RTL)/
	patch -p1 -d $(ECO_B_RTL) < $(ECO_B_PATCH)
	@printf '%s\n' $(addprefix $(ECO_B_RTL)/,$(RTL_FILES)) > $(ECO_B_DIR)/rtl_b_files.f
	python3 eco/design_b.py $(ECO_B_RTL) $(ECO_B_DIR)/design_b.json --design $(DESIGN_JSON)

# Synthesize the patched RTL as the reference netlist of revision B
eco-b-synth: eco-b-rtl
	$(call content_stage,$(ECO_B_DIR)/synth/synth.stamp,$(SYNTH_SCRIPT) $(SDC_FILES) $(addprefix $(ECO_B_RTL)/,$(RTL_FILES)) tools/tools.mk,$(ECO_B_DIR)/synth/almada_tsdf.v,\
		$(SYNTH) $(SYNTH_SCRIPT) $(ECO_B_DIR)/rtl_b_files.f $(SDC_FILES) $(ECO_B_DIR)/synth $(THREADS) > $(ECO_B_DIR)/synth/synth.log 2>&1)
	@grep "^logic cells" $(ECO_B_DIR)/synth/synth.log

# Run the lane unit test on the patched RTL with the revision B expectations
# The derivative's lane takes its own memory wrapper and SRAM model, and the speed grade's lane
# takes these and its own multiply-add.
UNIT_LANE_SED = -e 's|^rtl/|$(ECO_B_RTL)/rtl/|' -e 's|RM_IHPSG13_1P_512x64_c2_bm_bist\.v|$(SRAM_MASTER).v|'
ifneq ($(filter lp 140,$(VARIANT)),)
UNIT_LANE_SED += -e 's|/rtl/voxel_sram\.v|/rtl_lp/voxel_sram.v|'
endif
ifeq ($(VARIANT),140)
UNIT_LANE_SED += -e 's|/rtl/booth_mul_add\.v|/rtl_140/booth_mul_add.v|'
endif
eco-b-test: eco-b-rtl
	@{ echo '+define+REVISION_B'; sed $(UNIT_LANE_SED) tests/unit/update_lane.f; } > $(ECO_B_DIR)/update_lane_b.f
	$(call unit_run,$(ECO_B_DIR)/update_lane_b.f,update_lane_tb,$(ECO_B_DIR)/update_lane_b.log)

# Apply the ECO to a copy of revision A's final layout
# The ECO rewires spares alone, so its layout gets the fill made around its own wires (eco-b-gds)
# and no other change. The count then fails on any instance added, removed, sized or moved and on
# any fill cell changed.
ECO_B_INPUTS = flow/eco_revision_b.tcl flow/eco_b_rewire.tcl flow/extract.tcl flow/spef_corners.py $(FLOW_COMMON) $(SDC_FILES) \
	$(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_DIR)/10_trial.txt $(FLOW_DIR)/11_ready_spares.txt
eco-b: route
	@mkdir -p $(ECO_B_DIR)
	$(call content_stage,$(ECO_B_DIR)/eco_b.stamp,$(ECO_B_INPUTS),$(ECO_B_DIR)/eco_b.odb,\
		$(FLOW_ENV) ECO_DIR=$(ECO_B_DIR) $(PNR) flow/eco_revision_b.tcl > $(ECO_B_DIR)/eco_b.log 2>&1)
	@grep -E '^eco_b: ([0-9]+ (spares|antenna)|no cell|stage B)|^worst slack|^tns' $(ECO_B_DIR)/eco_b.log
	python3 eco/count_changes.py $(FLOW_DIR)/$(FINAL_STAGE).def $(ECO_B_DIR)/eco_b.def --budget $(ECO_B_BUDGET) \
		--metal-only --list $(ECO_B_DIR)/changes.txt --highlight $(ECO_B_DIR)/highlight.txt

# Count the instances that the ECO added, removed, sized and moved
eco-b-count:
	python3 eco/count_changes.py $(FLOW_DIR)/$(FINAL_STAGE).def $(ECO_B_DIR)/eco_b.def --budget $(ECO_B_BUDGET) \
		--metal-only --list $(ECO_B_DIR)/changes.txt

# Show that the metal-only count fails on a layout that moved a cell
# The copy of the ECO's DEF shifts one spare tie by a site.
eco-b-count-bad:
	@awk 'BEGIN { done = 0 } !done && /spare_tie_0 sg13g2_tielo/ && /PLACED/ { for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 480; done = 1 } } { print }' \
		$(ECO_B_DIR)/eco_b.def > $(ECO_B_DIR)/eco_b_moved.def
	@if python3 eco/count_changes.py $(FLOW_DIR)/$(FINAL_STAGE).def $(ECO_B_DIR)/eco_b_moved.def --budget $(ECO_B_BUDGET) --metal-only; then \
		echo "eco-b-count-bad: the count passed a moved cell"; exit 1; \
	else \
		echo "eco-b-count-bad: the count failed on the moved cell, as it must"; \
	fi

# GDS of the revision B layout, with the fill made around its own wires
eco-b-gds: eco-b
	$(call fill_guard_stage,$(ECO_B_DIR),$(ECO_B_DIR)/eco_b.odb,func,$(FILL_GUARD_SETUP_MARGIN))
	$(call fill_guard_stage,$(ECO_B_DIR),$(ECO_B_DIR)/eco_b.odb,shift,none)
	$(call content_stage,$(ECO_B_DIR)/gds.stamp,flow/gds.py $(ECO_B_DIR)/eco_b.def,$(ECO_B_DIR)/almada_tsdf_b_unfilled.gds,\
		$(GDS_PYTHON) flow/gds.py $(ECO_B_DIR)/eco_b.def $(ECO_B_DIR)/almada_tsdf_b_unfilled.gds > $(ECO_B_DIR)/gds.log 2>&1)
	$(call content_stage,$(ECO_B_DIR)/fill.stamp,flow/fill.py $(ECO_B_DIR)/almada_tsdf_b_unfilled.gds $(ECO_B_DIR)/fill_guard_func.txt $(ECO_B_DIR)/fill_guard_shift.txt,$(ECO_B_DIR)/almada_tsdf_b.gds,\
		$(GDS_PYTHON) flow/fill.py $(ECO_B_DIR)/almada_tsdf_b_unfilled.gds $(ECO_B_DIR)/almada_tsdf_b.gds --guard $(ECO_B_DIR)/fill_guard_func.txt --guard $(ECO_B_DIR)/fill_guard_shift.txt$(if $(FILL_ARGS), $(FILL_ARGS)) > $(ECO_B_DIR)/fill.log 2>&1)
	@grep '^fill: ' $(ECO_B_DIR)/fill.log | tail -9

# Layer density of revision B's filled layout
eco-b-density: eco-b-gds
	$(GDS_PYTHON) scripts/density.py $(ECO_B_DIR)/almada_tsdf_b.gds --before $(ECO_B_DIR)/almada_tsdf_b_unfilled.gds

# Prove the revision B netlist equal to the patched RTL
eco-b-equiv: eco-b eco-b-rtl
	tools/equiv.sh $(ECO_B_DIR)/almada_tsdf_b.v $(ECO_B_DIR)/equiv $(ECO_B_DIR)/rtl_b_files.f $(EQUIV_THREADS)

# Whole sign-off of revision B
eco-b-signoff: eco-b-gds eco-b-synth
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME)_b.toml -D flow=$(FLOW_DIR) -D eco=$(ECO_B_DIR) -j $(THREADS) --out $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)_b

# Hand-off views of revision B
# The same sessions as revision A's views, from the ECO's database.
ECO_B_VIEWS ?= $(BUILD_DIR)/views_b
ECO_B_VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(ECO_B_VIEWS) VIEWS_DATABASE=$(ECO_B_DIR)/eco_b.odb
ECO_B_VIEWS_INPUTS = flow/views.tcl flow/rename_view.py $(FLOW_COMMON) $(SDC_FILES) constraints/almada_tsdf_views.sdc $(ECO_B_DIR)/eco_b.odb
eco-b-views: eco-b-gds
	@mkdir -p $(ECO_B_VIEWS)
	$(call content_stage,$(ECO_B_DIR)/views_block.stamp,$(ECO_B_VIEWS_INPUTS),$(ECO_B_VIEWS)/$(VIEW_CELL).lef,\
		$(ECO_B_VIEWS_ENV) VIEWS_SESSION=block $(PNR) flow/views.tcl > $(ECO_B_DIR)/views_block.log 2>&1)
	$(call content_stage,$(ECO_B_DIR)/views_slow.stamp,$(ECO_B_VIEWS_INPUTS),$(ECO_B_VIEWS)/$(VIEW_CELL)_slow.lib,\
		$(ECO_B_VIEWS_ENV) VIEWS_SESSION=slow $(PNR) flow/views.tcl > $(ECO_B_DIR)/views_slow.log 2>&1)
	$(call content_stage,$(ECO_B_DIR)/views_typ.stamp,$(ECO_B_VIEWS_INPUTS),$(ECO_B_VIEWS)/$(VIEW_CELL)_typ.lib,\
		$(ECO_B_VIEWS_ENV) VIEWS_SESSION=typ $(PNR) flow/views.tcl > $(ECO_B_DIR)/views_typ.log 2>&1)
	$(call content_stage,$(ECO_B_DIR)/views_fast.stamp,$(ECO_B_VIEWS_INPUTS),$(ECO_B_VIEWS)/$(VIEW_CELL)_fast.lib,\
		$(ECO_B_VIEWS_ENV) VIEWS_SESSION=fast $(PNR) flow/views.tcl > $(ECO_B_DIR)/views_fast.log 2>&1)
	$(call content_stage,$(ECO_B_DIR)/views_gds.stamp,flow/rename_view.py $(ECO_B_DIR)/almada_tsdf_b.gds,$(ECO_B_VIEWS)/$(VIEW_CELL).gds,\
		$(call view_gds,$(ECO_B_DIR)/almada_tsdf_b.gds,$(ECO_B_VIEWS)/$(VIEW_CELL).gds))
	@grep '^worst slack' $(ECO_B_DIR)/views_slow.log $(ECO_B_DIR)/views_typ.log $(ECO_B_DIR)/views_fast.log
	python3 scripts/check_views.py $(CHECK_VIEWS_CELL) --views $(ECO_B_VIEWS) --def $(ECO_B_DIR)/eco_b.def --gds $(ECO_B_DIR)/almada_tsdf_b.gds

# Show that the views check fails on a bad view of each kind in revision B
.PHONY: eco-b-check-views-bad
eco-b-check-views-bad: eco-b-views
	@$(MAKE) --no-print-directory check_views_bad_run VIEWS_DIR=$(ECO_B_VIEWS) VIEWS_DEF=$(ECO_B_DIR)/eco_b.def \
		VIEWS_BAD_DIR=$(BUILD_DIR)/views_work/bad_b

# Timing models of revision B against its flat block
.PHONY: eco-b-model-compare
eco-b-model-compare: eco-b-views
	@$(MAKE) --no-print-directory model_compare_run VIEWS_DIR=$(ECO_B_VIEWS) MODEL_COMPARE_DIR=$(BUILD_DIR)/views_work/model_compare_b


# Timing of revision B with its metal fill extracted as grounded shapes
.PHONY: eco-b-fill-timing
eco-b-fill-timing: eco-b-gds
	@$(MAKE) --no-print-directory fill_timing_run FILL_TIMING_DEF=$(ECO_B_DIR)/eco_b.def \
		FILL_TIMING_GDS=$(ECO_B_DIR)/almada_tsdf_b.gds FILL_TIMING_DIR=$(BUILD_DIR)/fill_timing/b FILL_TIMING_LABEL=B

# Picture of revision B's change over revision A's layout, for its run record
# The rewired spares and cells are highlighted in the first colour and the nets with changed pins in
# the second; the other wires are not drawn.
.PHONY: eco-b-picture
eco-b-picture: eco-b
	$(FLOW_ENV) PICTURE_DEF=$(ECO_B_DIR)/eco_b.def PICTURE_PNG=runs/layout_b.png PICTURE_WIDTH=1800 \
		PICTURE_HIGHLIGHT=$(ECO_B_DIR)/highlight.txt PICTURE_WIRES=0 $(IMAGE) flow/picture.tcl > $(ECO_B_DIR)/picture.log 2>&1
	@grep '^picture:' $(ECO_B_DIR)/picture.log

# Base layers of both delivered GDS files
# Sign-off's [frozen] base_layers compares the databases (the same cells in the same places); this
# compares the delivered GDS files themselves on every layer below Metal1, fill included.
.PHONY: base-layers base-layers-bad
base-layers: views eco-b-views
	$(GDS_PYTHON) scripts/base_layers.py $(VIEWS_DIR)/$(VIEW_CELL).gds $(ECO_B_VIEWS)/$(VIEW_CELL).gds --top $(VIEW_CELL)

# Show that the comparison fails on a GDS whose Activ differs by one box
# The 1 um box stands 2 um inside the die's south-west corner, outside the core, where no Activ is.
base-layers-bad: eco-b-gds
	@$(GDS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.cell("almada_tsdf"); box = top.bbox(); x = box.left + 2000; y = box.bottom + 2000; \
		top.shapes(layout.layer(1, 0)).insert(db.Box(x, y, x + 1000, y + 1000)); layout.write(sys.argv[2])' \
		$(ECO_B_DIR)/almada_tsdf_b.gds $(ECO_B_DIR)/base_layers_bad.gds
	@if $(GDS_PYTHON) scripts/base_layers.py $(FLOW_DIR)/almada_tsdf.gds $(ECO_B_DIR)/base_layers_bad.gds > $(ECO_B_DIR)/base_layers_bad.log 2>&1; then \
		cat $(ECO_B_DIR)/base_layers_bad.log; echo "base-layers-bad: the comparison passed a GDS with an added Activ box"; exit 1; \
	elif grep -q '^base_layers: Activ 1/0 differs' $(ECO_B_DIR)/base_layers_bad.log; then \
		grep '^base_layers: \(Activ 1/0 differs\|FAIL\)' $(ECO_B_DIR)/base_layers_bad.log; \
		echo "base-layers-bad: the comparison failed on the added Activ box, as it must"; \
	else \
		cat $(ECO_B_DIR)/base_layers_bad.log; echo "base-layers-bad: the comparison failed for another reason"; exit 1; \
	fi

# Does sign-off's [frozen] base_layers read the GDS?
# Sign-off's frozen check runs on a copy of revision B's configuration whose GDS is the one with the
# added Activ box (base-layers-bad). A pass means that the check reads the databases alone.
.PHONY: frozen-gds-probe
frozen-gds-probe: base-layers-bad
	@sed -e 's|^gds = .*|gds = "$$eco/base_layers_bad.gds"|' -e '0,/^design = /s||name = "frozen_gds_probe"\n&|' \
		signoff/almada_tsdf_b.toml > $(ECO_B_DIR)/frozen_gds_probe.toml
	@grep -q 'base_layers_bad.gds' $(ECO_B_DIR)/frozen_gds_probe.toml
	-$(SIGNOFF) run $(ECO_B_DIR)/frozen_gds_probe.toml -D flow=$(FLOW_DIR) -D eco=$(ECO_B_DIR) --only frozen \
		--out $(BUILD_DIR)/signoff_probe/frozen_gds > $(ECO_B_DIR)/frozen_gds_probe.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR)  frozen|^SIGNOFF' $(ECO_B_DIR)/frozen_gds_probe.log
