# Protocol models, checked with rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

RUMUR_FLAGS_hsb_messages := --deadlock-detection stuck
RUMUR_FLAGS_hsb_bank_pipe := --deadlock-detection off

MODELS := hsb_messages hsb_bank_pipe

.PHONY: model
model: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || apt-get install -y rumur
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or ends without the verifier's clean status fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	  grep -v -e 'further liveness constraints proved' -e 'states explored in' $@.part | tail -12; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	    echo "model $* failed (exit $$status), see $@.part"; exit 1; fi
	mv $@.part $@
