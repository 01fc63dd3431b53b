# SIMULATOR (poppy): X CHECK AND SCAN SHIFT

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FLOW_OUT ?= $(BUILD)/flow

.PHONY: xcheck xcheck-negative scan-sim scan-sim-negative

# X CHECK
# The RTL runs with the bench's macro models and the kit's model of the clock gate cell.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_MODELS := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f.startswith("sim/")))')
XCHECK_SIM = poppy sim --top xcheck_tb --seed 1 \
  -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(RTL_FILES) $(XCHECK_MODELS) tests/xcheck/xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_SIM) > $(XCHECK_DIR)/xcheck.log 2>&1 || { grep -h -m 40 'XCHECK\|rror' $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -h 'XCHECK' $(XCHECK_DIR)/xcheck.log

# rst_n stays high from the start, so the clk domain never leaves X. The run passes only if
# the check fails on unknown outputs.
xcheck-negative:
	@mkdir -p $(XCHECK_DIR)
	@! $(XCHECK_SIM) +skip_clk_reset > $(XCHECK_DIR)/negative.log 2>&1
	@grep -h -m 5 'is unknown' $(XCHECK_DIR)/negative.log
	@grep -h 'XCHECK FAIL' $(XCHECK_DIR)/negative.log
	@echo "XCHECK NEGATIVE PASS: the check fails without a clk reset"

# SCAN SHIFT
# The latest netlist of the flow shifts through the kit's cell models, with the macros empty.
# The kit ships RVT models only, and the other flavours are renamed copies.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_OUT)/final.v) $(FLOW_OUT)/4_place.v)
SCAN_GROUPS := AO INVBUF OA SIMPLE SEQ
SCAN_MODELS := $(foreach vt,L R SL,$(foreach group,$(SCAN_GROUPS) empty,$(SCAN_DIR)/cells/$(group)_$(vt).v))
SCAN_SIM = poppy sim --top scan_tb -nospecify +incdir+$(SCAN_DIR) \
  $(addprefix -v ,$(SCAN_MODELS)) tests/scan/scan_macros.v tests/scan/scan_tb.sv

$(SCAN_DIR)/cells/empty_%.v: $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

$(SCAN_DIR)/cells/%.v:
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g' \
	  $(wildcard $(KIT_MODELS)/asap7sc7p5t_$(firstword $(subst _, ,$*))_RVT_TT_*.v) > $@

$(SCAN_DIR)/chains.svh: $(SCAN_NETLIST) tests/scan/chains.tcl
	@mkdir -p $(@D)
	tclsh tests/scan/chains.tcl trace $< $@ > $(SCAN_DIR)/chains.log || { cat $(SCAN_DIR)/chains.log; rm -f $@; exit 1; }
	@tail -n 1 $(SCAN_DIR)/chains.log

scan-sim: $(SCAN_DIR)/chains.svh $(SCAN_MODELS)
	@$(SCAN_SIM) $(SCAN_NETLIST) > $(SCAN_DIR)/scan.log 2>&1 || { grep -h -m 40 'SCAN\|rror' $(SCAN_DIR)/scan.log; exit 1; }
	@grep -h 'SCAN' $(SCAN_DIR)/scan.log

# Two flops on different chains trade scan inputs in a copy of the netlist, which then shifts
# against the lengths of the real one. The run passes only if the copy fails.
scan-sim-negative: $(SCAN_DIR)/chains.svh $(SCAN_MODELS)
	tclsh tests/scan/chains.tcl swap $(SCAN_NETLIST) $(SCAN_DIR)/swapped.v
	@! $(SCAN_SIM) $(SCAN_DIR)/swapped.v > $(SCAN_DIR)/negative.log 2>&1
	@grep -h 'mismatches\|SCAN FAIL' $(SCAN_DIR)/negative.log | grep -v ' 0 mismatches'
	@echo "SCAN NEGATIVE PASS: the swapped netlist fails the shift"
