# SYNTHESIS AND NETLIST COMPARISON OF THE ECO (gatesyn, eqcheck)
# The patched RTL is synthesized with the same script and settings as the frozen one.
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/design.json tools/synth.tcl constraints/pheasant_iser.func.sdc
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl design=$(ECO_DIR)/design.json depth=$(TRACKER_DEPTH) threads=$(THREADS) out=$(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]\|\[PROOF-001\]' $(@D)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# The comparison of the two netlists only finds the registers whose next state differs; its
# verdict stays open (exit 2) because the registers of the two sides are not tied by a reset, so
# an exit of 1 or 2 with a written diagnosis is taken. The patched layout is proved by equiv-eco.
$(ECO_DIR)/diff/report.json: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(ECO_DIR)/diff
	mkdir -p $(ECO_DIR)/diff/in
	cp $(SYNTH_NETLIST) $(ECO_DIR)/diff/in/old.v
	cp $(ECO_SYNTH_NETLIST) $(ECO_DIR)/diff/in/new.v
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/diff.yaml > $(ECO_DIR)/diff/job.yaml
	cd $$(realpath $(ECO_DIR)/diff) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 1 eqcheck.log; test $$status -le 2
	python3 -c 'import json, sys; json.load(open(sys.argv[1]))["diagnosis"]["failing"]' $(ECO_DIR)/diff/report.json

# EQUIVALENCE OF THE ECO LAYOUT
# The routed ECO netlist against the patched RTL, as equiv-final does for release 1.0.
equiv-eco: LAYOUT_NETLIST = $(ECO_OUT)/final.v
equiv-eco: EQUIV_LAYOUT_DIR = $(ECO_DIR)/equiv
equiv-eco: EQUIV_RTL = $(ECO_RTL_FILES)
equiv-eco: EQUIV_STAGES = $(ECO_DIR)/synth/stages
equiv-eco: $(ECO_OUT)/final.v $(ECO_SYNTH_NETLIST)
