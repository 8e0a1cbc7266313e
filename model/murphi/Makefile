MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MURPHI_DIR)/../../build/model)
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600
MURPHI_MODELS := hist_bank acq_handshake
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --set-capacity 1073741824

.PHONY: model model-broken model-force

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)

model-force:

# generate and compile
$(MODEL_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# run, failing on any error, unreached cover or overrun
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin model-force
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v '^\s*thread' $@.run | tail -n 60; echo "model $* FAILED"; exit 1; }
	@mv $@.run $@
	@grep -A2 'State Space Explored' $@ | tail -n 1

# each model must fail on a variant with one rule of the plan removed
model-broken: $(MODEL_BUILD)/broken/hist_bank_no_forward.log $(MODEL_BUILD)/broken/acq_handshake_snapshot_reload.log

$(MODEL_BUILD)/broken/hist_bank_no_forward.m: $(MURPHI_DIR)/hist_bank.m
	@mkdir -p $(@D)
	sed 's/x.use_last := o.upd_row = o.inc_row;/x.use_last := false;/' $< > $@
	@! cmp -s $< $@

$(MODEL_BUILD)/broken/acq_handshake_snapshot_reload.m: $(MURPHI_DIR)/acq_handshake.m
	@mkdir -p $(@D)
	sed 's/load_snapshot := start_dump;/load_snapshot := true;/' $< > $@
	@! cmp -s $< $@

$(MODEL_BUILD)/broken/%.c: $(MODEL_BUILD)/broken/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/broken/hist_bank_no_forward.log: EXPECTED := invariant "bin count equals reference" failed
$(MODEL_BUILD)/broken/acq_handshake_snapshot_reload.log: EXPECTED := invariant "snapshot stable while requested" failed

$(MODEL_BUILD)/broken/%.log: $(MODEL_BUILD)/broken/%.bin model-force
	@echo "broken model $*"
	@if timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; then echo "broken model $* passed"; exit 1; fi
	@grep -q '$(EXPECTED)' $@.run || { tail -n 40 $@.run; echo "broken model $* failed for another reason"; exit 1; }
	@mv $@.run $@
	@echo "broken model $* fails: $(EXPECTED)"

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/broken/%.m $(MODEL_BUILD)/broken/%.c
