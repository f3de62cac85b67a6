MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 1
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_RUNS := link regport pipeline_bubbles pipeline_drains pipeline_order pipeline_latency

.PHONY: model
.SECONDARY:
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

$(MODEL_BUILD)/link.m: $(MODEL_SOURCE)/link.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/regport.m: $(MODEL_SOURCE)/regport.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the pipeline model has four configurations, selected by its MODE constant
$(MODEL_BUILD)/pipeline_%.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  MODE: BUBBLES;/  MODE: $(shell echo $* | tr a-z A-Z);/' $< > $@
	grep -q '^  MODE: $(shell echo $* | tr a-z A-Z);' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that finds an error, times out or dies fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1 || (tail -n 60 $@.tmp; exit 1)
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -A 2 'State Space Explored' $@
