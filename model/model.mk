MODEL_BUILD := build/model
MODEL_BINARIES := $(MODEL_BUILD)/density_pipeline $(MODEL_BUILD)/density_pipeline_broken

.PHONY: model model-broken

model: $(MODEL_BUILD)/density_pipeline
	$<

# The broken variant passes this target only when the checker rejects it.
model-broken: $(MODEL_BUILD)/density_pipeline_broken
	$< > $<.log; status=$$?; cat $<.log; test $$status -eq 1 && grep -q 'Assertion failed' $<.log

$(MODEL_BUILD)/density_pipeline.c: model/density_pipeline.m
	mkdir -p $(@D)
	rumur --threads 1 --output $@ $<

$(MODEL_BUILD)/density_pipeline_broken.m: model/density_pipeline.m
	mkdir -p $(@D)
	sed 's/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/' $< > $@
	grep -q '^  FORWARD_DEPTH: 2;' $@

$(MODEL_BUILD)/density_pipeline_broken.c: $(MODEL_BUILD)/density_pipeline_broken.m
	rumur --threads 1 --output $@ $<

$(MODEL_BINARIES): %: %.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
