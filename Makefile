# Almada-TSDF build

include tools/tools.mk
include flow/flow.mk
include model/model.mk

# First RTL release, kept by its commit
FIRST_RELEASE = b57ba0301627e467e190ff78145efe782695f476

SIGNOFF_CONFIG = signoff/almada_tsdf.toml

.PHONY: all test ci model-test cycle-match cycle-match-bad loop-paths bench signoff help check-placed check-placed-bad

all: place

# Continuous integration
test ci:
	bash scripts/ci.sh

# Reference model tests
model-test:
	python3 -m pytest -q tests/test_model.py

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# Lockstep run of the first release against the current RTL
cycle-match:
	python3 scripts/cycle_match.py --first $(FIRST_RELEASE) --out build/cycle_match --jobs $(THREADS)

# Show that the cycle match finds a ready one cycle late
cycle-match-bad:
	@python3 scripts/cycle_match.py --first $(FIRST_RELEASE) --out build/cycle_match_bad --jobs $(THREADS) \
		--patch tests/cases/cycle_match_late_ready.patch > build/cycle_match_bad.log 2>&1; \
	status=$$?; \
	cat build/cycle_match_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^cycle-match: .*, cycle mismatch' build/cycle_match_bad.log; then \
		echo "cycle-match-bad: the cycle match found the late ready as it must"; \
	else \
		echo "cycle-match-bad: the cycle match did not report a cycle mismatch"; exit 1; \
	fi

# Worst accept and lane loop paths of the placed design
loop-paths: place
	$(FLOW_ENV) $(PNR) scripts/loop_paths.tcl > $(FLOW_DIR)/loop_paths.log 2>&1; \
	status=$$?; \
	grep '^loop_paths' $(FLOW_DIR)/loop_paths.log; \
	exit $$status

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

# Whole sign-off
signoff: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/almada_tsdf

help:
	@echo "make test         continuous integration checks"
	@echo "make model        Murphi models (outside CI)"
	@echo "make cycle-match  first release against the current RTL"
	@echo "make cycle-match-bad  the cycle match on a deliberately late ready"
	@echo "make loop-paths   worst accept and lane loop paths after placement"
	@echo "make place        synthesis through detailed placement"
	@echo "make signoff      whole sign-off run"
