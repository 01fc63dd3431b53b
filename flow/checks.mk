# ROUTED LAYOUT CHECK
CHECK_ROUTE_DEF ?= $(FLOW_OUT)/final.def
CHECK_ROUTE_OUT ?= $(FLOW_OUT)/check_route.log

check-route: $(FLOW_OUT)/final.def
	CHECK_ROUTE_DEF=$(CHECK_ROUTE_DEF) CHECK_ROUTE_DRC=$(FLOW_OUT)/final.drc.rpt CHECK_ROUTE_FINISH_LOG=$(FLOW_OUT)/7_finish.log \
	  openroad -no_splash -exit flow/check_route.tcl > $(CHECK_ROUTE_OUT) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|PENDING|ROUTE CHECK)|^  - ' $(CHECK_ROUTE_OUT); exit $$status

# The check must fail on a layout in which one net has lost its wiring.
check-route-negative: $(FLOW_OUT)/final.def
	python3 tests/route/strip_net.py $(FLOW_OUT)/final.def $(FLOW_OUT)/stripped_net.def cmd_valid
	! $(MAKE) --no-print-directory check-route CHECK_ROUTE_DEF=$(FLOW_OUT)/stripped_net.def \
	  CHECK_ROUTE_OUT=$(FLOW_OUT)/check_route_negative.log > /dev/null 2>&1
	grep -q '^FAIL: 1 of [0-9]* signal nets unrouted' $(FLOW_OUT)/check_route_negative.log
	grep -q '^  - net cmd_valid has no routed wiring' $(FLOW_OUT)/check_route_negative.log
	@echo "ROUTE CHECK NEGATIVE PASS: a net without wiring is caught"

.PHONY: check-route check-route-negative
