# RELEASE 1.3: FUNCTIONAL ECO ON THE SIGNED-OFF 1.2 LAYOUT
# Kept for the record and not included since release 1.4, a new layout whose rtl/ already holds
# this change. It runs at commit 8224d43, where rtl/ and the scripts rebuild the release 1.2
# layout under $(FLOW_OUT). The 1.3 RTL change stands as a patch in eco/, applied here to a copy. The layout change connects spare cells and moves load
# pins on the 1.2 database, then repairs the changed paths' timing with new and resized cells.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_OUT := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch
ECO_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_BASE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/pheasant_iser.synth.v
ECO_REACH ?= 80

.PHONY: eco-src eco-patch eco-layout eco-finish

# PATCHED SOURCES
# The copy is made again whenever the patch or a source changes, and design.json follows it.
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
# The layout's netlist and the synthesized 1.3 netlist are simulated side by side, and each point
# whose input differs is mended at the layout net or pin where the fewest gates do it. The gates
# are then built from spare cells within $(ECO_REACH) um (record in runs/eco.rst).
$(ECO_DIR)/points.hash: $(ECO_SYNTH_NETLIST) $(FLOW_OUT)/final.v flow/eco_points.py eco/manual.json FORCE
	$(stamp)
$(ECO_DIR)/points.json: $(ECO_DIR)/points.hash
	python3 flow/eco_points.py $(PLATFORM_DIR)/lib/NLDM $(FLOW_OUT)/final.v $(ECO_SYNTH_NETLIST) $@ eco/manual.json > $(ECO_DIR)/points.log 2>&1 || \
	  (tail -20 $(ECO_DIR)/points.log; exit 1)
	@grep -v 'sites for' $(ECO_DIR)/points.log | grep '^ECO POINTS: [0-9]\|gate '

# The fix given by hand names two layout nets, which must still carry c4_pending.
$(ECO_DIR)/pending.hash: $(FLOW_OUT)/final.v flow/eco_pending_net.py eco/manual.json FORCE
	$(stamp)
$(ECO_DIR)/pending.txt: $(ECO_DIR)/pending.hash
	python3 flow/eco_pending_net.py $(PLATFORM_DIR)/lib/NLDM $(FLOW_OUT)/final.v > $@.new
	python3 -c 'import json, sys; nets = json.load(open("eco/manual.json"))["fixes"][0]["helper"]["inputs"]; \
	  line = open(sys.argv[1]).read(); sys.exit(0 if all(net in line.split() for net in nets) else f"manual fix names {nets}, but {line}")' $@.new
	mv $@.new $@
	@cat $@

$(ECO_DIR)/spares.hash: $(ECO_DIR)/points.hash flow/eco_spares.py eco/manual.json $(FLOW_OUT)/final.def FORCE
	$(stamp)
$(ECO_DIR)/spares.tcl: $(ECO_DIR)/spares.hash $(ECO_DIR)/points.json $(ECO_DIR)/pending.txt
	python3 flow/eco_spares.py $(PLATFORM_DIR)/lib/NLDM $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def $(FLOW_OUT)/spares.txt \
	  $(ECO_DIR)/points.json eco/manual.json $(ECO_REACH) $@ > $(ECO_DIR)/spares.log 2>&1 || (tail -20 $(ECO_DIR)/spares.log; exit 1)
	@tail -1 $(ECO_DIR)/spares.log

eco-patch: $(ECO_DIR)/spares.tcl

# LAYOUT STAGES
# The spare stage connects spare cells and moves load pins. The repair stage then mends the
# changed paths' timing with buffers and resized drivers, which changes base layers.
$(ECO_OUT)/8_spares.hash: $(ECO_DIR)/spares.hash $(FLOW_OUT)/7_finish.hash flow/eco_metal.tcl flow/setup.tcl flow/timing_setup.tcl FORCE
	@mkdir -p $(ECO_OUT)
	$(stamp)
$(ECO_OUT)/8_spares.odb: $(ECO_OUT)/8_spares.hash $(ECO_DIR)/spares.tcl $(FLOW_OUT)/final.def
	ECO_BASE=$(FLOW_OUT) ECO_PATCH=$(ECO_DIR)/spares.tcl FLOW_OUT=$(ECO_OUT) $(PNR_RUN) flow/eco_metal.tcl \
	  > $(ECO_OUT)/8_spares.log 2>&1 || (tail -20 $(ECO_OUT)/8_spares.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^ECO' $(ECO_OUT)/8_spares.log

$(ECO_OUT)/8_repair.hash: $(ECO_OUT)/8_spares.hash flow/eco_repair.tcl FORCE
	$(stamp)
$(ECO_OUT)/final.def: $(ECO_OUT)/8_repair.hash $(ECO_OUT)/8_spares.odb
	FLOW_OUT=$(ECO_OUT) $(PNR_RUN) flow/eco_repair.tcl > $(ECO_OUT)/8_repair.log 2>&1 || (tail -20 $(ECO_OUT)/8_repair.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^ECO: [0-9]\|^FINISH\|^CELLS' $(ECO_OUT)/8_repair.log

$(ECO_OUT)/final.v: $(ECO_OUT)/final.def ;

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds_merge.py views/thermal_sensor.lef
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd sensor_lef=views/thermal_sensor.lef \
	  -r flow/gds_merge.py > $(ECO_OUT)/final.gds.log 2>&1 || (tail -20 $(ECO_OUT)/final.gds.log; exit 1)
	@grep -h '^GDS' $(ECO_OUT)/final.gds.log

eco-layout: $(ECO_OUT)/final.def $(ECO_OUT)/final.v
eco-finish: eco-layout $(ECO_OUT)/final.gds

# ROUTED TIMING OF THE CHANGED POINTS
# The worst setup and hold slack over the corners at each point that the patch changed, in the
# flow's extraction, and the worst of each unit (record in runs/eco.rst).
eco-paths: $(ECO_OUT)/final.def $(ECO_DIR)/points.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["changed_points"]))' $(ECO_DIR)/points.json \
	  > $(ECO_DIR)/changed_points.txt
	ECO_POINTS=$(ECO_DIR)/changed_points.txt ECO_PATHS=$(ECO_DIR)/paths.txt FLOW_OUT=$(ECO_OUT) $(PNR_RUN) flow/eco_paths.tcl \
	  > $(ECO_DIR)/paths.log 2>&1 || (tail -20 $(ECO_DIR)/paths.log; exit 1)
	@awk '{split($$1, part, "."); unit = part[1]; if (!(unit in setup) || $$2 < setup[unit]) setup[unit] = $$2; \
	  if (!(unit in hold) || $$3 < hold[unit]) hold[unit] = $$3; count[unit]++} \
	  END {for (unit in count) printf "ECO PATHS: %s, %d points, worst setup %+.1f ps, worst hold %+.1f ps\n", unit, count[unit], setup[unit], hold[unit]}' \
	  $(ECO_DIR)/paths.txt | sort

.PHONY: eco-paths

# PATCH SCREEN
# The ECO netlist must match the 1.3 netlist on three sets of patterns that the patch search never
# saw, and the 1.2 netlist must not.
check-eco: $(ECO_OUT)/final.v $(ECO_SYNTH_NETLIST)
	python3 flow/eco_check.py $(PLATFORM_DIR)/lib/NLDM $(ECO_OUT)/final.v $(ECO_SYNTH_NETLIST)

check-eco-negative: $(FLOW_OUT)/final.v $(ECO_SYNTH_NETLIST)
	! python3 flow/eco_check.py $(PLATFORM_DIR)/lib/NLDM $(FLOW_OUT)/final.v $(ECO_SYNTH_NETLIST) check1 > $(ECO_DIR)/check_negative.log
	grep -q '^ECO CHECK FAIL' $(ECO_DIR)/check_negative.log
	@echo "ECO CHECK NEGATIVE PASS: the 1.2 netlist is caught"

.PHONY: check-eco check-eco-negative

# CHECKS OF THE ECO LAYOUT
# The own checks run on the patched sources and the ECO layout, each in a folder of its own.
ECO_SIGNOFF_CONFIG := eco/pheasant_iser_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/pheasant_iser_eco

.PHONY: signoff-eco-run signoff-eco-function check-floorplan-eco check-vt-eco check-vdda-eco xcheck-eco \
        scan-sim-eco equiv-eco eco-pictures views-eco

signoff-eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/eco-function

signoff-eco-run: eco-src eco-synth eco-finish bumps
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
# The whole ECO layout, as doc/layout.png shows 1.2; each cluster that the ECO used, in a 20 um
# window before and after, with the used spares in the fill that stands out; and a window around
# each group of cells that the ECO added or resized, marked the same way after the ECO.
ECO_PICTURES := doc/eco
eco-pictures: $(ECO_OUT)/final.def $(ECO_DIR)/spares.tcl flow/cell_picture.py flow/eco_regions.py flow/layout_image.tcl
	@mkdir -p $(ECO_PICTURES)
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE=$(ECO_PICTURES)/layout.png FLOW_OUT=$(ECO_OUT) openroad -no_init -exit flow/layout_image.tcl \
	  > $(ECO_DIR)/layout_image.log 2>&1 || (tail -20 $(ECO_DIR)/layout_image.log; exit 1)
	python3 flow/eco_regions.py $(FLOW_OUT)/final.def $(ECO_OUT)/final.def > $(ECO_DIR)/regions.txt
	while read name x0 y0 x1 y1 pattern; do \
	  CELL_PICTURE_NONE_MARKED=1 python3 flow/cell_picture.py $(FLOW_OUT)/final.def $(PLATFORM_DIR)/lef "$$pattern" $$x0 $$y0 $$x1 $$y1 $(ECO_PICTURES)/$${name}_before.png 16 || exit 1; \
	  python3 flow/cell_picture.py $(ECO_OUT)/final.def $(PLATFORM_DIR)/lef "$$pattern" $$x0 $$y0 $$x1 $$y1 $(ECO_PICTURES)/$${name}_after.png 16 || exit 1; \
	done < $(ECO_DIR)/regions.txt
	awk '/^ECO SPARES: eco_(fix|manual)[0-9]* in spare_/ {sub(",", "", $$5); print $$5}' $(ECO_DIR)/spares.log | sort -u | while read cluster; do \
	  used=$$(grep -o "$${cluster}_[a-z0-9]*_[0-9]*" $(ECO_DIR)/spares.tcl | sort -u | paste -sd'|'); \
	  window=$$(awk -v name=$$cluster '$$1 == name {print $$2 - 10, $$3 - 10, $$2 + 10, $$3 + 10}' $(FLOW_OUT)/spares.txt); \
	  python3 flow/cell_picture.py $(FLOW_OUT)/final.def $(PLATFORM_DIR)/lef "^($$used)$$" $$window $(ECO_PICTURES)/$${cluster}_before.png 16 || exit 1; \
	  python3 flow/cell_picture.py $(ECO_OUT)/final.def $(PLATFORM_DIR)/lef "^($$used)$$" $$window $(ECO_PICTURES)/$${cluster}_after.png 16 || exit 1; \
	done

# HAND-OFF VIEWS OF THE ECO LAYOUT
views-eco: equiv-eco
	$(MAKE) --no-print-directory views check-views VIEWS_IN=$(ECO_OUT) VIEWS_OUT=$(ECO_DIR)/views \
	  EQUIV_PROOF=$(ECO_DIR)/equiv/proved.sha256
