# Murphi models of the table-update protocol and the tile pipeline (rumur)

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Deadlock is checked by each model's liveness property instead, because a
# finished run has no transition left and rumur would report it as stuck.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off

.PHONY: model model-faults

model: $(MODEL_BUILD)/table_protocol.log $(MODEL_BUILD)/tile_pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	./$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@echo "$*: $$(grep -E 'states, .* rules fired' $@)"

# Fault runs: each switches one fix off and must end in the violation named

model_setting_name = $(word 1,$(subst =, ,$(1)))
model_setting_value = $(word 2,$(subst =, ,$(1)))

define MODEL_FAULT
model-faults: $(MODEL_BUILD)/fault/$(1).log

$(MODEL_BUILD)/fault/$(1).log: model/$(2).m
	mkdir -p $$(@D)
	sed $(foreach setting,$(3),-e 's/^  $(call model_setting_name,$(setting)): [0-9]*;/  $(call model_setting_name,$(setting)): $(call model_setting_value,$(setting));/') $$< > $(MODEL_BUILD)/fault/$(1).m
	$(foreach setting,$(3),grep -q '^  $(call model_setting_name,$(setting)): $(call model_setting_value,$(setting));' $(MODEL_BUILD)/fault/$(1).m && ) true
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/fault/$(1).c $(MODEL_BUILD)/fault/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault/$(1).verifier $(MODEL_BUILD)/fault/$(1).c -lpthread
	! $(MODEL_BUILD)/fault/$(1).verifier > $$@.part 2>&1
	grep -qF '$(4)' $$@.part
	mv $$@.part $$@
	@echo "$(1): $(4): $$$$(grep -E 'states, .* rules fired' $$@)"
endef

$(eval $(call MODEL_FAULT,fetch-not-held,table_protocol,HOLD_FETCHES=0,old extent installed after the acknowledge))
$(eval $(call MODEL_FAULT,window-write-early,table_protocol,WAIT_WINDOW_WRITE=0,LBA out of range for a mapped block))
$(eval $(call MODEL_FAULT,fetched-extent-kept,table_protocol,DROP_FETCHED_EXTENT=0,old extent installed after the acknowledge))
$(eval $(call MODEL_FAULT,old-beats-taken,table_protocol,DISCARD_OLD_BEATS=0,response beat not expected by the miss unit))
$(eval $(call MODEL_FAULT,ack-before-runs,table_protocol,ACK_WAITS_FOR_RUNS=0,descriptor from an old extent after the acknowledge))
$(eval $(call MODEL_FAULT,ack-waits-for-miss,table_protocol,ACK_IGNORES_MISS=0,liveness property))
$(eval $(call MODEL_FAULT,lookup-unlimited,tile_pipeline,LOOKUP_LIMIT=3,liveness property))
$(eval $(call MODEL_FAULT,entry-not-held,tile_pipeline,HOLD_FROM_LOOKUP=0 LOOKUP_LIMIT=3,descriptor from an entry overwritten after its lookup))
$(eval $(call MODEL_FAULT,ack-before-ordering,tile_pipeline,ACK_WAITS_FOR_ORDER=0,descriptor from the old mapping after the acknowledge))
$(eval $(call MODEL_FAULT,install-wins,tile_pipeline,CLEAR_WINS=0,no old-mapping entry valid after the acknowledge))
$(eval $(call MODEL_FAULT,failed-miss-frees-tag,tile_pipeline,FAILED_MISS_WAITS=0,completion entry sent with transfers outstanding))
$(eval $(call MODEL_FAULT,reject-out-of-order,tile_pipeline,REJECTS_IN_ORDER=0,completion entry out of submission order in its queue))
$(eval $(call MODEL_FAULT,whole-command-lookup,tile_pipeline,RUN_LOOKUP=0,liveness property))
