# Keep the including Makefile's default goal: clearing it lets the next
# target parsed after this fragment become the default again.
model_saved_goal := $(.DEFAULT_GOAL)

model_dir := model/murphi
model_build := build/model
model_rumur := rumur --threads 4 --pack-state off
model_cc := cc -std=c11 -O2 -mcx16

# configurations that must pass
slot_ring.source := slot_ring

slot_ring_lost.source := slot_ring
slot_ring_lost.set := resets=false lost_records=true reader_count=1 stream_lag=1

reader_pipeline.source := reader_pipeline
reader_pipeline.options := --deadlock-detection off

reader_one.source := reader_pipeline
reader_one.options := --deadlock-detection off
reader_one.set := reader_count=1 a_bin_hits=2 candidate_limit=2 output_depth=2 marker_depth=2

model_pass := slot_ring slot_ring_lost reader_pipeline reader_one

# earlier rules of the plan, each of which must still fail with its own
# counterexample
ring_close_tag.source := slot_ring
ring_close_tag.set := close_fifo=false
ring_close_tag.expect := stored event found dropped

ring_reset.source := slot_ring
ring_reset.set := reset_handshake=false
ring_reset.expect := slot written while stored

ring_tag_valid.source := slot_ring
ring_tag_valid.set := tag_valid_bits=false
ring_tag_valid.expect := event found dropped before it arrived

reader_stall.source := reader_pipeline
reader_stall.options := --deadlock-detection off
reader_stall.set := stall_counts_read_word=false
reader_stall.expect := matcher queue overflow

reader_entries.source := reader_pipeline
reader_entries.options := --deadlock-detection off
reader_entries.set := a_bin_hits=2 candidate_limit=2 matcher_entry_per_hit=false
reader_entries.expect := matcher queue overflow

reader_hold.source := reader_pipeline
reader_hold.options := --deadlock-detection off
reader_hold.set := hold_until_drained=false
reader_hold.expect := marker sent before a doublet of its event

model_fail := ring_close_tag ring_reset ring_tag_valid reader_stall reader_entries reader_hold

# name=value pairs become sed edits of the model's constants
model_set = $(foreach s,$(1),-e 's/^  $(firstword $(subst =, ,$(s))):.*;/  $(subst =,: ,$(s));/')

define model_config
$(model_build)/$(1).m: $(model_dir)/$($(1).source).m mk/model.mk
	@mkdir -p $(model_build)
	sed -e '' $(call model_set,$($(1).set)) $$< > $$@

$(model_build)/$(1): $(model_build)/$(1).m
	$(model_rumur) $($(1).options) $$< -o $$@.c
	$(model_cc) -o $$@ $$@.c -lpthread
endef

$(foreach c,$(model_pass) $(model_fail),$(eval $(call model_config,$(c))))

$(model_pass:%=$(model_build)/%.pass): $(model_build)/%.pass: $(model_build)/%
	$< > $<.log 2>&1 || { tail -n 60 $<.log; exit 1; }
	@grep 'states, .* rules fired in' $<.log
	@touch $@

$(model_fail:%=$(model_build)/%.fail): $(model_build)/%.fail: $(model_build)/%
	! $< > $<.log 2>&1
	grep '$($*.expect)' $<.log
	@touch $@

.PHONY: model
model: $(model_pass:%=$(model_build)/%.pass) $(model_fail:%=$(model_build)/%.fail)

.DEFAULT_GOAL := $(model_saved_goal)
