# Almada-TSDF build

# Installed kit and flow platform
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include design.mk
include tools/tools.mk
include flow/flow.mk
include model/model.mk
include eco/eco.mk

# First RTL release, kept by its commit
FIRST_RELEASE = b57ba0301627e467e190ff78145efe782695f476

# Release 1.2, from which the low-power derivative departs
RELEASE_1_2 = ca97655261dc62516f706cf6a20012faebfb530e

SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml

# Folders of the design's RTL files: rtl, with rtl_lp for the derivative and rtl_lp and rtl_140 for
# its speed grade
RTL_FOLDERS = $(sort $(patsubst %/,%,$(dir $(RTL_FILES))))

.PHONY: all test ci model-test cycle-match cycle-match-bad cycle-match-lp cycle-match-lp-bad loop-paths congestion-map check-floorplan-pairs-bad bench signoff help check-placed check-placed-bad \
	antenna-strict antenna-strict-a antenna-strict-b antenna-strict-bad reset-clear-timing reset-clear-timing-bad cycle-match-140 cycle-match-140-bad lef-compare lef-compare-bad

all: place

# Continuous integration
test ci:
	bash scripts/ci.sh

# Reference model tests
model-test:
	python3 -m pytest -q tests/test_model.py

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench

# Lockstep run of the first release against the current RTL
# The derivative and its speed grade are matched against release 1.2 instead (cycle-match-lp and
# cycle-match-140).
ifeq ($(VARIANT),lp)
cycle-match: cycle-match-lp
cycle-match-bad: cycle-match-lp-bad
else ifeq ($(VARIANT),140)
cycle-match: cycle-match-140
cycle-match-bad: cycle-match-140-bad
else
cycle-match:
	python3 scripts/cycle_match.py --first $(FIRST_RELEASE) --out $(BUILD_DIR)/cycle_match --jobs $(THREADS)

# Show that the cycle match finds a ready one cycle late
cycle-match-bad:
	@python3 scripts/cycle_match.py --first $(FIRST_RELEASE) --out $(BUILD_DIR)/cycle_match_bad --jobs $(THREADS) \
		--patch tests/cases/cycle_match_late_ready.patch > $(BUILD_DIR)/cycle_match_bad.log 2>&1; \
	status=$$?; \
	cat $(BUILD_DIR)/cycle_match_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^cycle-match: .*, cycle mismatch' $(BUILD_DIR)/cycle_match_bad.log; then \
		echo "cycle-match-bad: the cycle match found the late ready as it must"; \
	else \
		echo "cycle-match-bad: the cycle match did not report a cycle mismatch"; exit 1; \
	fi
endif

# Lockstep run of release 1.2 against the low-power derivative, in revisions A and B
# Both revisions run even when the first fails.
CYCLE_MATCH_LP_DIR = build/lp/cycle_match
cycle-match-lp:
	@mkdir -p $(CYCLE_MATCH_LP_DIR)
	@status=0; \
	python3 scripts/cycle_match.py --first $(RELEASE_1_2) --design design_lp.json --out $(CYCLE_MATCH_LP_DIR)/a \
		--jobs $(THREADS) || status=1; \
	python3 scripts/cycle_match.py --first $(RELEASE_1_2) --design design_lp.json --out $(CYCLE_MATCH_LP_DIR)/b \
		--jobs $(THREADS) --revision-b eco/revision_b.patch || status=1; \
	exit $$status

# Show that the derivative's cycle match finds the read-half select one edge late
cycle-match-lp-bad:
	@mkdir -p $(CYCLE_MATCH_LP_DIR)
	@python3 scripts/cycle_match.py --first $(RELEASE_1_2) --design design_lp.json --out $(CYCLE_MATCH_LP_DIR)/bad \
		--jobs $(THREADS) --patch tests/cases/cycle_match_late_half_select.patch > $(CYCLE_MATCH_LP_DIR)/bad.log 2>&1; \
	status=$$?; \
	cat $(CYCLE_MATCH_LP_DIR)/bad.log; \
	if [ $$status -ne 0 ] && grep -q '^cycle-match: .*, cycle mismatch' $(CYCLE_MATCH_LP_DIR)/bad.log; then \
		echo "cycle-match-lp-bad: the cycle match found the late half select as it must"; \
	else \
		echo "cycle-match-lp-bad: the cycle match did not report a cycle mismatch"; exit 1; \
	fi

# Lockstep run of release 1.2 against the speed grade, in revisions A and B
# Both revisions run even when the first fails. The speed grade's multiply-add already rounds to
# nearest while round_bias is high, so its revision B patch only ties the bias, and the copy of
# release 1.2 takes that release's whole revision B patch.
CYCLE_MATCH_140_DIR = build/140/cycle_match
cycle-match-140:
	@mkdir -p $(CYCLE_MATCH_140_DIR)
	@status=0; \
	python3 scripts/cycle_match.py --first $(RELEASE_1_2) --design design_140.json --out $(CYCLE_MATCH_140_DIR)/a \
		--jobs $(THREADS) || status=1; \
	python3 scripts/cycle_match.py --first $(RELEASE_1_2) --design design_140.json --out $(CYCLE_MATCH_140_DIR)/b \
		--jobs $(THREADS) --revision-b eco/revision_b_140.patch --revision-b-first eco/revision_b.patch || status=1; \
	exit $$status

# Show that the speed grade's cycle match finds the read-half select one edge late
cycle-match-140-bad:
	@mkdir -p $(CYCLE_MATCH_140_DIR)
	@python3 scripts/cycle_match.py --first $(RELEASE_1_2) --design design_140.json --out $(CYCLE_MATCH_140_DIR)/bad \
		--jobs $(THREADS) --patch tests/cases/cycle_match_late_half_select.patch > $(CYCLE_MATCH_140_DIR)/bad.log 2>&1; \
	status=$$?; \
	cat $(CYCLE_MATCH_140_DIR)/bad.log; \
	if [ $$status -ne 0 ] && grep -q '^cycle-match: .*, cycle mismatch' $(CYCLE_MATCH_140_DIR)/bad.log; then \
		echo "cycle-match-140-bad: the cycle match found the late half select as it must"; \
	else \
		echo "cycle-match-140-bad: the cycle match did not report a cycle mismatch"; exit 1; \
	fi

# Worst accept and lane loop paths of the placed design
loop-paths: place
	$(FLOW_ENV) $(PNR) scripts/loop_paths.tcl > $(FLOW_DIR)/loop_paths.log 2>&1; \
	status=$$?; \
	grep '^loop_paths' $(FLOW_DIR)/loop_paths.log; \
	exit $$status

# Show that the floorplan check finds a derivative's macro that faces away from its lane
# The copy of the placed DEF turns bank 0's upper macro to face north. The speed grade keeps the
# derivative's floorplan, so the same case serves it.
.PHONY: check-floorplan-pairs-bad
check-floorplan-pairs-bad:
	@mkdir -p $(BUILD_DIR)/floorplan_bad
	@sed '0,/memory_hi RM_IHPSG13_1P_256x48_c2_bm_bist + \(FIXED\|PLACED\|LOCKED\) ( \([0-9]*\) \([0-9]*\) ) N ;/s//memory_hi RM_IHPSG13_1P_256x48_c2_bm_bist + \1 ( \2 \3 ) FS ;/' \
		$(FLOW_DIR)/6_place.def > $(BUILD_DIR)/floorplan_bad/6_place.def
	@if python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(BUILD_DIR)/floorplan_bad/6_place.def \
			> $(BUILD_DIR)/floorplan_bad/check.log 2>&1; then \
		echo "check-floorplan-pairs-bad: the check passed a macro that faces away from its lane"; exit 1; \
	elif grep -q '^FAIL: column at x .* faces FS FS N FS' $(BUILD_DIR)/floorplan_bad/check.log; then \
		echo "check-floorplan-pairs-bad: the check failed on the turned macro, as it must"; \
	else \
		cat $(BUILD_DIR)/floorplan_bad/check.log; echo "check-floorplan-pairs-bad: the check failed, but not on the turned macro"; exit 1; \
	fi

# Outline and pins of the derivative's delivered abstract
# runs/pins_1.3.tsv was written by scripts/lef_pins.py from revision A's almada_tsdf_lp.lef of
# release 1.3. The speed grade must keep them, so that a chip can take either part in the same
# place, and the derivative's own views must still match them.
LEF_PINS_TABLE = runs/pins_1.3.tsv

# Compare both revisions' abstracts with the derivative's outline and pins, apart from the cell name
# Both revisions are compared even when the first differs.
lef-compare:
ifeq ($(filter lp 140,$(VARIANT)),)
	@echo "lef-compare: VARIANT is '$(VARIANT)', and only lp and 140 have the derivative's pins"; exit 1
endif
	@status=0; \
	python3 scripts/lef_pins.py compare $(VIEWS_DIR)/$(VIEW_CELL).lef $(LEF_PINS_TABLE) || status=1; \
	python3 scripts/lef_pins.py compare $(ECO_B_VIEWS)/$(VIEW_CELL).lef $(LEF_PINS_TABLE) || status=1; \
	exit $$status

# Show that the comparison finds a pin moved by one track
# The copy of revision A's abstract moves brk_in_data[0], a north pin on Metal4, east by that
# layer's pitch of 0.48 um.
LEF_BAD_DIR = $(BUILD_DIR)/lef_compare_bad
lef-compare-bad:
ifeq ($(filter lp 140,$(VARIANT)),)
	@echo "lef-compare-bad: VARIANT is '$(VARIANT)', and only lp and 140 have the derivative's pins"; exit 1
endif
	@mkdir -p $(LEF_BAD_DIR)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "brk_in_data[0]" && $$1 == "RECT" && !moved { $$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); moved = 1 } { print }' \
		$(VIEWS_DIR)/$(VIEW_CELL).lef > $(LEF_BAD_DIR)/$(VIEW_CELL).lef
	@if python3 scripts/lef_pins.py compare $(LEF_BAD_DIR)/$(VIEW_CELL).lef $(LEF_PINS_TABLE) > $(LEF_BAD_DIR)/compare.log 2>&1; then \
		cat $(LEF_BAD_DIR)/compare.log; echo "lef-compare-bad: the comparison passed a moved pin"; exit 1; \
	elif grep -q '^lef_pins: pin brk_in_data\[0\] ' $(LEF_BAD_DIR)/compare.log; then \
		grep '^lef_pins: \(pin brk_in_data\[0\] \|FAIL\)' $(LEF_BAD_DIR)/compare.log; \
		echo "lef-compare-bad: the comparison failed on the moved pin, as it must"; \
	else \
		cat $(LEF_BAD_DIR)/compare.log; echo "lef-compare-bad: the comparison failed, but not on the moved pin"; exit 1; \
	fi

# Routing congestion map of the placed design, with the macros outlined
congestion-map: place
	$(FLOW_ENV) CONGESTION_STAGE=6_place CONGESTION_CSV=$(FLOW_DIR)/6_place_congestion.csv $(IMAGE) scripts/congestion_picture.tcl \
		> $(FLOW_DIR)/congestion.log 2>&1 || { tail -5 $(FLOW_DIR)/congestion.log; exit 1; }
	python3 scripts/congestion_png.py $(FLOW_DIR)/6_place_congestion.csv $(FLOW_DIR)/6_place_congestion.png --def $(FLOW_DIR)/6_place.def \
		--macro-size $(shell python3 -c 'import re, sys; t = open(sys.argv[1]).read(); print(*re.search(r"SIZE (\S+) BY (\S+)", t).groups())' $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM_MASTER).lef)

# Constraints, macros and supplies of the placed design
check-placed: place
	$(PNR) flow/check_placed.tcl > $(FLOW_DIR)/check_placed.log 2>&1 || true
	python3 scripts/check_placed_log.py $(FLOW_DIR)/check_placed.log

# Show that the placed design check finds wrong constraints
check-placed-bad: place
	CHECK_SDC=tests/cases/bad_constraints.sdc $(PNR) flow/check_placed.tcl > $(FLOW_DIR)/check_placed_bad.log 2>&1 || true
	@if python3 scripts/check_placed_log.py $(FLOW_DIR)/check_placed_bad.log; then \
		echo "check-placed-bad: the check passed wrong constraints"; exit 1; \
	else \
		echo "check-placed-bad: the check failed as it must"; \
	fi

# Reset paths through the flops' clears
# Each revision is timed in both modes at the slow and fast corners, a session each, from its routed
# DEF and sign-off's parasitics, with the timer's preset and clear arcs enabled. The verdict fails
# on a negative slack at an SRAM's enables or address or at a register of the other clock, on a kind
# of path that the design has but a session did not find, and on a missing or unfinished session.
RESET_CLEAR_DIR ?= $(BUILD_DIR)/reset_clear
RESET_CLEAR_SPEF_A ?= $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)/parasitics
RESET_CLEAR_SPEF_B ?= $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)_b/parasitics

# $(1) routed DEF, $(2) parasitics folder, $(3) output folder, $(4) label, $(5) settings of the sessions
define reset_clear_run
	@rm -rf $(3)
	@mkdir -p $(3)
	@echo "reset_clear: $(4): timing $(1) with the parasitics in $(2), logs in $(3)"
	@for mode in func shift; do \
		for corner in slow fast; do \
			spef=$$(ls $(2)/$$corner*.spef 2>/dev/null | head -n 1); \
			RESET_TIMING_DEF=$(1) RESET_TIMING_SPEF=$$spef RESET_TIMING_MODE=$$mode RESET_TIMING_CORNER=$$corner \
				RESET_TIMING_OUT=$(3)/$${mode}_$$corner $(5) $(EXTRACT) scripts/reset_clear_timing.tcl \
				> $(3)/$${mode}_$$corner.log 2>&1 & \
		done; \
	done; wait
endef

.PHONY: reset-clear-timing reset-clear-timing-bad
reset-clear-timing:
	$(call reset_clear_run,$(FLOW_DIR)/$(FINAL_STAGE).def,$(RESET_CLEAR_SPEF_A),$(RESET_CLEAR_DIR)/a,A)
	$(call reset_clear_run,$(ECO_B_DIR)/eco_b.def,$(RESET_CLEAR_SPEF_B),$(RESET_CLEAR_DIR)/b,B)
	@status=0; \
	python3 scripts/reset_clear_timing.py --label A $(RESET_CLEAR_DIR)/a || status=1; \
	python3 scripts/reset_clear_timing.py --label B $(RESET_CLEAR_DIR)/b || status=1; \
	exit $$status

# Show that the reset timing fails on revision A with a late reset and with the clear arcs off
# The late case gives the core reset synchronizer a clock-to-output delay of 6 ns, as a reset tree
# that slow would; with the arcs off, as the timer has them by default, no path passes the clears.
reset-clear-timing-bad:
	$(call reset_clear_run,$(FLOW_DIR)/$(FINAL_STAGE).def,$(RESET_CLEAR_SPEF_A),$(RESET_CLEAR_DIR)/late,late,RESET_TIMING_SDC=tests/cases/reset_clear_late.sdc)
	$(call reset_clear_run,$(FLOW_DIR)/$(FINAL_STAGE).def,$(RESET_CLEAR_SPEF_A),$(RESET_CLEAR_DIR)/arcs_off,arcs-off,RESET_TIMING_ARCS=0)
	@failed=0; \
	if python3 scripts/reset_clear_timing.py --label late $(RESET_CLEAR_DIR)/late > $(RESET_CLEAR_DIR)/late.log 2>&1; then \
		echo "reset-clear-timing-bad: the check passed a late reset"; failed=1; \
	elif grep -q '^reset_clear: late FAIL func mode, setup at the slow corner, core reset to sram_control: -' $(RESET_CLEAR_DIR)/late.log; then \
		echo "reset-clear-timing-bad: the check failed on the late reset, as it must"; \
	else \
		echo "reset-clear-timing-bad: the check failed, but not on the late reset's setup"; failed=1; \
	fi; \
	if python3 scripts/reset_clear_timing.py --label arcs-off $(RESET_CLEAR_DIR)/arcs_off > $(RESET_CLEAR_DIR)/arcs_off.log 2>&1; then \
		echo "reset-clear-timing-bad: the check passed with the clear arcs off"; failed=1; \
	elif grep -q '^reset_clear: arcs-off FAIL func mode at the slow corner: the clear arcs were not enabled' $(RESET_CLEAR_DIR)/arcs_off.log && \
		grep -q '^reset_clear: arcs-off FAIL func mode, setup at the slow corner, core reset to sram_control: no path found' $(RESET_CLEAR_DIR)/arcs_off.log; then \
		echo "reset-clear-timing-bad: the check failed with the clear arcs off, as it must"; \
	else \
		echo "reset-clear-timing-bad: the check failed, but not on the disabled arcs"; failed=1; \
	fi; \
	exit $$failed

# Antenna check of both delivered GDS files with the kit's deck made strict
# A net counts as protected only through a diode joined to the gate on the layer being judged
# (scripts/antenna_strict.sh). Each revision takes about 13 minutes.
antenna-strict: antenna-strict-a antenna-strict-b
antenna-strict-a: views
	bash scripts/antenna_strict.sh $(VIEWS_DIR)/$(VIEW_CELL).gds $(VIEW_CELL) $(BUILD_DIR)/antenna/a
antenna-strict-b: eco-b-views
	bash scripts/antenna_strict.sh $(ECO_B_VIEWS)/$(VIEW_CELL).gds $(VIEW_CELL) $(BUILD_DIR)/antenna/b

# Show that the strict antenna check fails on an inverter whose input carries a long strip
antenna-strict-bad:
	@mkdir -p $(BUILD_DIR)/antenna
	$(GDS_PYTHON) scripts/antenna_bad_gds.py $(BUILD_DIR)/antenna/bad.gds
	@if bash scripts/antenna_strict.sh $(BUILD_DIR)/antenna/bad.gds antenna_bad $(BUILD_DIR)/antenna/bad; then \
		echo "antenna-strict-bad: the check passed the long strip"; exit 1; \
	else \
		echo "antenna-strict-bad: the check failed on the long strip, as it must"; \
	fi

# Whole sign-off of both revisions and the project's own checks
signoff:
	THREADS=$(THREADS) VARIANT=$(VARIANT) bash scripts/signoff.sh

help:
	@echo "make test         continuous integration checks"
	@echo "make model        Murphi models (outside CI)"
	@echo "make cycle-match  first release against the current RTL"
	@echo "make cycle-match-bad  the cycle match on a deliberately late ready"
	@echo "make cycle-match-lp  release 1.2 against the low-power derivative, revisions A and B"
	@echo "make cycle-match-lp-bad  the derivative's cycle match on a read-half select one edge late"
	@echo "make cycle-match-140  release 1.2 against the speed grade, revisions A and B (make cycle-match VARIANT=140)"
	@echo "make cycle-match-140-bad  the speed grade's cycle match on a read-half select one edge late"
	@echo "make lef-compare  both abstracts against the derivative's outline and pins (VARIANT=140 or lp)"
	@echo "make lef-compare-bad  the pin comparison on an abstract with a pin moved by one track, which must fail"
	@echo "make bench-bad     the apply test on a page acknowledge that drops a pending apply"
	@echo "make loop-paths   worst accept and lane loop paths after placement"
	@echo "make place        synthesis through detailed placement"
	@echo "make eco-b        revision B rounding ECO on a copy of the routed layout, with its change count"
	@echo "make eco-b-gds    GDS of the revision B layout"
	@echo "make eco-b-views  hand-off views of revision B in $(BUILD_DIR)/views_b"
	@echo "make eco-b-equiv  revision B netlist against the patched RTL"
	@echo "make eco-b-test   lane unit test on the patched RTL"
	@echo "make eco-b-synth  synthesis of the patched RTL, the reference netlist of revision B"
	@echo "make eco-b-count-bad  the metal-only change count on a moved cell, which must fail"
	@echo "make base-layers  both delivered GDS files compared below Metal1"
	@echo "make antenna-strict  both delivered GDS files under the kit's antenna deck made strict"
	@echo "make antenna-strict-bad  the strict antenna check on a long strip, which must fail"
	@echo "make reset-clear-timing  both revisions' reset paths through the flops' clears, after make signoff"
	@echo "make reset-clear-timing-bad  the reset timing on a late reset and with the clear arcs off, which must fail"
	@echo "make base-layers-bad  the comparison on a GDS with an added Activ box, which must fail"
	@echo "make eco-b-signoff  whole sign-off of revision B"
	@echo "make signoff      both revisions to GDS, their sign-off and the project's own checks"
