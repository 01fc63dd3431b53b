# SYNTHESIS AND EQUIVALENCE (gatesyn, eqcheck)

TRACKER_DEPTH ?= 26
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pheasant_iser.synth.v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(RTL_FILES) constraints/pheasant_iser.func.sdc \
                views/thermal_sensor_ss.lib views/thermal_sensor.lef tools/synth.tcl

.PHONY: synth equiv-synth content-check

synth: $(SYNTH_NETLIST)

# The stamp holds the hashes of the inputs and the settings, and is rewritten only when they
# differ, so a touched file with the same content does not start a new run.
$(SYNTH_DIR)/inputs.sha256: content-check
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "TRACKER_DEPTH=$(TRACKER_DEPTH)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	gatesyn tools/synth.tcl design=design.json depth=$(TRACKER_DEPTH) threads=$(THREADS) out=$(SYNTH_DIR) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]\|\[PROOF-001\]' $(SYNTH_DIR)/synth.log

# eqcheck refuses links and inputs in its working folder, so it runs in the real folder with
# every input one level below.
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top pheasant_iser $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) \
	  -G TRACKER_DEPTH=$(TRACKER_DEPTH) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/synth.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 1 eqcheck.log; exit $$status

# LAYOUT NETLISTS AGAINST THE RTL
# Scan is compared in functional mode: scan_en and test_mode are held at 0, and the scan outputs,
# which the RTL ties low, are taken off both sides. A layout netlist uses every threshold.
# equiv-place checks the placed netlist and equiv-final the routed one, each in its own folder.
# Only a proof that passed leaves proved.sha256, the hash of the netlist that the job read, which
# the hand-off check compares with the netlist of the views.
EQUIV_PLACE_DIR := $(BUILD)/equiv/place
EQUIV_FINAL_DIR := $(BUILD)/equiv/final
PLACE_NETLIST ?= $(BUILD)/flow/4_place.v
FINAL_NETLIST ?= $(BUILD)/flow/final.v
PLACE_LIBERTY = $(shell cat $(SYNTH_DIR)/liberty.txt) \
  $(foreach group,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

EQUIV_RTL = $(RTL_FILES)
EQUIV_STAGES = $(SYNTH_DIR)/stages

equiv-place: LAYOUT_NETLIST = $(PLACE_NETLIST)
equiv-place: EQUIV_LAYOUT_DIR = $(EQUIV_PLACE_DIR)
equiv-place: $(PLACE_NETLIST)
equiv-final: LAYOUT_NETLIST = $(FINAL_NETLIST)
equiv-final: EQUIV_LAYOUT_DIR = $(EQUIV_FINAL_DIR)
equiv-final: $(FINAL_NETLIST)

equiv-place equiv-final equiv-eco:
	rm -rf $(EQUIV_LAYOUT_DIR)
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	gatesyn ref --top pheasant_iser $(addprefix --lib ,$(PLACE_LIBERTY)) --remove-port scan_out \
	  -G TRACKER_DEPTH=$(TRACKER_DEPTH) -o $(EQUIV_LAYOUT_DIR)/in/ref.v --findings $(EQUIV_LAYOUT_DIR)/in/ref.findings \
	  $(EQUIV_RTL) > $(EQUIV_LAYOUT_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_LAYOUT_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_port.py $(LAYOUT_NETLIST) scan_out > $(EQUIV_LAYOUT_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_LAYOUT_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(for lib in $(PLACE_LIBERTY); do echo "'$$lib'"; done | paste -sd, -)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/place.yaml > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd $$(realpath $(EQUIV_LAYOUT_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 1 eqcheck.log; exit $$status
	sha256sum $(LAYOUT_NETLIST) > $(EQUIV_LAYOUT_DIR)/proved.sha256

.PHONY: equiv-place equiv-final

# INSTALLED TOOLS
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tools-check
