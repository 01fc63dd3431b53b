# OWN CHECKS OF THE ROUTED DESIGN
# Each prints one PASS or FAIL line and fails on a report that is missing or can't be read.
SIGNOFF_OUT := $(BUILD)/signoff/pheasant_iser

check-vt: $(FLOW_OUT)/final.v
	python3 flow/check_vt.py $(FLOW_OUT)/final.v

check-vdda:
	python3 flow/check_vdda.py $(SIGNOFF_OUT)/ir/VDDA.voltage.csv

# Each check must fail on a bad input of its own.
check-vt-negative:
	! python3 flow/check_vt.py tests/cases/vt/over_limit.v
	@echo "SLVT CHECK NEGATIVE PASS: a netlist over the limit is caught"

check-vdda-negative:
	! python3 flow/check_vdda.py tests/cases/vdda/over_limit.csv
	@echo "VDDA CHECK NEGATIVE PASS: a drop over the limit is caught"

.PHONY: check-vt check-vdda check-vt-negative check-vdda-negative
