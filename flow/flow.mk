FLOW_OUT := $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_DENSITY ?= 0.66
NETLIST ?= $(BUILD)/synth/pheasant_iser.synth.v

export PLATFORM_DIR THREADS PLACE_DENSITY NETLIST
export FLOW_OUT

FLOW_COMMON := flow/setup.tcl flow/outline.tcl flow/rows.tcl views/thermal_sensor.lef constraints/pheasant_iser.func.sdc

# Each stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(FLOW_OUT)
	@cat $(filter-out FORCE,$^) | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_OUT)/1_floorplan.hash: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/1_floorplan.hash
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_OUT)/1_floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/1_floorplan.log; exit 1)

$(FLOW_OUT)/2_trial.hash: $(FLOW_OUT)/1_floorplan.hash flow/trial.tcl flow/placement_units.tcl FORCE
	$(stamp)
$(FLOW_OUT)/sensor_position.tcl: $(FLOW_OUT)/2_trial.hash $(FLOW_OUT)/1_floorplan.odb
	$(PNR_RUN) flow/trial.tcl > $(FLOW_OUT)/2_trial.log 2>&1 || (tail -20 $(FLOW_OUT)/2_trial.log; exit 1)

$(FLOW_OUT)/3_power.hash: $(FLOW_OUT)/2_trial.hash flow/power.tcl flow/spares.tcl flow/pdn.tcl flow/sensor_supply.tcl FORCE
	$(stamp)
$(FLOW_OUT)/3_power.odb: $(FLOW_OUT)/3_power.hash $(FLOW_OUT)/sensor_position.tcl
	$(PNR_RUN) flow/power.tcl > $(FLOW_OUT)/3_power.log 2>&1 || (tail -20 $(FLOW_OUT)/3_power.log; exit 1)

$(FLOW_OUT)/4_place.hash: $(FLOW_OUT)/3_power.hash flow/place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_place.hash $(FLOW_OUT)/3_power.odb
	$(PNR_RUN) flow/place.tcl > $(FLOW_OUT)/4_place.log 2>&1 || (tail -20 $(FLOW_OUT)/4_place.log; exit 1)

floorplan: $(FLOW_OUT)/1_floorplan.odb
place: $(FLOW_OUT)/4_place.odb

FORCE:
.PHONY: FORCE floorplan place

# FLOORPLAN AND SCAN TARGETS
CHECK_DEF ?= $(FLOW_OUT)/4_place.def
check-floorplan:
	CHECK_DEF=$(CHECK_DEF) START_AREA=$(FLOW_OUT)/1_floorplan.area.tcl openroad -no_splash -exit flow/check_floorplan.tcl \
	  > $(FLOW_OUT)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|UTILIZATION|FLOORPLAN)|^  ' $(FLOW_OUT)/check_floorplan.log; exit $$status

# The check must fail on a layout with a port moved off its edge.
check-floorplan-negative:
	tclsh tests/floorplan/move_pin.tcl $(CHECK_DEF) $(FLOW_OUT)/moved_pin.def cmd_valid
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW_OUT)/moved_pin.def > $(FLOW_OUT)/check_negative.log 2>&1
	grep -q 'cmd_valid' $(FLOW_OUT)/check_negative.log
	@echo "FLOORPLAN CHECK NEGATIVE PASS: a port off its edge is caught"

# The routed layout is checked as well, since the chains are stitched again after the clock tree.
check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW_OUT)/final.def

.PHONY: check-floorplan check-floorplan-negative check-floorplan-final

# BUMP FEED POINTS
# The sign-off configuration includes the feed points, which follow the VDDA bump that the sensor's place selects.
bumps: $(FLOW_OUT)/final.def flow/bumps.py
	python3 flow/bumps.py $(FLOW_OUT)/final.def signoff/bumps.toml

.PHONY: bumps
