# Almada-TSDF build

include tools/tools.mk
include flow/flow.mk
include model/model.mk

# First RTL release, kept by its commit
FIRST_RELEASE = b57ba0301627e467e190ff78145efe782695f476

SIGNOFF_CONFIG = signoff/almada_tsdf.toml

.PHONY: all test ci model-test cycle-match bench signoff help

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

# Whole sign-off
signoff: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/almada_tsdf

help:
	@echo "make test         continuous integration checks"
	@echo "make model        Murphi models (outside CI)"
	@echo "make cycle-match  first release against the current RTL"
	@echo "make place        synthesis through detailed placement"
	@echo "make signoff      whole sign-off run"
