VIEWS_OUT := $(BUILD)/views
# The layout that the views are written from, and the stage scripts read their database there.
VIEWS_IN := $(FLOW_OUT)
EQUIV_PROOF := $(BUILD)/equiv/final/proved.sha256
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_CHECK_CORNERS := SS TT FF
VIEW_RUN = FLOW_OUT=$(VIEWS_IN) VIEWS_OUT=$(VIEWS_OUT) $(PNR_RUN)
KIT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef) \
              views/thermal_sensor.lef
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode).$(corner)))
CHECK_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(mode).$(corner)))
VIEW_SENSOR := $(addprefix $(VIEWS_OUT)/thermal_sensor/,thermal_sensor.lef thermal_sensor_ss.lib thermal_sensor_tt.lib \
                 thermal_sensor_ff.lib thermal_sensor.sv)

.SECONDEXPANSION:

# ABSTRACT AND LAYOUT TABLE
$(VIEWS_OUT)/layout_facts.tsv: $(VIEWS_IN)/final.def flow/views_facts.tcl
	@mkdir -p $(@D)
	VIEWS_FACTS=$@ FLOW_OUT=$(VIEWS_IN) $(PNR_RUN) flow/views_facts.tcl > $(VIEWS_OUT)/facts.log 2>&1 || { tail -20 $(VIEWS_OUT)/facts.log; exit 1; }

$(VIEWS_OUT)/pheasant_iser.lef: $(VIEWS_OUT)/layout_facts.tsv flow/views_abstract.py flow/bumps.py
	python3 flow/views_abstract.py --facts $< --def $(VIEWS_IN)/final.def --tech-lef $(TECH_LEF) --lef $@ \
	  --table $(VIEWS_OUT)/layout.rst
$(VIEWS_OUT)/layout.rst: $(VIEWS_OUT)/pheasant_iser.lef ;

# GDS
$(VIEWS_OUT)/pheasant_iser.gds: $(VIEWS_IN)/final.gds flow/views_gds.py flow/lef_shapes.py views/thermal_sensor.lef
	@mkdir -p $(@D)
	python3 flow/views_gds.py --gds $< --lyt $(KIT_LYT) --lef $(MACRO_LEFS) --out $@ --note $(VIEWS_OUT)/abstract_cells.txt

# PARASITICS
$(VIEWS_OUT)/pheasant_iser_SS.spef: $(VIEWS_IN)/final.def flow/views_spef.tcl
	@mkdir -p $(@D)
	$(VIEW_RUN) flow/views_spef.tcl > $(VIEWS_OUT)/spef.log 2>&1 || { tail -20 $(VIEWS_OUT)/spef.log; exit 1; }
	@grep -h '^VIEWS' $(VIEWS_OUT)/spef.log
$(VIEWS_OUT)/pheasant_iser_TT.spef $(VIEWS_OUT)/pheasant_iser_FF.spef: $(VIEWS_OUT)/pheasant_iser_SS.spef ;

# STAND-ALONE CONSTRAINTS
# One file for each mode and corner, named pheasant_iser.MODE.CORNER.sdc. The same session writes
# the layout's own port slack, which the model check compares against.
$(VIEWS_OUT)/pheasant_iser.%.sdc: $(VIEWS_OUT)/pheasant_iser_SS.spef flow/views_sdc.tcl flow/setup.tcl \
                                  constraints/pheasant_iser.$$(word 1,$$(subst ., ,$$*)).sdc
	@mkdir -p $(VIEWS_OUT)/timing
	VIEW_MODE=$(word 1,$(subst ., ,$*)) VIEW_CORNER=$(word 2,$(subst ., ,$*)) $(VIEW_RUN) flow/views_sdc.tcl \
	  > $(VIEWS_OUT)/timing/sdc.$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/timing/sdc.$*.log; exit 1; }
	@grep -h '^VIEWS' $(VIEWS_OUT)/timing/sdc.$*.log

# TIMING MODELS
# One file for each mode and corner, named pheasant_iser_MODE_CORNER.lib.
$(VIEWS_OUT)/pheasant_iser_%.lib: $(VIEWS_OUT)/pheasant_iser_SS.spef flow/views.tcl flow/setup.tcl \
                                  constraints/pheasant_iser.$$(word 1,$$(subst _, ,$$*)).sdc
	@mkdir -p $(VIEWS_OUT)/timing
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(VIEW_RUN) flow/views.tcl \
	  > $(VIEWS_OUT)/timing/model.$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/timing/model.$*.log; exit 1; }
	@grep -h '^VIEWS' $(VIEWS_OUT)/timing/model.$*.log

# PORT TIMING TABLE
$(VIEWS_OUT)/timing.rst: $(foreach case,$(VIEW_CASES),$(VIEWS_OUT)/pheasant_iser.$(case).sdc) flow/views_tables.py
	python3 flow/views_tables.py --views $(VIEWS_OUT) --out $@

# NETLIST AND SCAN CHAINS
$(VIEWS_OUT)/pheasant_iser.v: $(VIEWS_IN)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/pheasant_iser.scan.tsv: $(VIEWS_OUT)/pheasant_iser.v tests/scan/chains.tcl
	tclsh tests/scan/chains.tcl table $< $@ > $(VIEWS_OUT)/scan.log || { cat $(VIEWS_OUT)/scan.log; rm -f $@; exit 1; }
	@tail -n 1 $(VIEWS_OUT)/scan.log

# SENSOR VIEWS
$(VIEWS_OUT)/thermal_sensor/%: views/%
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_OUT)/thermal_sensor/thermal_sensor.sv: sim/thermal_sensor.sv
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(VIEWS_OUT)/pheasant_iser.gds $(VIEWS_OUT)/pheasant_iser.lef $(VIEWS_OUT)/layout.rst $(VIEWS_OUT)/timing.rst \
              $(foreach case,$(VIEW_CASES),$(VIEWS_OUT)/pheasant_iser_$(subst .,_,$(case)).lib $(VIEWS_OUT)/pheasant_iser.$(case).sdc) \
              $(VIEWS_OUT)/pheasant_iser.v $(VIEWS_OUT)/pheasant_iser.scan.tsv \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/pheasant_iser_$(corner).spef) $(VIEW_SENSOR)

$(VIEWS_OUT)/MANIFEST: $(VIEW_FILES)
	cd $(VIEWS_OUT) && sha256sum $(patsubst $(VIEWS_OUT)/%,%,$(VIEW_FILES)) abstract_cells.txt > MANIFEST
	@echo "VIEWS: $(words $(VIEW_FILES)) views in $(VIEWS_OUT), listed in MANIFEST"

views: $(VIEWS_OUT)/MANIFEST

# VIEW CHECKS
# Each prints PASS or FAIL and fails on a missing or unreadable input.
$(VIEWS_OUT)/timing/model.%.tsv: $(VIEWS_OUT)/pheasant_iser_$$(subst .,_,$$*).lib $(VIEWS_OUT)/pheasant_iser.lef \
                                 $(VIEWS_OUT)/pheasant_iser.%.sdc flow/check_views_timing.tcl
	VIEW_MODE=$(word 1,$(subst ., ,$*)) VIEW_CORNER=$(word 2,$(subst ., ,$*)) VIEW_MODEL=$< \
	  VIEW_ABSTRACT=$(VIEWS_OUT)/pheasant_iser.lef VIEW_SDC=$(VIEWS_OUT)/pheasant_iser.$*.sdc VIEW_TABLE=$@ \
	  $(VIEW_RUN) flow/check_views_timing.tcl > $(VIEWS_OUT)/timing/check.$*.log 2>&1 || \
	  { tail -20 $(VIEWS_OUT)/timing/check.$*.log; rm -f $@; exit 1; }

# Arguments: mode, corner, model port table.
compare_timing = python3 flow/compare_port_timing.py --mode $(1) --corner $(2) \
  --layout $(VIEWS_OUT)/timing/layout.$(1).$(2).tsv --layout-no-crpr $(VIEWS_OUT)/timing/layout_no_crpr.$(1).$(2).tsv \
  --model $(3) --gaps flow/model_gaps.tsv

check-views-timing: $(foreach case,$(CHECK_CASES),$(VIEWS_OUT)/timing/model.$(case).tsv)
	@failed=0; for case in $(CHECK_CASES); do \
	  mode=$${case%.*}; corner=$${case#*.}; \
	  $(call compare_timing,$$mode,$$corner,$(VIEWS_OUT)/timing/model.$$case.tsv) || failed=1; \
	done; exit $$failed

check-views-abstract: $(VIEWS_OUT)/pheasant_iser.lef $(VIEWS_OUT)/pheasant_iser.gds
	python3 flow/check_abstract.py --lef $(VIEWS_OUT)/pheasant_iser.lef --gds $(VIEWS_OUT)/pheasant_iser.gds --lyt $(KIT_LYT)

check-views-netlist: $(VIEWS_OUT)/pheasant_iser.v
	python3 flow/check_netlist_proof.py $< $(EQUIV_PROOF)

check-views: check-views-timing check-views-abstract check-views-netlist

# NEGATIVE CASES
# A model with 50 ps more setup on cmd_valid must fail the timing comparison.
check-views-timing-negative: $(VIEWS_OUT)/timing/model.func.SS.tsv
	python3 tests/views/shift_arc.py $(VIEWS_OUT)/pheasant_iser_func_SS.lib $(VIEWS_OUT)/timing/shifted_func_SS.lib cmd_valid setup_rising 50
	VIEW_MODE=func VIEW_CORNER=SS VIEW_MODEL=$(VIEWS_OUT)/timing/shifted_func_SS.lib VIEW_ABSTRACT=$(VIEWS_OUT)/pheasant_iser.lef \
	  VIEW_SDC=$(VIEWS_OUT)/pheasant_iser.func.SS.sdc VIEW_TABLE=$(VIEWS_OUT)/timing/shifted.func.SS.tsv \
	  $(VIEW_RUN) flow/check_views_timing.tcl > $(VIEWS_OUT)/timing/shifted.log 2>&1
	! $(call compare_timing,func,SS,$(VIEWS_OUT)/timing/shifted.func.SS.tsv) > $(VIEWS_OUT)/timing/negative.log
	grep -q '^  - cmd_valid setup' $(VIEWS_OUT)/timing/negative.log
	@echo "VIEWS TIMING CHECK NEGATIVE PASS: a model with a shifted setup arc is caught"

# An abstract with one pin on another layer must fail against the GDS.
check-views-abstract-negative: $(VIEWS_OUT)/pheasant_iser.lef $(VIEWS_OUT)/pheasant_iser.gds
	python3 tests/views/move_pin_layer.py $(VIEWS_OUT)/pheasant_iser.lef $(VIEWS_OUT)/moved_pin.lef cmd_valid
	! python3 flow/check_abstract.py --lef $(VIEWS_OUT)/moved_pin.lef --gds $(VIEWS_OUT)/pheasant_iser.gds --lyt $(KIT_LYT) \
	  > $(VIEWS_OUT)/abstract_negative.log
	grep -q '^  - pin cmd_valid' $(VIEWS_OUT)/abstract_negative.log
	@echo "VIEWS ABSTRACT CHECK NEGATIVE PASS: a pin on the wrong layer is caught"

# A netlist that differs from the proved one by a single added line must fail.
check-views-netlist-negative: $(VIEWS_OUT)/pheasant_iser.v
	cp $< $(VIEWS_OUT)/edited.v
	echo "// edited" >> $(VIEWS_OUT)/edited.v
	! python3 flow/check_netlist_proof.py $(VIEWS_OUT)/edited.v $(EQUIV_PROOF) > $(VIEWS_OUT)/netlist_negative.log 2>&1
	grep -q '^FAIL' $(VIEWS_OUT)/netlist_negative.log
	@echo "VIEWS NETLIST CHECK NEGATIVE PASS: a netlist other than the proved one is caught"

check-views-negative: check-views-timing-negative check-views-abstract-negative check-views-netlist-negative

.PHONY: views check-views check-views-timing check-views-abstract check-views-netlist \
        check-views-negative check-views-timing-negative check-views-abstract-negative check-views-netlist-negative
