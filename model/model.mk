MODEL_OUT := build/model
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
MODEL_BROKEN_messages := 1 2 3 4 5 6
MODEL_BROKEN_rs_pipeline := 1 2 3 4 5 6 7

MODEL_RESULTS := $(MODEL_OUT)/messages.pass $(MODEL_OUT)/messages_depth1.pass $(MODEL_OUT)/rs_pipeline.pass
MODEL_RESULTS += $(foreach b,$(MODEL_BROKEN_messages),$(MODEL_OUT)/messages_broken$(b).fail)
MODEL_RESULTS += $(foreach b,$(MODEL_BROKEN_rs_pipeline),$(MODEL_OUT)/rs_pipeline_broken$(b).fail)

.PHONY: model model-clean

model: $(MODEL_RESULTS)
	@cat $^

# DEFAULT BUILD, MUST PASS
define model_pass
	rumur --deadlock-detection stuck -o $(@:.pass=.c) $<
	cc $(MODEL_CFLAGS) -o $(@:.pass=) $(@:.pass=.c) -lpthread
	/usr/bin/time -f "wall %e s" $(@:.pass=) > $(@:.pass=.log) 2>&1
	@grep -E "states, .* rules fired|^wall" $(@:.pass=.log) | sed 's/^[[:space:]]*/PASS $(notdir $(@:.pass=)): /' > $@
endef

$(MODEL_OUT)/%.pass: model/%.m
	@mkdir -p $(MODEL_OUT)
	$(model_pass)

# One tracker entry for two QPs, so a First can meet a full tracker.
$(MODEL_OUT)/messages_depth1.m: model/messages.m
	@mkdir -p $(MODEL_OUT)
	sed 's/^  TRACKER_DEPTH: 2;/  TRACKER_DEPTH: 1;/' $< > $@

$(MODEL_OUT)/messages_depth1.pass: $(MODEL_OUT)/messages_depth1.m
	$(model_pass)

# BROKEN VARIANTS, MUST FAIL
# One thread gives the shortest counterexample.
define model_fail
	@mkdir -p $(MODEL_OUT)
	sed 's/^  BROKEN: 0;/  BROKEN: $*;/' $< > $(@:.fail=.m)
	rumur --deadlock-detection stuck --threads 1 -o $(@:.fail=.c) $(@:.fail=.m)
	cc $(MODEL_CFLAGS) -o $(@:.fail=) $(@:.fail=.c) -lpthread
	! $(@:.fail=) > $(@:.fail=.log) 2>&1
	grep -m1 -E "(Assertion|invariant|liveness).*failed" $(@:.fail=.log) > $(@:.fail=.line)
	@sed 's/^[[:space:]]*/FAIL $(notdir $(@:.fail=)) as expected: /' $(@:.fail=.line) > $@
endef

$(MODEL_OUT)/messages_broken%.fail: model/messages.m
	$(model_fail)

$(MODEL_OUT)/rs_pipeline_broken%.fail: model/rs_pipeline.m
	$(model_fail)

model-clean:
	rm -rf $(MODEL_OUT)
