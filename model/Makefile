MODEL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL)/../build/model)

RUMUR ?= rumur
CC ?= gcc
CFLAGS := -O2 -mcx16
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
PIPELINE_CHECKS := pipeline_buffer_1 pipeline_buffer_2
HAZARD_CHECKS := pipeline_no_interlock pipeline_no_read_in_b2 pipeline_no_write_in_a \
  pipeline_no_write_in_c1 pipeline_no_read_after_b3 pipeline_no_holding_register \
  pipeline_no_drain pipeline_plan_admission pipeline_no_grant_mask pipeline_no_in_flight
CHECKS := $(MESSAGES_CHECKS) $(PIPELINE_CHECKS) $(HAZARD_CHECKS)

messages_SOURCE := messages.m
messages_EXPECT := pass

messages_no_rule_SOURCE := messages.m
messages_no_rule_EDIT := s/MESH_STOP_RULE : true/MESH_STOP_RULE : false/
messages_no_rule_EXPECT := READ hit returns the latest written value
messages_no_rule_TRACE := sends READ;sends WRITE;RSP_MISS;RSP_WRITEBACK;sends FILL;sends READ

pipeline_buffer_1_SOURCE := pipeline.m
pipeline_buffer_1_EDIT := s/WRITE_BUFFER_DEPTH : 2/WRITE_BUFFER_DEPTH : 1/
pipeline_buffer_1_EXPECT := pass

pipeline_buffer_2_SOURCE := pipeline.m
pipeline_buffer_2_EXPECT := pass

pipeline_no_interlock_SOURCE := pipeline.m
pipeline_no_interlock_EDIT := s/  SET_INTERLOCK : true;/  SET_INTERLOCK : false;/
pipeline_no_interlock_EXPECT := row read while an earlier request owes a row write

pipeline_no_read_in_b2_SOURCE := pipeline.m
pipeline_no_read_in_b2_EDIT := s/  BLOCK_READ_IN_B2 : true;/  BLOCK_READ_IN_B2 : false;/
pipeline_no_read_in_b2_EXPECT := two uses of one macro in a cycle

pipeline_no_write_in_a_SOURCE := pipeline.m
pipeline_no_write_in_a_EDIT := s/  BLOCK_WRITE_IN_A : true;/  BLOCK_WRITE_IN_A : false;/
pipeline_no_write_in_a_EXPECT := two uses of one macro in a cycle

pipeline_no_write_in_c1_SOURCE := pipeline.m
pipeline_no_write_in_c1_EDIT := s/  BLOCK_WRITE_IN_C1 : true;/  BLOCK_WRITE_IN_C1 : false;/
pipeline_no_write_in_c1_EXPECT := two uses of one macro in a cycle

pipeline_no_read_after_b3_SOURCE := pipeline.m
pipeline_no_read_after_b3_EDIT := s/  BLOCK_READ_AFTER_B3 : true;/  BLOCK_READ_AFTER_B3 : false;/
pipeline_no_read_after_b3_EXPECT := two pushes into the response queue in a cycle

pipeline_no_holding_register_SOURCE := pipeline.m
pipeline_no_holding_register_EDIT := s/  BLOCK_HOLDING_REGISTER : true;/  BLOCK_HOLDING_REGISTER : false;/
pipeline_no_holding_register_EXPECT := write data holding register taken twice

pipeline_no_drain_SOURCE := pipeline.m
pipeline_no_drain_EDIT := s/  DRAIN_BEFORE_STEP : true;/  DRAIN_BEFORE_STEP : false;/
pipeline_no_drain_EXPECT := two uses of one macro in a cycle

pipeline_plan_admission_SOURCE := pipeline.m
pipeline_plan_admission_EDIT := s/  ONE_QUEUED_WRITEBACK : true;/  ONE_QUEUED_WRITEBACK : false;/
pipeline_plan_admission_EXPECT := response finds the response queue full

pipeline_no_grant_mask_SOURCE := pipeline.m
pipeline_no_grant_mask_EDIT := s/  MASK_LAST_GRANT : true;/  MASK_LAST_GRANT : false;/
pipeline_no_grant_mask_EXPECT := pop of an empty

pipeline_no_in_flight_SOURCE := pipeline.m
pipeline_no_in_flight_EDIT := s/  COUNT_IN_FLIGHT : true;/  COUNT_IN_FLIGHT : false;/
pipeline_no_in_flight_EXPECT := output skid overflow

# RUN ONE CHECK
# A check that cannot build, crashes, runs out of time or ends otherwise
# than expected is a failure.
$(BUILD)/%.result: $(MODEL)/messages.m $(MODEL)/pipeline.m $(MODEL)/Makefile
	@mkdir -p $(BUILD)/$*
	@rm -f $@
	@sed -e '$(or $($*_EDIT),p;d)' $(MODEL)/$($*_SOURCE) > $(BUILD)/$*/$*.m; \
	if [ -n '$($*_EDIT)' ] && cmp -s $(MODEL)/$($*_SOURCE) $(BUILD)/$*/$*.m; then \
	  echo "FAIL $*: the edit '$($*_EDIT)' changed nothing" > $@; \
	elif ! $(RUMUR) --quiet --threads $(if $(filter pass,$($*_EXPECT)),$(THREADS),1) --deadlock-detection stuck \
	    --output $(BUILD)/$*/$*.c $(BUILD)/$*/$*.m > $(BUILD)/$*/build.log 2>&1 \
	  || ! $(CC) $(CFLAGS) -o $(BUILD)/$*/$* $(BUILD)/$*/$*.c -lpthread >> $(BUILD)/$*/build.log 2>&1; then \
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
