# RELEASE 1.1: FUNCTIONAL ECO ON THE SIGNED-OFF LAYOUT
# The frozen RTL and scripts rebuild the release 1.0 layout under $(FLOW_OUT). The RTL and
# testbench changes stand as patches in eco/, applied here to a copy, and the layout change is a
# script on the 1.0 database.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_OUT := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_BASE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_BASE_SYNTH := $(BUILD)/synth/pheasant_iser.synth.v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/pheasant_iser.synth.v
ECO_LAYOUT_IMAGE := doc/layout_eco.png

.PHONY: eco-src eco-synth eco-patch eco-layout eco-finish

# PATCHED SOURCES
# The copy is made again whenever a patch or a frozen source changes, and design.json follows it.
$(ECO_DIR)/src.hash: $(ECO_PATCHES) design.json $(ECO_BASE_RTL) $(ECO_BASE_BENCH) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/src.hash eco/design_copy.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(ECO_SRC) > $@

eco-src: $(ECO_DIR)/design.json

# GATE-LEVEL PATCH
# The registers whose next state differs between the two synthesized netlists take their logic
# from the new one (record in runs/eco.rst).
# Each ECO stage reruns when the content of its inputs changes, not their dates.
$(ECO_DIR)/patch.hash: $(ECO_SYNTH_NETLIST) $(ECO_BASE_SYNTH) $(ECO_DIR)/diff/report.json flow/eco_patch.py FORCE
	$(stamp)
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.hash
	python3 flow/eco_patch.py $(ECO_SYNTH_NETLIST) $(ECO_BASE_SYNTH) $(ECO_DIR)/diff/report.json $@ > $(ECO_DIR)/patch.log
	@grep -v '^ECO PATCH: register ' $(ECO_DIR)/patch.log

eco-patch: $(ECO_DIR)/patch.tcl

# LAYOUT STAGES
ECO_RUN = ECO_BASE=$(FLOW_OUT) ECO_PATCH=$(ECO_DIR)/patch.tcl FLOW_OUT=$(ECO_OUT)

$(ECO_OUT)/8_patch.hash: $(ECO_DIR)/patch.hash $(FLOW_OUT)/7_finish.hash flow/eco_function.tcl flow/setup.tcl flow/timing_setup.tcl FORCE
	@mkdir -p $(ECO_OUT)
	$(stamp)
$(ECO_OUT)/8_patch.odb: $(ECO_OUT)/8_patch.hash $(ECO_DIR)/patch.tcl $(FLOW_OUT)/final.def
	$(ECO_RUN) ECO_STAGE=patch $(PNR_RUN) flow/eco_function.tcl > $(ECO_OUT)/8_patch.log 2>&1 || (tail -20 $(ECO_OUT)/8_patch.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^ECO' $(ECO_OUT)/8_patch.log

$(ECO_OUT)/8_repair.hash: $(ECO_OUT)/8_patch.hash FORCE
	$(stamp)
$(ECO_OUT)/8_repair.odb: $(ECO_OUT)/8_repair.hash $(ECO_OUT)/8_patch.odb
	$(ECO_RUN) ECO_STAGE=repair $(PNR_RUN) flow/eco_function.tcl > $(ECO_OUT)/8_repair.log 2>&1 || (tail -20 $(ECO_OUT)/8_repair.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^ECO' $(ECO_OUT)/8_repair.log

$(ECO_OUT)/9_finish.hash: $(ECO_OUT)/8_repair.hash FORCE
	$(stamp)
$(ECO_OUT)/final.def: $(ECO_OUT)/9_finish.hash $(ECO_OUT)/8_repair.odb
	$(ECO_RUN) ECO_STAGE=finish $(PNR_RUN) flow/eco_function.tcl > $(ECO_OUT)/9_finish.log 2>&1 || (tail -20 $(ECO_OUT)/9_finish.log; exit 1)
	@grep -h '^TIMING\|^FINISH\|^CELLS' $(ECO_OUT)/9_finish.log

$(ECO_OUT)/final.v: $(ECO_OUT)/final.def ;

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds_merge.py views/thermal_sensor.lef
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd sensor_lef=views/thermal_sensor.lef \
	  -r flow/gds_merge.py > $(ECO_OUT)/final.gds.log 2>&1 || (tail -20 $(ECO_OUT)/final.gds.log; exit 1)
	@grep -h '^GDS' $(ECO_OUT)/final.gds.log

eco-layout: $(ECO_OUT)/final.def $(ECO_OUT)/final.v
eco-finish: eco-layout $(ECO_OUT)/final.gds

# CHECKS OF THE ECO LAYOUT
# The own checks of release 1.0 run on the patched sources and the ECO layout, each in a folder of
# its own.
ECO_SIGNOFF_CONFIG := signoff/pheasant_iser_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/pheasant_iser_eco

.PHONY: signoff-eco-run signoff-eco-function check-floorplan-eco check-vt-eco check-vdda-eco xcheck-eco \
        scan-sim-eco equiv-eco

signoff-eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/eco-function

signoff-eco-run: eco-src eco-synth eco-finish
	signoff run $(ECO_SIGNOFF_CONFIG) --record -j $(THREADS) --out $(ECO_SIGNOFF_OUT)

check-floorplan-eco: $(ECO_OUT)/final.def
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_OUT)/final.def

check-vt-eco: $(ECO_OUT)/final.v
	python3 flow/check_vt.py $(ECO_OUT)/final.v

check-vdda-eco:
	python3 flow/check_vdda.py $(ECO_SIGNOFF_OUT)/ir/VDDA.voltage.csv

xcheck-eco: eco-src
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_DIR)/xcheck

scan-sim-eco: $(ECO_OUT)/final.v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_OUT)/final.v SCAN_DIR=$(ECO_DIR)/scan


# PICTURES OF THE CHANGED PLACES
ECO_PICTURES := doc/eco/region

$(ECO_OUT)/new_cells.txt: $(ECO_OUT)/final.def $(FLOW_OUT)/final.def eco/new_cells.py
	python3 eco/new_cells.py $(FLOW_OUT)/final.def $(ECO_OUT)/final.def > $@

eco-pictures: $(ECO_OUT)/new_cells.txt flow/eco_pictures.tcl
	@mkdir -p $(dir $(ECO_PICTURES))
	PICTURE_DEF=$(ECO_OUT)/final.def PICTURE_SIDE=after PICTURE_NEW_CELLS=$< PICTURE_REGIONS=$(ECO_OUT)/regions.txt \
	  PICTURE_PREFIX=$(ECO_PICTURES) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_pictures.tcl \
	  > $(ECO_OUT)/pictures_after.log 2>&1 || (tail -20 $(ECO_OUT)/pictures_after.log; exit 1)
	PICTURE_DEF=$(FLOW_OUT)/final.def PICTURE_SIDE=before PICTURE_REGIONS=$(ECO_OUT)/regions.txt \
	  PICTURE_PREFIX=$(ECO_PICTURES) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_pictures.tcl \
	  > $(ECO_OUT)/pictures_before.log 2>&1 || (tail -20 $(ECO_OUT)/pictures_before.log; exit 1)
	@grep -h '^PICTURE' $(ECO_OUT)/pictures_after.log $(ECO_OUT)/pictures_before.log

# HAND-OFF VIEWS OF THE ECO LAYOUT
views-eco: equiv-eco
	$(MAKE) --no-print-directory views check-views VIEWS_IN=$(ECO_OUT) VIEWS_OUT=$(ECO_DIR)/views \
	  EQUIV_PROOF=$(ECO_DIR)/equiv/proved.sha256

.PHONY: eco-pictures views-eco
