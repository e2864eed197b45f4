# Project checks

CHECKS_DIR ?= $(BUILD_DIR)/checks
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT_MODELS)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: fourstate fourstate-bad fourstate_bad_run equiv equiv-bad scan-shift scan-shift-bad scan_shift_bad_run

# Defines of the four-state bench
# The bench runs the core clock at 8.333 ns unless CORE_PERIOD_NS is defined, so the period is
# passed only where the design's differs.
FOURSTATE_DEFINES = +define+FUNCTIONAL
ifneq ($(CORE_PERIOD_NS),8.333)
FOURSTATE_DEFINES += +define+CORE_PERIOD_NS=$(CORE_PERIOD_NS)
endif

# Run the four-state reset bench on an RTL tree
# Registers and memories start at X, so no -initreg, --x-initial or two-state option may be added.
# $(1) is the folder that holds rtl/, $(2) the output folder.
define fourstate_run
	@test -n "$(PDK_ROOT)" || { echo "fourstate: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(2)
	@printf '%s\n' $(FOURSTATE_DEFINES) $(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(1)/,$(RTL_FILES)) tests/fourstate_tb.sv > $(2)/files.f
	@echo "fourstate: simulating $(addprefix $(1)/,$(RTL_FOLDERS)) in four states, log in $(2)/sim.log"
	@start=$$(date +%s); \
	$(SIM) -f $(2)/files.f --top fourstate_tb --seed 1 > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^fourstate:|ERROR|Error' $(2)/sim.log | head -40; \
	echo "fourstate: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -q '^fourstate: PASS' $(2)/sim.log && [ $$status -eq 0 ]
endef

# Four-state reset run on the RTL
fourstate:
	$(call fourstate_run,.,$(CHECKS_DIR)/fourstate)

# Show that the run finds a control flop without reset
fourstate-bad:
	@rm -rf $(CHECKS_DIR)/fourstate_bad
	@mkdir -p $(CHECKS_DIR)/fourstate_bad
	@cp -r $(RTL_FOLDERS) $(CHECKS_DIR)/fourstate_bad/
	patch -p1 -d $(CHECKS_DIR)/fourstate_bad < tests/cases/fourstate_hold_no_reset.patch
	@if $(MAKE) --no-print-directory fourstate_bad_run; then \
		echo "fourstate-bad: the run passed an RTL with a control flop out of reset"; exit 1; \
	elif grep -q 'unknown control outputs' $(CHECKS_DIR)/fourstate_bad/sim.log; then \
		echo "fourstate-bad: the run failed on the unknown control output, as it must"; \
	else \
		echo "fourstate-bad: the run failed, but not on an unknown control output"; exit 1; \
	fi

fourstate_bad_run:
	$(call fourstate_run,$(CHECKS_DIR)/fourstate_bad,$(CHECKS_DIR)/fourstate_bad)

# Netlist of a layout stage
SYNTH_DIR ?= $(BUILD_DIR)/synth
FLOW_DIR ?= $(BUILD_DIR)/flow
NETLIST_DIR = $(CHECKS_DIR)/netlists

$(NETLIST_DIR)/%.v: $(FLOW_DIR)/%.odb tools/write_netlist.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PNR) tools/write_netlist.tcl > $(NETLIST_DIR)/$*.log 2>&1 || { cat $(NETLIST_DIR)/$*.log; exit 1; }
	@grep '^write_netlist' $(NETLIST_DIR)/$*.log

$(FLOW_DIR)/%.odb:
	@echo "checks: $@ is missing, so run the flow through that stage first"
	@exit 1

# Equivalence of the flow's last netlist with the RTL
# The placed netlist is written from its database. EQUIV_NETLIST can name the synthesized netlist
# or another stage's instead.
EQUIV_NETLIST ?= $(NETLIST_DIR)/6_place.v
EQUIV_THREADS ?= 4

equiv: synth $(EQUIV_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(RTL_FILES) > $(CHECKS_DIR)/equiv_files.f
	tools/equiv.sh $(EQUIV_NETLIST) $(CHECKS_DIR)/equiv $(CHECKS_DIR)/equiv_files.f $(EQUIV_THREADS)

# Show that the proof fails on a netlist with one gate changed
equiv-bad: synth $(EQUIV_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(RTL_FILES) > $(CHECKS_DIR)/equiv_files.f
	@tools/equiv.sh $(EQUIV_NETLIST) $(CHECKS_DIR)/equiv_bad $(CHECKS_DIR)/equiv_files.f $(EQUIV_THREADS) tests/cases/equiv_one_gate.sed; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "equiv-bad: the proof found the changed gate, as it must"; \
	else \
		echo "equiv-bad: the proof ended with exit $$status, not 1 (not equivalent)"; exit 1; \
	fi

# Shift through every chain of the stitched netlist
# The kit's cell models run without their specify blocks. The chain lengths come from a trace of
# the same netlist. $(1) is the netlist, $(2) the chain lengths, $(3) the output folder.
SCAN_NETLIST ?= $(NETLIST_DIR)/11_ready.v

define scan_shift_run
	@test -n "$(PDK_ROOT)" || { echo "scan_shift: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(3)
	@printf '%s\n' +define+FUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(1) tests/scan_shift_tb.sv > $(3)/files.f
	@echo "scan_shift: simulating $(1) in shift mode, log in $(3)/sim.log"
	@start=$$(date +%s); \
	$(SIM) -f $(3)/files.f --top scan_shift_tb -nospecify +chains=$(2) +seed=1 > $(3)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^scan_shift:|ERROR|Error' $(3)/sim.log | head -60; \
	echo "scan_shift: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -q '^scan_shift: PASS' $(3)/sim.log && [ $$status -eq 0 ]
endef

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --lengths $(CHECKS_DIR)/scan_shift/chains.txt
	$(call scan_shift_run,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift/chains.txt,$(CHECKS_DIR)/scan_shift)

# Show that the trace and the shift find a chain link that is cut
# The copy is shifted with the lengths of the intact netlist, which the chains are meant to have.
scan-shift-bad: $(SCAN_NETLIST)
	@rm -rf $(CHECKS_DIR)/scan_shift_bad
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --lengths $(CHECKS_DIR)/scan_shift_bad/chains.txt \
		--cut tests/cases/scan_cut_link.txt --cut-output $(CHECKS_DIR)/scan_shift_bad/cut.v
	@if python3 scripts/scan_chains.py $(CHECKS_DIR)/scan_shift_bad/cut.v; then \
		echo "scan-shift-bad: the trace passed a cut chain"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory scan_shift_bad_run; then \
		echo "scan-shift-bad: the shift passed a cut chain"; exit 1; \
	elif grep -q '^scan_shift: chain .* wrong' $(CHECKS_DIR)/scan_shift_bad/sim.log; then \
		echo "scan-shift-bad: the trace and the shift both failed on the cut chain, as they must"; \
	else \
		echo "scan-shift-bad: the shift failed, but not on a chain's bits"; exit 1; \
	fi

scan_shift_bad_run:
	$(call scan_shift_run,$(CHECKS_DIR)/scan_shift_bad/cut.v,$(CHECKS_DIR)/scan_shift_bad/chains.txt,$(CHECKS_DIR)/scan_shift_bad)

# Run one unit testbench
# $(1) is the file list, $(2) the testbench's module, $(3) the log. The run passes on the bench's
# PASS line and a clean exit.
define unit_run
	@echo "unit: $(2) from $(1), log in $(3)"
	@$(SIM) -f $(1) --top $(2) --seed 1 > $(3) 2>&1; \
	status=$$?; \
	grep -E '^(worked cases|PASS|FAIL)' $(3); \
	grep -q '^PASS $(patsubst %_tb,%,$(2))' $(3) && [ $$status -eq 0 ]
endef

# Unit testbenches of the queue, the multiply-add and the lane
UNIT_DIR = $(CHECKS_DIR)/unit

# Unit file lists of the design
# The speed grade's multiply-add is tested with its bias-high rounding too, and its lane with its own
# multiply-add and the derivative's memory wrapper and SRAM.
UNIT_BOOTH_LIST = tests/unit/booth_mul_add.f
UNIT_LANE_LIST = tests/unit/update_lane.f
ifeq ($(VARIANT),140)
UNIT_BOOTH_LIST = tests/unit/booth_mul_add_140.f
UNIT_LANE_LIST = $(UNIT_DIR)/update_lane_140.f
endif

.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR)
ifeq ($(VARIANT),140)
	@sed -e 's|^rtl/booth_mul_add\.v|rtl_140/booth_mul_add.v|' -e 's|^rtl/voxel_sram\.v|rtl_lp/voxel_sram.v|' \
		-e 's|RM_IHPSG13_1P_512x64_c2_bm_bist\.v|$(SRAM_MASTER).v|' tests/unit/update_lane.f > $(UNIT_LANE_LIST)
endif
	$(call unit_run,tests/unit/bank_queue.f,bank_queue_tb,$(UNIT_DIR)/bank_queue.log)
	$(call unit_run,$(UNIT_BOOTH_LIST),booth_mul_add_tb,$(UNIT_DIR)/booth_mul_add.log)
	$(call unit_run,$(UNIT_LANE_LIST),update_lane_tb,$(UNIT_DIR)/update_lane.log)

.PHONY: bench-bad bench_bad_run

# Run one test of the top testbench on an RTL tree
# $(1) is the folder that holds rtl/, $(2) the output folder, $(3) the test.
define bench_run
	@test -n "$(PDK_ROOT)" || { echo "bench: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(2)
	@printf '%s\n' +define+FUNCTIONAL -I. $(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(1)/,$(RTL_FILES)) tb/almada_tsdf_tb.sv > $(2)/files.f
	@echo "bench: test $(3) on $(addprefix $(1)/,$(RTL_FOLDERS)), log in $(2)/sim.log"
	@$(SIM) -f $(2)/files.f --top almada_tsdf_tb --seed 1 --threads 1 +test=$(3) +period_ns=$(CORE_PERIOD_NS) > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^BENCH' $(2)/sim.log | head -8; \
	grep -q '^BENCH PASS' $(2)/sim.log && [ $$status -eq 0 ]
endef

# Show that the apply test finds the ports released with an apply pending after a page
bench-bad:
	@rm -rf $(CHECKS_DIR)/bench_bad
	@mkdir -p $(CHECKS_DIR)/bench_bad
	@cp -r $(RTL_FOLDERS) $(CHECKS_DIR)/bench_bad/
	patch -p1 -d $(CHECKS_DIR)/bench_bad < tests/cases/page_ack_apply_pending.patch
	@if $(MAKE) --no-print-directory bench_bad_run; then \
		echo "bench-bad: the apply test passed a release of the ports with an apply pending"; exit 1; \
	elif grep -q '^BENCH FAIL apply cycle' $(CHECKS_DIR)/bench_bad/sim.log; then \
		echo "bench-bad: the apply test failed on the early release, as it must"; \
	else \
		echo "bench-bad: the run failed, but not in a check of the apply test"; exit 1; \
	fi

bench_bad_run:
	$(call bench_run,$(CHECKS_DIR)/bench_bad,$(CHECKS_DIR)/bench_bad,apply)
