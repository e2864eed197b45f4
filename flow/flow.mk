# Flow targets

SYNTH_DIR ?= $(BUILD_DIR)/synth
FLOW_DIR ?= $(BUILD_DIR)/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/almada_tsdf.v
SDC_FILES = constraints/almada_tsdf.sdc
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_THREADS=$(THREADS) EXTRACT_COMMAND='$(EXTRACT)' \
	FLOW_DESIGN=$(DESIGN_JSON) FLOW_SRAM=$(SRAM_MASTER) FLOW_VIEW_CELL=$(VIEW_CELL)
FLOW_COMMON = flow/settings.tcl flow/eco_b_rewire.tcl flow/split_nets.py flow/flow.mk tools/tools.mk design.mk

.PHONY: synth floorplan place route gds fill-timing density density-bad manifest correlation fill-timing views check-views-bad picture final-picture doc-picture clock-report check-floorplan check-floorplan-bad early FORCE

# Redo a stage only when the content of its inputs changes
# The stamp holds the command and the inputs' sha256 sums. It is rewritten only after the stage
# succeeds, so a failed or interrupted stage runs again next time.
# $(1) is the stamp, $(2) the inputs, $(3) the output that must exist, $(4) the command.
define content_stage
	@mkdir -p $(dir $(1))
	@{ echo '$(4)'; sha256sum $(2); } > $(1).new
	@if [ -f $(3) ] && cmp -s $(1).new $(1); then \
		echo "$(notdir $(1)): inputs unchanged"; \
		rm $(1).new; \
	else \
		echo "$(notdir $(1)): running"; \
		start=$$(date +%s); \
		$(4) && mv $(1).new $(1) && echo "$(notdir $(1)): done in $$(( $$(date +%s) - start )) s"; \
	fi
	@test -f $(1)
endef

# Synthesis
synth: FORCE
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call content_stage,$(SYNTH_DIR)/synth.stamp,$(SYNTH_SCRIPT) $(SDC_FILES) $(RTL_FILES) tools/tools.mk,$(FLOW_NETLIST),\
		$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR)/files.f $(SDC_FILES) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1)
	@grep "^logic cells" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_count.rpt

# Floorplan, macros, pins, scan swap and grid
floorplan: synth
	$(call content_stage,$(FLOW_DIR)/1_floorplan.stamp,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST),$(FLOW_DIR)/1_floorplan.odb,\
		$(FLOW_ENV) $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/2_macros.stamp,flow/macros.tcl flow/macros_pairs.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb,$(FLOW_DIR)/2_macros.odb,\
		$(FLOW_ENV) $(PNR) flow/macros.tcl > $(FLOW_DIR)/2_macros.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/3_pins.stamp,flow/pins.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_macros.odb,$(FLOW_DIR)/3_pins.odb,\
		$(FLOW_ENV) $(PNR) flow/pins.tcl > $(FLOW_DIR)/3_pins.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/4_scan.stamp,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_pins.odb,$(FLOW_DIR)/4_scan.odb,\
		$(FLOW_ENV) $(PNR) flow/scan_swap.tcl > $(FLOW_DIR)/4_scan.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/5_grid.stamp,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_scan.odb,$(FLOW_DIR)/5_grid.odb,\
		$(FLOW_ENV) $(PNR) flow/pdn.tcl > $(FLOW_DIR)/5_grid.log 2>&1)

# Global placement, repair and detailed placement
place: floorplan
	$(call content_stage,$(FLOW_DIR)/6_place.stamp,flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_DIR)/5_grid.odb,$(FLOW_DIR)/6_place.odb,\
		$(FLOW_ENV) $(PNR) flow/place.tcl > $(FLOW_DIR)/6_place.log 2>&1)
	@grep -E '^(worst slack|tns|Design area|spares: [0-9]+ cells)|GRT-9041' $(FLOW_DIR)/6_place.log

# Scan chains, clock trees and routing, then the trial of revision B's change and revision A made
# ready for it, whose layout is revision A's final one
FINAL_STAGE = 11_ready
route: place
	$(call content_stage,$(FLOW_DIR)/7_scan.stamp,flow/scan_stitch.tcl $(FLOW_COMMON) $(DESIGN_JSON) $(FLOW_DIR)/6_place.odb,$(FLOW_DIR)/7_scan.odb,\
		$(FLOW_ENV) $(PNR) flow/scan_stitch.tcl > $(FLOW_DIR)/7_scan.log 2>&1)
	@grep -E '^scan_stitch: [0-9]+ chains' $(FLOW_DIR)/7_scan.log
	$(call content_stage,$(FLOW_DIR)/8_cts.stamp,flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) $(DESIGN_JSON) $(FLOW_DIR)/7_scan.odb,$(FLOW_DIR)/8_cts.odb,\
		$(FLOW_ENV) $(PNR) flow/cts.tcl > $(FLOW_DIR)/8_cts.log 2>&1)
	@grep -E '^cts: [0-9]+ pad cells' $(FLOW_DIR)/8_cts.log
	$(call content_stage,$(FLOW_DIR)/9_route.stamp,flow/route.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_DIR)/8_cts.odb,$(FLOW_DIR)/9_route.odb,\
		$(FLOW_ENV) $(PNR) flow/route.tcl > $(FLOW_DIR)/9_route.log 2>&1)
	@grep -E '^(route: (global route overflow|[0-9]+ antenna)|worst slack|tns|Design area)' $(FLOW_DIR)/9_route.log
	$(call content_stage,$(FLOW_DIR)/10_trial.stamp,flow/b_trial.tcl flow/eco_b_rewire.tcl flow/extract.tcl flow/spef_corners.py $(FLOW_COMMON) $(SDC_FILES) $(FLOW_DIR)/9_route.odb,$(FLOW_DIR)/10_trial.txt,\
		$(FLOW_ENV) $(PNR) flow/b_trial.tcl > $(FLOW_DIR)/10_trial.log 2>&1)
	@grep -E '^trial: (round|plan)' $(FLOW_DIR)/10_trial.log
	$(call content_stage,$(FLOW_DIR)/11_ready.stamp,flow/b_ready.tcl flow/eco_b_rewire.tcl flow/extract.tcl flow/spef_corners.py $(FLOW_COMMON) $(SDC_FILES) $(FLOW_DIR)/9_route.odb $(FLOW_DIR)/10_trial.txt,$(FLOW_DIR)/11_ready.odb,\
		$(FLOW_ENV) $(PNR) flow/b_ready.tcl > $(FLOW_DIR)/11_ready.log 2>&1)
	@grep -E '^(b_ready: |worst slack|tns|Design area)' $(FLOW_DIR)/11_ready.log

# Nets that the fill keeps clear of
# Each mode lists the nets of the paths within FILL_GUARD_SETUP_MARGIN of the worst setup slack and
# FILL_GUARD_HOLD_MARGIN of the worst hold slack; scan shift lists hold paths only.
FILL_GUARD_SETUP_MARGIN = 0.75
FILL_GUARD_HOLD_MARGIN = 0.05
FILL_GUARD_INPUTS = flow/fill_guard.tcl flow/extract.tcl flow/spef_corners.py $(FLOW_COMMON) $(SDC_FILES)

# $(1) folder, $(2) routed database, $(3) mode, $(4) setup margin
define fill_guard_stage
	$(call content_stage,$(1)/fill_guard_$(3).stamp,$(FILL_GUARD_INPUTS) $(2),$(1)/fill_guard_$(3).txt,\
		$(FLOW_ENV) GUARD_DB=$(2) GUARD_MODE=$(3) GUARD_OUT=$(1)/fill_guard_$(3).txt GUARD_SETUP_MARGIN=$(4) GUARD_HOLD_MARGIN=$(FILL_GUARD_HOLD_MARGIN) $(PNR) flow/fill_guard.tcl > $(1)/fill_guard_$(3).log 2>&1)
	@grep -h '^fill_guard: $(3): [0-9]' $(1)/fill_guard_$(3).log
endef

# GDS of the routed layout, with the block's fill
# The merged layout is kept unfilled beside the delivered one, for the density report.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds: route
	$(call fill_guard_stage,$(FLOW_DIR),$(FLOW_DIR)/$(FINAL_STAGE).odb,func,$(FILL_GUARD_SETUP_MARGIN))
	$(call fill_guard_stage,$(FLOW_DIR),$(FLOW_DIR)/$(FINAL_STAGE).odb,shift,none)
	$(call content_stage,$(FLOW_DIR)/gds.stamp,flow/gds.py $(FLOW_DIR)/$(FINAL_STAGE).def,$(FLOW_DIR)/almada_tsdf_unfilled.gds,\
		$(GDS_PYTHON) flow/gds.py $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/almada_tsdf_unfilled.gds > $(FLOW_DIR)/gds.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/fill.stamp,flow/fill.py $(FLOW_DIR)/almada_tsdf_unfilled.gds $(FLOW_DIR)/fill_guard_func.txt $(FLOW_DIR)/fill_guard_shift.txt,$(FLOW_DIR)/almada_tsdf.gds,\
		$(GDS_PYTHON) flow/fill.py $(FLOW_DIR)/almada_tsdf_unfilled.gds $(FLOW_DIR)/almada_tsdf.gds --guard $(FLOW_DIR)/fill_guard_func.txt --guard $(FLOW_DIR)/fill_guard_shift.txt$(if $(FILL_ARGS), $(FILL_ARGS)) > $(FLOW_DIR)/fill.log 2>&1)
	@grep '^fill: ' $(FLOW_DIR)/fill.log | tail -9

# Layer density of the filled layout against the kit's limits
density: gds
	$(GDS_PYTHON) scripts/density.py $(FLOW_DIR)/almada_tsdf.gds --before $(FLOW_DIR)/almada_tsdf_unfilled.gds

# Show that the density check fails on the unfilled layout
density-bad: gds
	@if $(GDS_PYTHON) scripts/density.py $(FLOW_DIR)/almada_tsdf_unfilled.gds > $(FLOW_DIR)/density_bad.log 2>&1; then \
		echo "density-bad: the check passed the unfilled layout"; exit 1; \
	else \
		grep -E '^density: FAIL' $(FLOW_DIR)/density_bad.log; echo "density-bad: the check failed as it must"; \
	fi

# Hand-off views of the routed layout
# The abstract, netlist and constraints come from one session, and each corner's timing model and
# parasitics from a session of its own. Stamps and logs stay in the flow folder.
VIEWS_DIR ?= $(BUILD_DIR)/views

# Copy the layout's GDS into the views, under the design's cell name
# $(1) is the flow's GDS, $(2) the view. The derivative's top cell is renamed (flow/rename_view.py).
ifeq ($(VIEW_CELL),almada_tsdf)
view_gds = cp $(1) $(2)
CHECK_VIEWS_CELL =
else
view_gds = $(GDS_PYTHON) flow/rename_view.py almada_tsdf $(VIEW_CELL) $(1) $(2)
CHECK_VIEWS_CELL = --cell $(VIEW_CELL)
endif
VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_INPUTS = flow/views.tcl flow/rename_view.py $(FLOW_COMMON) $(SDC_FILES) constraints/almada_tsdf_views.sdc $(FLOW_DIR)/$(FINAL_STAGE).odb
views: route gds
	@mkdir -p $(VIEWS_DIR)
	$(call content_stage,$(FLOW_DIR)/views_block.stamp,$(VIEWS_INPUTS),$(VIEWS_DIR)/$(VIEW_CELL).lef,\
		$(VIEWS_ENV) VIEWS_SESSION=block $(PNR) flow/views.tcl > $(FLOW_DIR)/views_block.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/views_slow.stamp,$(VIEWS_INPUTS),$(VIEWS_DIR)/$(VIEW_CELL)_slow.lib,\
		$(VIEWS_ENV) VIEWS_SESSION=slow $(PNR) flow/views.tcl > $(FLOW_DIR)/views_slow.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/views_typ.stamp,$(VIEWS_INPUTS),$(VIEWS_DIR)/$(VIEW_CELL)_typ.lib,\
		$(VIEWS_ENV) VIEWS_SESSION=typ $(PNR) flow/views.tcl > $(FLOW_DIR)/views_typ.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/views_fast.stamp,$(VIEWS_INPUTS),$(VIEWS_DIR)/$(VIEW_CELL)_fast.lib,\
		$(VIEWS_ENV) VIEWS_SESSION=fast $(PNR) flow/views.tcl > $(FLOW_DIR)/views_fast.log 2>&1)
	$(call content_stage,$(FLOW_DIR)/views_gds.stamp,flow/rename_view.py $(FLOW_DIR)/almada_tsdf.gds,$(VIEWS_DIR)/$(VIEW_CELL).gds,\
		$(call view_gds,$(FLOW_DIR)/almada_tsdf.gds,$(VIEWS_DIR)/$(VIEW_CELL).gds))
	@grep '^worst slack' $(FLOW_DIR)/views_slow.log $(FLOW_DIR)/views_typ.log $(FLOW_DIR)/views_fast.log
	python3 scripts/check_views.py $(CHECK_VIEWS_CELL) --views $(VIEWS_DIR) --def $(FLOW_DIR)/$(FINAL_STAGE).def --gds $(FLOW_DIR)/almada_tsdf.gds

# Show that the views check fails on a bad view of each kind
# Each case is a linked copy of the views in which one file is replaced by a broken copy. The linked
# file is removed before the copy is written, so that the views themselves are never changed. A
# case passes when the check fails on its broken file and on no other.
VIEWS_DEF ?= $(FLOW_DIR)/$(FINAL_STAGE).def
VIEWS_BAD_DIR ?= $(BUILD_DIR)/views_work/bad
.PHONY: check_views_bad_run
check-views-bad: views
	@$(MAKE) --no-print-directory check_views_bad_run

check_views_bad_run:
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)
	@failed=0; \
	for kind in missing netlist lef liberty spef sdc shift-sdc gds; do \
		bad=$(VIEWS_BAD_DIR)/$$kind; \
		cp -al $(VIEWS_DIR) $$bad; \
		case $$kind in \
		missing) file=$(VIEW_CELL)_fast.lib; rm $$bad/$$file ;; \
		netlist) file=$(VIEW_CELL).v; rm $$bad/$$file; \
			sed '/^ *output pt0_ready;/d' $(VIEWS_DIR)/$$file > $$bad/$$file ;; \
		lef) file=$(VIEW_CELL).lef; rm $$bad/$$file; \
			sed '/^ *PIN pt0_valid$$/,/^ *END pt0_valid$$/d' $(VIEWS_DIR)/$$file > $$bad/$$file ;; \
		liberty) file=$(VIEW_CELL)_typ.lib; rm $$bad/$$file; \
			sed 's/nom_voltage : [0-9.]*/nom_voltage : 0.90/' $(VIEWS_DIR)/$$file > $$bad/$$file ;; \
		spef) file=$(VIEW_CELL)_slow.spef; rm $$bad/$$file; \
			sed '0,/^\*DESIGN /s/^\*DESIGN .*/*DESIGN "other_block"/' $(VIEWS_DIR)/$$file > $$bad/$$file ;; \
		sdc) file=$(VIEW_CELL).sdc; rm $$bad/$$file; \
			sed '/clk_reg/d' $(VIEWS_DIR)/$$file > $$bad/$$file ;; \
		shift-sdc) file=$(VIEW_CELL)_shift.sdc; rm $$bad/$$file; \
			cp $(VIEWS_DIR)/$(VIEW_CELL).sdc $$bad/$$file ;; \
		gds) file=$(VIEW_CELL).gds; rm $$bad/$$file; \
			LC_ALL=C sed 's/almada_tsdf/other_block/g' $(VIEWS_DIR)/$$file > $$bad/$$file ;; \
		esac; \
		if python3 scripts/check_views.py $(CHECK_VIEWS_CELL) --views $$bad --def $(VIEWS_DEF) > $$bad.log 2>&1; then \
			echo "check-views-bad: $$kind: the check passed a bad $$file"; failed=1; \
		elif ! grep -q "^check_views: $$file FAIL" $$bad.log; then \
			echo "check-views-bad: $$kind: the check failed, but not on $$file (log in $$bad.log)"; failed=1; \
		elif grep "FAIL" $$bad.log | grep -v -q -e "^check_views: $$file FAIL" -e "^check_views: FAIL"; then \
			echo "check-views-bad: $$kind: the check failed on other views too (log in $$bad.log)"; failed=1; \
		else \
			echo "check-views-bad: $$kind: the check failed on $$file alone, as it must:"; \
			grep "^check_views: $$file FAIL" $$bad.log | head -3; \
		fi; \
		rm -rf $$bad; \
	done; \
	exit $$failed

# Clock tree report of the routed layout
# CLOCK_SPEF_DIR can name sign-off's parasitics folder, whose extraction is the one that counts.
CLOCK_SPEF_DIR ?=
clock-report: route
	$(FLOW_ENV) CLOCK_STAGE=$(FINAL_STAGE) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) $(PNR) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report.log 2>&1; \
		status=$$?; grep '^clock_report' $(FLOW_DIR)/clock_report.log; exit $$status

# Picture of the routed layout
final-picture: route
	$(FLOW_ENV) PICTURE_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def PICTURE_PNG=$(FLOW_DIR)/final.png $(IMAGE) flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1

# Small picture of the routed layout for the README
doc-picture: route
	$(FLOW_ENV) PICTURE_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def PICTURE_PNG=$(DOC_PICTURE) PICTURE_WIDTH=1800 PICTURE_WIRES=0 $(IMAGE) flow/picture.tcl > $(FLOW_DIR)/doc_picture.log 2>&1

# Picture of the placed layout
picture: place
	$(FLOW_ENV) PICTURE_DEF=$(FLOW_DIR)/6_place.def PICTURE_PNG=$(FLOW_DIR)/6_place.png $(IMAGE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Floorplan and scan targets
check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/6_place.def

# Show that the check finds a bad floorplan
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def; then \
		echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
		echo "check-floorplan-bad: the check failed as it must"; \
	fi

# Early sign-off on the placed layout
early: place
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml --early $(FLOW_DIR)/6_place.def --out $(BUILD_DIR)/signoff_early

FORCE:

# Timing models against the flat block
# Each corner times the routed netlist with its parasitics, and the corner's model alone under a
# wrapper, each in a session of its own and with the constraints that the models were written with.
MODEL_COMPARE_DIR ?= $(BUILD_DIR)/views_work/model_compare
.PHONY: model-compare model_compare_run
model-compare: views
	@$(MAKE) --no-print-directory model_compare_run

model_compare_run:
	@mkdir -p $(MODEL_COMPARE_DIR)
	@for corner in slow typ fast; do \
		for side in flat model; do \
			echo "model_compare: $$corner corner, $$side, log in $(MODEL_COMPARE_DIR)/$${corner}_$$side.log"; \
			$(FLOW_ENV) MODEL_VIEWS=$(VIEWS_DIR) MODEL_COMPARE_DIR=$(MODEL_COMPARE_DIR) MODEL_CORNER=$$corner MODEL_SIDE=$$side \
				$(PNR) scripts/model_compare.tcl > $(MODEL_COMPARE_DIR)/$${corner}_$$side.log 2>&1 \
				|| { tail -5 $(MODEL_COMPARE_DIR)/$${corner}_$$side.log; exit 1; }; \
		done; \
	done
	python3 scripts/model_compare.py --dir $(MODEL_COMPARE_DIR)


# Flow extraction against sign-off's on one routed layout
# CORRELATION_SPEF_DIR is the parasitics folder of a sign-off run of that layout.
CORRELATION_DB ?= $(FLOW_DIR)/$(FINAL_STAGE).odb
CORRELATION_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)/parasitics
CORRELATION_DIR ?= $(BUILD_DIR)/correlation/a
correlation:
	$(FLOW_ENV) FLOW_THREADS=2 PNR='$(PNR)' scripts/correlation.sh $(CORRELATION_DB) $(CORRELATION_SPEF_DIR) $(CORRELATION_DIR)

# Manifest of both revisions' hand-off files
# make manifest-compare compares it with the committed manifest of the release, RELEASE_MANIFEST.
MANIFEST ?= $(BUILD_DIR)/manifest.tsv
RELEASE_MANIFEST ?= $(DESIGN_MANIFEST)
MANIFEST_ARGS = --cell $(VIEW_CELL) --revision A $(VIEWS_DIR) $(FLOW_DIR)/$(FINAL_STAGE).def --revision B $(ECO_B_VIEWS) $(ECO_B_DIR)/eco_b.def
.PHONY: manifest-compare manifest-compare-bad
manifest:
	python3 scripts/manifest.py $(MANIFEST_ARGS) --output $(MANIFEST)

manifest-compare:
	python3 scripts/manifest.py $(MANIFEST_ARGS) --output $(MANIFEST) --compare $(RELEASE_MANIFEST)

# Show that the comparison fails on a manifest in which one checksum differs
manifest-compare-bad:
	@mkdir -p $(BUILD_DIR)/manifest_bad
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$2 == "$(VIEW_CELL).gds" && !done { $$4 = (substr($$4, 1, 1) == "0" ? "1" : "0") substr($$4, 2); done = 1 } { print }' \
		$(RELEASE_MANIFEST) > $(BUILD_DIR)/manifest_bad/manifest.tsv
	@if python3 scripts/manifest.py $(MANIFEST_ARGS) --output $(BUILD_DIR)/manifest_bad/built.tsv \
		--compare $(BUILD_DIR)/manifest_bad/manifest.tsv > $(BUILD_DIR)/manifest_bad/compare.log 2>&1; then \
		echo "manifest-compare-bad: the comparison passed a changed checksum"; exit 1; \
	elif grep -q '^manifest: revision A $(VIEW_CELL).gds differs' $(BUILD_DIR)/manifest_bad/compare.log; then \
		echo "manifest-compare-bad: the comparison failed on the changed GDS checksum, as it must"; \
	else \
		echo "manifest-compare-bad: the comparison failed, but not on the changed checksum"; exit 1; \
	fi

# Timing with the metal fill extracted as grounded shapes
# Sign-off's extraction leaves fill out (runs/fill_extraction.rst). The delivered GDS's metal fill
# is extracted as grounded shapes with the routed layout, which bounds what floating fill adds, and
# each mode is timed at the slow and fast corners with sign-off's timer, a session each. The step
# fails on any negative slack, or on a session that gives no figure.
FILL_TIMING_DEF ?= $(FLOW_DIR)/$(FINAL_STAGE).def
FILL_TIMING_GDS ?= $(FLOW_DIR)/almada_tsdf.gds
FILL_TIMING_DIR ?= $(BUILD_DIR)/fill_timing/a
FILL_TIMING_LABEL ?= A
.PHONY: fill_timing_run fill-timing-bad
fill-timing: gds
	@$(MAKE) --no-print-directory fill_timing_run

fill_timing_run:
	@rm -rf $(FILL_TIMING_DIR)
	@mkdir -p $(FILL_TIMING_DIR)
	$(GDS_PYTHON) scripts/fill_rects.py $(FILL_TIMING_GDS) $(FILL_TIMING_DIR)/fill_boxes.txt
	EXTRACT_DEF=$(FILL_TIMING_DEF) EXTRACT_SPEF=$(FILL_TIMING_DIR)/with_fill EXTRACT_FILL=$(FILL_TIMING_DIR)/fill_boxes.txt \
		FLOW_THREADS=1 $(EXTRACT) flow/extract.tcl > $(FILL_TIMING_DIR)/extract.log 2>&1
	@for mode in func shift; do \
		for corner in slow fast; do \
			FILL_TIMING_DEF=$(FILL_TIMING_DEF) FILL_TIMING_SPEF=$(FILL_TIMING_DIR)/with_fill_$$corner.spef \
				FILL_TIMING_MODE=$$mode FILL_TIMING_CORNER=$$corner FILL_TIMING_OUT=$(FILL_TIMING_DIR)/$${mode}_$$corner \
				$(EXTRACT) scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
		done; \
	done; wait
	python3 scripts/fill_timing.py --label $(FILL_TIMING_LABEL) $(FILL_TIMING_DIR)

# Show that the fill timing check fails on a layout that misses
# The logs are those of revision B of release 1.0 with the fill of that release, which missed setup
# by 0.028 ns; a second case lacks one session's log.
FILL_TIMING_BAD_DIR ?= $(BUILD_DIR)/fill_timing_bad
fill-timing-bad:
	@rm -rf $(FILL_TIMING_BAD_DIR)
	@mkdir -p $(FILL_TIMING_BAD_DIR)
	@cp -r tests/cases/fill_timing_b_1.0 $(FILL_TIMING_BAD_DIR)/missing
	@rm $(FILL_TIMING_BAD_DIR)/missing/shift_fast.log
	@failed=0; \
	if python3 scripts/fill_timing.py --label B-1.0 tests/cases/fill_timing_b_1.0 > $(FILL_TIMING_BAD_DIR)/miss.log 2>&1; then \
		echo "fill-timing-bad: the check passed a setup miss"; failed=1; \
	elif grep -q '^fill_timing: B-1.0 FAIL func mode, setup at the slow corner: -0.028 ns' $(FILL_TIMING_BAD_DIR)/miss.log; then \
		echo "fill-timing-bad: the check failed on the setup miss, as it must"; \
	else \
		echo "fill-timing-bad: the check failed, but not on the setup miss"; failed=1; \
	fi; \
	if python3 scripts/fill_timing.py --label missing $(FILL_TIMING_BAD_DIR)/missing > $(FILL_TIMING_BAD_DIR)/missing.log 2>&1; then \
		echo "fill-timing-bad: the check passed without a log"; failed=1; \
	elif grep -q '^fill_timing: missing FAIL no log' $(FILL_TIMING_BAD_DIR)/missing.log; then \
		echo "fill-timing-bad: the check failed on the missing log, as it must"; \
	else \
		echo "fill-timing-bad: the check failed, but not on the missing log"; failed=1; \
	fi; \
	exit $$failed

# Show that the deck's verdict fails when TM2.c is not among the listed failures
# It reads the report of a finished deck run of revision A (scripts/signoff.sh).
DECK_REPORT ?= $(BUILD_DIR)/signoff_deck/a/report.json
.PHONY: deck-verdict-bad
deck-verdict-bad:
	@if python3 scripts/deck_verdict.py $(DECK_REPORT) > $(BUILD_DIR)/deck_verdict_bad.log 2>&1; then \
		echo "deck-verdict-bad: the verdict passed TM2.c without its listing"; exit 1; \
	elif grep -q '^deck_verdict: FAIL rule/TM2.c fail' $(BUILD_DIR)/deck_verdict_bad.log; then \
		echo "deck-verdict-bad: the verdict failed on TM2.c, as it must"; \
	else \
		echo "deck-verdict-bad: the verdict failed, but not on TM2.c"; exit 1; \
	fi
