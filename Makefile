# Pheasant-ISER block build: RTL checks, testbench, synthesis, layout, sign-off and hand-off views.

BUILD := build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/pheasant_iser.toml

.PHONY: all help lint bench model synth floorplan place cts route finish xcheck scan-sim views check-views signoff early ci clean

all: views

help:
	@echo "targets: lint bench model synth floorplan place cts route finish xcheck scan-sim views check-views signoff early ci clean"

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
-include flow/own_checks.mk
-include flow/checks.mk

# HAND-OFF VIEWS AND THEIR CHECKS
-include flow/views.mk

clean:
	rm -rf $(BUILD)/*

# SIGN-OFF
# The function group needs only the sources, and coverage joins it from RTL freeze on; --early
# judges the placed layout's constraints and taps.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

early: $(BUILD)/flow/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_place.def --out $(BUILD)/signoff/early

# The whole run: the layout to GDS, the bump feed points, the sign-off command in both modes with
# its figures recorded, and the own checks of what the command does not measure. It runs outside
# CI, and every step runs even after a failure.
signoff-run: finish bumps
	signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS) --out $(SIGNOFF_OUT)

SIGNOFF_STEPS := signoff-run eco check-floorplan-final check-vt check-vdda xcheck scan-sim equiv-final
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one landing shows every miss.
CI_STEPS := signoff-function synth place check-floorplan check-floorplan-negative check-vt-negative check-vdda-negative \
            early equiv-place routed check-floorplan-final check-route check-route-negative check-vt equiv-final
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-function signoff-run ci
