# Model checks of the migration and slice pipeline protocols

BUILD := $(abspath ../build/model)
THREADS := 4
CFLAGS := -O2 -mcx16

# Runs that must pass
PASS := migration pipeline pipeline_long

migration_MODEL := migration

pipeline_MODEL := pipeline

pipeline_long_MODEL := pipeline
pipeline_long_SET := QUEUE_DEPTH=3 REQUESTS=4 TABLE_WRITES=1

# Runs of rejected rules, each of which must fail with its message
FAIL := fence retire reset early_rewrite reset_to_watermark response spacing

fence_MODEL := migration
fence_SET := PLAN_FENCE=true
fence_EXPECT := write landed in the old block after its line was copied

retire_MODEL := migration
retire_SET := PLAN_RETIRE=true
retire_EXPECT := command with the old translation reached the reused media block

reset_MODEL := migration
reset_SET := PLAN_RESET=true
reset_EXPECT := invariant "copied lines hold the last write" failed

early_rewrite_MODEL := migration
early_rewrite_SET := EARLY_REWRITE=true
early_rewrite_EXPECT := command with the old translation reached the reused media block

reset_to_watermark_MODEL := migration
reset_to_watermark_SET := RESET_TO_WATERMARK=true
reset_to_watermark_EXPECT := invariant "copied lines hold the last write" failed

response_MODEL := pipeline
response_SET := PLAN_RESPONSE=true
response_EXPECT := command with the old translation still queued at the response

spacing_MODEL := pipeline
spacing_SET := PLAN_SPACING=true
spacing_EXPECT := table write arrived while the write register is busy

# The migration model has no cycles, so a state with no enabled rule is a
# deadlock. The pipeline model idles, so a deadlock is a state that no input
# can change.
migration_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering

.NOTPARALLEL:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: model clean

model: $(PASS:%=$(BUILD)/%.pass) $(FAIL:%=$(BUILD)/%.fail)

# Constants of a run
setting = -e 's/^\(  $(word 1,$(subst =, ,$(1))) :\) [^;]*;/\1 $(word 2,$(subst =, ,$(1)));/'

$(BUILD)/%.m: $$($$*_MODEL).m Makefile
	mkdir -p $(BUILD)
	sed -e '' $(foreach s,$($*_SET),$(call setting,$(s))) $< > $@
	$(foreach s,$($*_SET),grep -q '^  $(subst =, : ,$(s));' $@ &&) true

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --quiet --threads $(THREADS) \
	  --deadlock-detection $($($*_MODEL)_DEADLOCK) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	$< > $(BUILD)/$*.log 2>&1 || { grep -A3 'error trace for' $(BUILD)/$*.log; exit 1; }
	@echo '$*: passed'
	@grep -h 'rules fired in' $(BUILD)/$*.log
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	! $< > $(BUILD)/$*.log 2>&1
	grep -q '$($*_EXPECT)' $(BUILD)/$*.log
	@echo '$*: failed as expected with $($*_EXPECT)'
	@grep -h 'rules fired in' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
