# Tool commands

THREADS ?= 8

# Synthesis
SYNTH = FLOW_SRAM=$(SRAM_MASTER)$(if $(SYNTH_PERIOD_NS), CORE_PERIOD_NS=$(SYNTH_PERIOD_NS)) gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route
PNR = laypnr -exit

# Extraction, with sign-off's extractor
EXTRACT = openroad -no_init -exit

# Pictures
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui

# Simulation and equivalence
# The equivalence script reads FLOW_SRAM for the design's SRAM library.
export FLOW_SRAM = $(SRAM_MASTER)
SIM = poppy sim
EQUIV = eqcheck --config

# Sign-off
SIGNOFF = signoff

# Project checks
include tools/checks.mk
