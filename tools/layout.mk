# PLACE AND ROUTE (laypnr)
# Layout stages are OpenROAD scripts under flow/; laypnr runs them, with its thread count pinned by THREADS.
PNR_RUN = laypnr -threads $(THREADS) -exit

# CONGESTION MAP
# The router's own routability check lists the crowded places of the placed design, which the map draws.
congestion: $(BUILD)/flow/4_place.odb
	FLOW_OUT=$(BUILD)/flow $(PNR_RUN) tools/hooks/routability.tcl > $(BUILD)/flow/routability.log 2>&1
	python3 flow/congestion_map.py $(BUILD)/flow/4_place.def $(BUILD)/flow/crowded.rpt $(BUILD)/flow/congestion.png

.PHONY: congestion

# CLOCK TREE OPTIONS
# The tree builder spends skew on timing unless -max_skew bounds it. A bound of 0 allows no skew
# on purpose and has repair_timing keep the tree, which holds the port registers together.
export TREE_OPTIONS := -max_skew 0

# TIMER SETTINGS
# Settings of laypnr's timer beyond OpenROAD's, read by every layout stage.
export TIMER_SETTINGS := tools/hooks/timer.tcl
