BACKEND_COMMON := flow/setup.tcl flow/timing_setup.tcl constraints/pheasant_iser.func.sdc $(TIMER_SETTINGS)
LAYOUT_IMAGE := doc/layout.png
export LAYOUT_IMAGE

# CLOCK TREE
$(FLOW_OUT)/5_cts.hash: $(FLOW_OUT)/4_place.hash $(BACKEND_COMMON) flow/cts.tcl flow/scan_restitch.tcl FORCE
	$(stamp)
$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/5_cts.hash $(FLOW_OUT)/4_place.odb
	$(PNR_RUN) flow/cts.tcl > $(FLOW_OUT)/5_cts.log 2>&1 || (tail -20 $(FLOW_OUT)/5_cts.log; exit 1)
	@grep -h '^TIMING\|^CELLS' $(FLOW_OUT)/5_cts.log

# ROUTING
$(FLOW_OUT)/6_route.hash: $(FLOW_OUT)/5_cts.hash flow/route.tcl flow/extract.tcl FORCE
	$(stamp)
$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/6_route.hash $(FLOW_OUT)/5_cts.odb
	$(PNR_RUN) flow/route.tcl > $(FLOW_OUT)/6_route.log 2>&1 || (tail -20 $(FLOW_OUT)/6_route.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^CELLS' $(FLOW_OUT)/6_route.log

# ECO ON THE ROUTED DATABASE
# Round 0 removes the hold cells that the routed extraction no longer needs; rounds 1 and 2 then
# repair the last setup, hold and design-rule misses on extracted parasitics. Each round is a
# session of its own, and only the touched nets are routed again.
$(FLOW_OUT)/6_trim.hash: $(FLOW_OUT)/6_route.hash flow/eco.tcl flow/extract.tcl FORCE
	$(stamp)
$(FLOW_OUT)/6_trim.odb: $(FLOW_OUT)/6_trim.hash $(FLOW_OUT)/6_route.odb
	ECO_ROUND=0 $(PNR_RUN) flow/eco.tcl > $(FLOW_OUT)/6_trim.log 2>&1 || (tail -20 $(FLOW_OUT)/6_trim.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^CELLS\|^ECO' $(FLOW_OUT)/6_trim.log

$(FLOW_OUT)/6_eco_1.hash: $(FLOW_OUT)/6_trim.hash FORCE
	$(stamp)
$(FLOW_OUT)/6_eco_1.odb: $(FLOW_OUT)/6_eco_1.hash $(FLOW_OUT)/6_trim.odb
	ECO_ROUND=1 $(PNR_RUN) flow/eco.tcl > $(FLOW_OUT)/6_eco_1.log 2>&1 || (tail -20 $(FLOW_OUT)/6_eco_1.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^CELLS\|^ECO' $(FLOW_OUT)/6_eco_1.log

$(FLOW_OUT)/6_eco.hash: $(FLOW_OUT)/6_eco_1.hash FORCE
	$(stamp)
$(FLOW_OUT)/6_eco.odb: $(FLOW_OUT)/6_eco.hash $(FLOW_OUT)/6_eco_1.odb
	ECO_ROUND=2 $(PNR_RUN) flow/eco.tcl > $(FLOW_OUT)/6_eco.log 2>&1 || (tail -20 $(FLOW_OUT)/6_eco.log; exit 1)
	@grep -h '^TIMING\|^ROUTE\|^CELLS\|^ECO' $(FLOW_OUT)/6_eco.log

# HOLD PROBE
# The hold slack that each hold cell of the ECO stage leaves beyond its own delay (run trim-probe).
hold-probe: $(FLOW_OUT)/6_eco.odb flow/hold_probe.tcl
	$(PNR_RUN) flow/hold_probe.tcl > $(FLOW_OUT)/hold_probe.log 2>&1 || (tail -20 $(FLOW_OUT)/hold_probe.log; exit 1)
	@grep -h '^HOLD PROBE' $(FLOW_OUT)/hold_probe.log

# CLOCK REPORTS
$(FLOW_OUT)/%.clock.txt: $(FLOW_OUT)/%.odb flow/clock_report.tcl
	CLOCK_STAGE=$* $(PNR_RUN) flow/clock_report.tcl > $(FLOW_OUT)/$*.clock.log 2>&1 || (tail -20 $(FLOW_OUT)/$*.clock.log; exit 1)
	@cat $@

# FINISH
$(FLOW_OUT)/7_finish.hash: $(FLOW_OUT)/6_eco.hash flow/finish.tcl flow/extract.tcl FORCE
	$(stamp)
$(FLOW_OUT)/final.def: $(FLOW_OUT)/7_finish.hash $(FLOW_OUT)/6_eco.odb
	$(PNR_RUN) flow/finish.tcl > $(FLOW_OUT)/7_finish.log 2>&1 || (tail -20 $(FLOW_OUT)/7_finish.log; exit 1)
	@grep -h '^TIMING\|^FINISH\|^CELLS' $(FLOW_OUT)/7_finish.log

# Netlists are written beside their databases.
$(FLOW_OUT)/4_place.v: $(FLOW_OUT)/4_place.odb ;
$(FLOW_OUT)/final.v: $(FLOW_OUT)/final.def ;

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/gds_merge.py views/thermal_sensor.lef
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd sensor_lef=views/thermal_sensor.lef \
	  -r flow/gds_merge.py > $(FLOW_OUT)/final.gds.log 2>&1 || (tail -20 $(FLOW_OUT)/final.gds.log; exit 1)
	@grep -h '^GDS' $(FLOW_OUT)/final.gds.log

$(LAYOUT_IMAGE): $(FLOW_OUT)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(FLOW_OUT)/layout_image.log 2>&1 || \
	  (tail -20 $(FLOW_OUT)/layout_image.log; exit 1)

cts: $(FLOW_OUT)/5_cts.odb $(FLOW_OUT)/5_cts.clock.txt
route: $(FLOW_OUT)/6_route.odb $(FLOW_OUT)/6_route.clock.txt
eco: $(FLOW_OUT)/6_eco.odb $(FLOW_OUT)/6_eco.clock.txt
finish: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.gds $(LAYOUT_IMAGE)
routed: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v

.PHONY: cts route eco finish routed

# SPARE CELL PICTURES
# The four clusters at the response logic, each in a 20 um window, with the spare cells in a fill
# that stands out from the logic around them. A later ECO draws its added cells the same way.
SPARE_PICTURES := doc/spares
spare-pictures: $(FLOW_OUT)/final.def flow/cell_picture.py
	@mkdir -p $(SPARE_PICTURES)
	awk 'NR > 1 && $$6 != "spread" {print $$1, $$2, $$3, $$6}' $(FLOW_OUT)/spares.txt | \
	  while read name x y unit; do \
	    python3 flow/cell_picture.py $< $(PLATFORM_DIR)/lef "^$${name}_" $$(echo "$$x $$y" | awk '{print $$1 - 10, $$2 - 10, $$1 + 10, $$2 + 10}') \
	      $(SPARE_PICTURES)/$${name}_$${unit}.png 16 || exit 1; \
	  done

.PHONY: spare-pictures

# SRAM CLOCK SLEW AT TT
$(FLOW_OUT)/final.sram_slew.txt: $(FLOW_OUT)/final.def flow/sram_clock_slew.tcl
	$(PNR_RUN) flow/sram_clock_slew.tcl > $(FLOW_OUT)/sram_clock_slew.log 2>&1 || (tail -20 $(FLOW_OUT)/sram_clock_slew.log; exit 1)
	grep '^SRAM CLOCK SLEW' $(FLOW_OUT)/sram_clock_slew.log > $@
	@tail -1 $@

sram-clock-slew: $(FLOW_OUT)/final.sram_slew.txt

.PHONY: sram-clock-slew

# HOLD AGAINST SIGN-OFF
# The worst 200 hold endpoints of the sign-off run at FF, and the worst 100 on SRAM inputs and on
# register D pins, read again by the flow's timer on the same layout.
HOLD_STA := $(BUILD)/signoff/pheasant_iser/timing/func/FF/sta.tsv
hold-compare: $(HOLD_STA) flow/hold_compare.tcl flow/compare_hold.py
	@mkdir -p $(FLOW_OUT)/hold_compare
	grep -P '^slack\tmin\thold' $(HOLD_STA) | sort -t"$$(printf '\t')" -k5 -g > $(FLOW_OUT)/hold_compare/all.tsv
	head -200 $(FLOW_OUT)/hold_compare/all.tsv > $(FLOW_OUT)/hold_compare/worst.tsv
	grep -P 'u_macro/' $(FLOW_OUT)/hold_compare/all.tsv | head -100 > $(FLOW_OUT)/hold_compare/sram.tsv
	grep -P '/D\t' $(FLOW_OUT)/hold_compare/all.tsv | head -100 > $(FLOW_OUT)/hold_compare/d.tsv
	cat $(FLOW_OUT)/hold_compare/worst.tsv $(FLOW_OUT)/hold_compare/sram.tsv $(FLOW_OUT)/hold_compare/d.tsv | cut -f6 > $(FLOW_OUT)/hold_compare/pins.txt
	HOLD_PINS=$(FLOW_OUT)/hold_compare/pins.txt $(PNR_RUN) flow/hold_compare.tcl > $(FLOW_OUT)/hold_compare/flow.log 2>&1 || \
	  (tail -20 $(FLOW_OUT)/hold_compare/flow.log; exit 1)
	for group in worst sram d; do \
	  echo "$$group:"; python3 flow/compare_hold.py $(FLOW_OUT)/hold_compare/$$group.tsv $(FLOW_OUT)/hold_compare/flow.log 200 || exit 1; \
	done

.PHONY: hold-compare hold-probe
