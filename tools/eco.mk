# SYNTHESIS AND EQUIVALENCE OF THE ECO (gatesyn, eqcheck)
# The patched RTL is synthesized with the same script and settings as rtl/.
ECO_SYNTH_INPUTS = $(ECO_RTL_FILES) tools/synth.tcl constraints/pheasant_iser.func.sdc \
                   views/thermal_sensor_ss.lib views/thermal_sensor.lef

$(ECO_DIR)/synth/inputs.sha256: $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SYNTH_INPUTS); echo "TRACKER_DEPTH=$(TRACKER_DEPTH)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/inputs.sha256
	gatesyn tools/synth.tcl design=$(ECO_DIR)/design.json depth=$(TRACKER_DEPTH) threads=$(THREADS) out=$(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]\|\[PROOF-001\]' $(@D)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# EQUIVALENCE OF THE ECO LAYOUT
# The routed ECO netlist against the patched RTL, as equiv-final does for rtl/.
equiv-eco: LAYOUT_NETLIST = $(ECO_OUT)/final.v
equiv-eco: EQUIV_LAYOUT_DIR = $(ECO_DIR)/equiv
equiv-eco: EQUIV_RTL = $(ECO_RTL_FILES)
equiv-eco: EQUIV_STAGES = $(ECO_DIR)/synth/stages
equiv-eco: $(ECO_OUT)/final.v $(ECO_SYNTH_NETLIST)

.PHONY: eco-synth equiv-eco
