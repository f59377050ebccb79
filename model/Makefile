MODEL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL)/../build/model)

RUMUR ?= rumur
CC ?= gcc
CFLAGS := -O2 -mcx16
SEARCH_CFLAGS := -O1 -mcx16   # a search for a counterexample ends early, so it saves on the compile
THREADS := 2
TIME_LIMIT := 300

.NOTPARALLEL:
.PHONY: model clean

# CHECKS
# Each check is a model file, the edits that make its variant, and the
# expected result: pass, or the message of the counterexample it must find.
# A check with a trace also needs those steps, in that order, in the
# counterexample. A search for a counterexample runs on one thread, which
# keeps the trace that it finds the same from run to run.
MESSAGES_CHECKS := messages messages_no_rule
PIPELINE_CHECKS := pipeline_mix_1 pipeline_mix_2 pipeline_writes_1 pipeline_writes_2 pipeline_writes_3 \
  pipeline_reads
HAZARD_CHECKS := pipeline_no_interlock pipeline_no_read_in_b2 pipeline_no_write_in_a \
  pipeline_no_write_in_c1 pipeline_no_read_after_b3 pipeline_no_holding_room \
  pipeline_no_drain pipeline_plan_admission pipeline_no_grant_mask pipeline_no_in_flight
CREDIT_CHECKS := pipeline_no_copy_room pipeline_no_copy_step pipeline_no_data_room pipeline_no_drop \
  pipeline_early_credit_nonempty pipeline_early_credit_any pipeline_early_credit_full
CHECKS := $(MESSAGES_CHECKS) $(PIPELINE_CHECKS) $(HAZARD_CHECKS) $(CREDIT_CHECKS)

# MESH STOP OF EACH PIPELINE CHECK
# The model's own mesh stop sends every kind of request with at most three
# open. The writes mesh stop sends WRITEs alone and keeps up to seven open,
# which fills the bank's credits, and the reads mesh stop sends READs and
# reserved opcodes with up to nine open.
WRITES := s/OUTSTANDING : 3;/OUTSTANDING : 7;/; s/OFFER_READS : true;/OFFER_READS : false;/; \
  s/OFFER_FLUSHES : true;/OFFER_FLUSHES : false;/; s/OFFER_ERRORS : true;/OFFER_ERRORS : false;/; \
  s/WATCHED_OPEN : 2;/WATCHED_OPEN : 0;/
READS := s/OUTSTANDING : 3;/OUTSTANDING : 9;/; s/OFFER_WRITES : true;/OFFER_WRITES : false;/; \
  s/OFFER_FLUSHES : true;/OFFER_FLUSHES : false;/
# A search for a counterexample lets no head wait on an interlock of its own
# set that the model does not hold, so that its trace is one the slice can take.
SEARCH := s/HOLD_OTHERS : true;/HOLD_OTHERS : false;/
DEPTH_2 := s/WRITE_BUFFER_DEPTH : 1;/WRITE_BUFFER_DEPTH : 2;/
DEPTH_3 := s/WRITE_BUFFER_DEPTH : 1;/WRITE_BUFFER_DEPTH : 3;/
switch_off = s/  $(1) : true;/  $(1) : false;/

messages_SOURCE := messages.m
messages_EXPECT := pass

messages_no_rule_SOURCE := messages.m
messages_no_rule_EDIT := s/MESH_STOP_RULE : true/MESH_STOP_RULE : false/
messages_no_rule_EXPECT := READ hit returns the latest written value
messages_no_rule_TRACE := sends READ;sends WRITE;RSP_MISS;RSP_WRITEBACK;sends FILL;sends READ

pipeline_mix_1_SOURCE := pipeline.m
pipeline_mix_1_EXPECT := pass

pipeline_mix_2_SOURCE := pipeline.m
pipeline_mix_2_EDIT := $(DEPTH_2)
pipeline_mix_2_EXPECT := pass

pipeline_writes_1_SOURCE := pipeline.m
pipeline_writes_1_EDIT := $(WRITES)
pipeline_writes_1_EXPECT := pass

pipeline_writes_2_SOURCE := pipeline.m
pipeline_writes_2_EDIT := $(WRITES); $(DEPTH_2)
pipeline_writes_2_EXPECT := pass

pipeline_writes_3_SOURCE := pipeline.m
pipeline_writes_3_EDIT := $(WRITES); $(DEPTH_3)
pipeline_writes_3_EXPECT := pass

pipeline_reads_SOURCE := pipeline.m
pipeline_reads_EDIT := $(READS)
pipeline_reads_EXPECT := pass

pipeline_no_interlock_SOURCE := pipeline.m
pipeline_no_interlock_EDIT := $(SEARCH); $(call switch_off,SET_INTERLOCK)
pipeline_no_interlock_EXPECT := row read while an earlier request owes a row write

pipeline_no_read_in_b2_SOURCE := pipeline.m
pipeline_no_read_in_b2_EDIT := $(SEARCH); $(call switch_off,BLOCK_READ_IN_B2)
pipeline_no_read_in_b2_EXPECT := two uses of one macro in a cycle

pipeline_no_write_in_a_SOURCE := pipeline.m
pipeline_no_write_in_a_EDIT := $(SEARCH); $(call switch_off,BLOCK_WRITE_IN_A)
pipeline_no_write_in_a_EXPECT := two uses of one macro in a cycle

pipeline_no_write_in_c1_SOURCE := pipeline.m
pipeline_no_write_in_c1_EDIT := $(SEARCH); $(call switch_off,BLOCK_WRITE_IN_C1)
pipeline_no_write_in_c1_EXPECT := two uses of one macro in a cycle

pipeline_no_read_after_b3_SOURCE := pipeline.m
pipeline_no_read_after_b3_EDIT := $(SEARCH); $(call switch_off,BLOCK_READ_AFTER_B3)
pipeline_no_read_after_b3_EXPECT := two pushes into the response queue in a cycle

pipeline_no_holding_room_SOURCE := pipeline.m
pipeline_no_holding_room_EDIT := $(SEARCH); $(WRITES); $(call switch_off,MOVE_INTO_FREE)
pipeline_no_holding_room_EXPECT := holding entry written while full

pipeline_no_drain_SOURCE := pipeline.m
pipeline_no_drain_EDIT := $(SEARCH); $(call switch_off,DRAIN_BEFORE_STEP)
pipeline_no_drain_EXPECT := two pushes into the response queue in a cycle

pipeline_plan_admission_SOURCE := pipeline.m
pipeline_plan_admission_EDIT := $(SEARCH); $(WRITES); $(call switch_off,ONE_QUEUED_WRITEBACK)
pipeline_plan_admission_EXPECT := response finds the response queue full

pipeline_no_grant_mask_SOURCE := pipeline.m
pipeline_no_grant_mask_EDIT := $(SEARCH); $(call switch_off,MASK_LAST_GRANT)
pipeline_no_grant_mask_EXPECT := pop of an empty

pipeline_no_in_flight_SOURCE := pipeline.m
pipeline_no_in_flight_EDIT := $(SEARCH); $(call switch_off,COUNT_IN_FLIGHT)
pipeline_no_in_flight_EXPECT := output skid overflow

pipeline_no_copy_room_SOURCE := pipeline.m
pipeline_no_copy_room_EDIT := $(SEARCH); $(WRITES); $(call switch_off,COPY_ROOM)
pipeline_no_copy_room_EXPECT := row copy taken with every slot full

pipeline_no_copy_step_SOURCE := pipeline.m
pipeline_no_copy_step_EDIT := $(SEARCH); $(WRITES); $(call switch_off,COPY_STEP_COUNTED)
pipeline_no_copy_step_EXPECT := row copy taken with every slot full

pipeline_no_data_room_SOURCE := pipeline.m
pipeline_no_data_room_EDIT := $(SEARCH); $(READS); $(call switch_off,DATA_ROOM)
pipeline_no_data_room_EXPECT := response finds no data entry

pipeline_no_drop_SOURCE := pipeline.m
pipeline_no_drop_EDIT := $(SEARCH); $(WRITES); $(call switch_off,DROP_WHEN_FULL)
pipeline_no_drop_EXPECT := write in B5b finds C1 full

pipeline_early_credit_nonempty_SOURCE := pipeline.m
pipeline_early_credit_nonempty_EDIT := $(SEARCH); $(WRITES); $(DEPTH_2); $(call switch_off,EARLY_CREDIT_EMPTY)
pipeline_early_credit_nonempty_EXPECT := early write credit without a move in the next cycle

pipeline_early_credit_any_SOURCE := pipeline.m
pipeline_early_credit_any_EDIT := $(SEARCH); $(WRITES); $(call switch_off,EARLY_CREDIT_MERGE)
pipeline_early_credit_any_EXPECT := early write credit without a move in the next cycle

pipeline_early_credit_full_SOURCE := pipeline.m
pipeline_early_credit_full_EDIT := $(SEARCH); $(WRITES); $(call switch_off,EARLY_CREDIT_FULL)
pipeline_early_credit_full_EXPECT := early write credit without a move in the next cycle

# RUN ONE CHECK
# Every edit must change the model. A check that cannot build, crashes, runs
# out of time or ends otherwise than expected is a failure.
$(BUILD)/%.result: $(MODEL)/messages.m $(MODEL)/pipeline.m $(MODEL)/Makefile
	@mkdir -p $(BUILD)/$*
	@rm -f $@
	@cp $(MODEL)/$($*_SOURCE) $(BUILD)/$*/$*.m; \
	printf '%s\n' '$($*_EDIT)' | sed 's/; s\//\ns\//g' | while IFS= read -r edit; do \
	  [ -n "$$edit" ] || continue; \
	  sed -e "$$edit" $(BUILD)/$*/$*.m > $(BUILD)/$*/edited.m; \
	  cmp -s $(BUILD)/$*/$*.m $(BUILD)/$*/edited.m && echo "$$edit"; \
	  mv $(BUILD)/$*/edited.m $(BUILD)/$*/$*.m; \
	done > $(BUILD)/$*/unchanged; \
	if [ -s $(BUILD)/$*/unchanged ]; then \
	  echo "FAIL $*: the edit '$$(head -1 $(BUILD)/$*/unchanged)' changed nothing" > $@; \
	elif ! $(RUMUR) --quiet --threads $(if $(filter pass,$($*_EXPECT)),$(THREADS),1) --deadlock-detection stuck \
	    --output $(BUILD)/$*/$*.c $(BUILD)/$*/$*.m > $(BUILD)/$*/build.log 2>&1 \
	  || ! $(CC) $(if $(filter pass,$($*_EXPECT)),$(CFLAGS),$(SEARCH_CFLAGS)) -o $(BUILD)/$*/$* $(BUILD)/$*/$*.c -lpthread >> $(BUILD)/$*/build.log 2>&1; then \
	  echo "FAIL $*: model did not build, see $(BUILD)/$*/build.log" > $@; \
	else \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$*/$* > $(BUILD)/$*/$*.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*/$*.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $*: over $(TIME_LIMIT) s" > $@; \
	  elif [ '$($*_EXPECT)' = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*/$*.log; then \
	      echo "PASS $*: $$states states in $$seconds s" > $@; \
	    else \
	      echo "FAIL $*: $$(grep -A2 'error trace for' $(BUILD)/$*/$*.log | sed -n 3p | sed 's/^[[:space:]]*//')" > $@; \
	    fi; \
	  elif [ $$status -ne 0 ] && grep -A2 'error trace for' $(BUILD)/$*/$*.log | grep -q '$($*_EXPECT)' \
	    && awk -v steps='$($*_TRACE)' 'BEGIN { n = split(steps, step, ";"); k = 1 } \
	         k <= n && index($$0, step[k]) { k++ } END { exit k <= n }' $(BUILD)/$*/$*.log; then \
	    echo "PASS $*: counterexample found ($($*_EXPECT)) in $$seconds s" > $@; \
	  else \
	    echo "FAIL $*: expected the counterexample '$($*_EXPECT)' $(if $($*_TRACE),with the steps '$($*_TRACE)')" > $@; \
	  fi; \
	fi; \
	cat $@

model:
	@rm -f $(addprefix $(BUILD)/,$(addsuffix .result,$(CHECKS)))
	@$(MAKE) --no-print-directory -f $(MODEL)/Makefile $(addprefix $(BUILD)/,$(addsuffix .result,$(CHECKS)))
	@failed=$$(cat $(addprefix $(BUILD)/,$(addsuffix .result,$(CHECKS))) | grep -c '^FAIL'); \
	if [ $$failed -ne 0 ]; then echo "MODEL FAIL: $$failed of $(words $(CHECKS)) checks failed"; exit 1; fi; \
	echo "MODEL PASS: $(words $(CHECKS)) checks"

clean:
	rm -rf $(BUILD)
