# Tool commands

THREADS ?= 8

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route
PNR = laypnr -exit

# Extraction, with sign-off's extractor
EXTRACT = openroad -no_init -exit

# Pictures
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck --config

# Sign-off
SIGNOFF = signoff

# Project checks
include tools/checks.mk
