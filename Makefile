# Pheasant-ISER block build: RTL checks, testbench, synthesis, layout, sign-off and hand-off views.

BUILD := build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/pheasant_iser.toml

.PHONY: all help lint bench model synth floorplan place cts route finish xcheck scan-sim views signoff early ci clean

all: views

help:
	@echo "targets: lint bench model synth floorplan place cts route finish xcheck scan-sim views signoff early ci clean"

# SIMULATION, SYNTHESIS AND EQUIVALENCE TOOLS
-include tools/tools.mk
-include tools/layout.mk
-include tools/sim.mk

# TESTBENCH
-include tb/tb.mk

# PROTOCOL MODELS
-include model/model.mk

# LAYOUT STAGES AND OWN CHECKS
-include flow/flow.mk
-include flow/backend.mk

clean:
	rm -rf $(BUILD)/*
