MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16

MODEL_RUMUR_FLAGS := --deadlock-detection stuck

# verifier runs: name, source, constant set to true (or none), expected outcome
# a run that expects an error passes only when that error is reported; it runs on one thread
# so that the search order, and with it the first error found, repeats
MODEL_RUNS := \
  protection:protection:none:pass \
  protection_unordered:protection:UNORDERED:egress_leaves_off_while_the_other_egress_forwards \
  protection_no_move_hold:protection:NO_MOVE_HOLD:a_move_waits_for_a_frame_begun_after_the_change_was_seen \
  protection_hold_after_request:protection:HOLD_AFTER_REQUEST:an_egress_whose_move_waits_behind_the_other_egress_is_held \
  protection_own_request_masks_hold:protection:OWN_REQUEST_MASKS_HOLD:an_egress_starts_a_frame_after_taking_a_request_that_its_target_has_already_left \
  egress:egress:none:pass \
  egress_cut_in_forward:egress:CUT_IN_FORWARD:cut-through_word_lost \
  egress_early_state_change:egress:EARLY_STATE_CHANGE:frame_truncated_or_interleaved_at_the_transmit_FIFO \
  egress_unordered_requests:egress:UNORDERED_REQUESTS:never_two_forwarding_egresses \
  egress_hold_misses_starts:egress:HOLD_MISSES_STARTS:held_egress_starts_a_frame_of_its_own \
  egress_own_request_masks_hold:egress:OWN_REQUEST_MASKS_HOLD:held_egress_starts_a_frame_of_its_own \
  wrap_link:wrap_link:none:pass \
  wrap_link_grant_one_cycle:wrap_link:GRANT_ONE_CYCLE:sender_and_receiver_disagree_on_a_wrap_link_word \
  wrap_link_cut_without_grant:wrap_link:CUT_WITHOUT_GRANT:cut-through_or_wrap_word_lost \
  wrap_link_hold_misses_starts:wrap_link:HOLD_MISSES_STARTS:held_egress_starts_a_frame_of_its_own \
  wrap_link_hold_misses_grants:wrap_link:HOLD_MISSES_GRANTS:held_egress_gives_a_wrap_grant \
  wrap_link_own_request_masks_hold:wrap_link:OWN_REQUEST_MASKS_HOLD:held_egress_starts_a_frame_of_its_own

.PHONY: model

model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  set -- $$(echo "$$run" | tr : ' '); \
	  name=$$1; source=$$2; constant=$$3; expect=$$4; \
	  model=$(MODEL_BUILD)/$$name.m; \
	  if [ "$$constant" = none ]; then \
	    cp model/$$source.m $$model; \
	  else \
	    sed "s/^  $$constant : false;/  $$constant : true;/" model/$$source.m > $$model; \
	    grep -q "^  $$constant : true;" $$model || { echo "FAIL $$name: constant $$constant not found"; failed=1; continue; }; \
	  fi; \
	  threads=$(MODEL_THREADS); \
	  [ "$$expect" = pass ] || threads=1; \
	  $(RUMUR) $(MODEL_RUMUR_FLAGS) --threads $$threads --output $(MODEL_BUILD)/$$name.c $$model \
	    && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	    || { echo "FAIL $$name: verifier not built"; failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  states=$$(grep -o "[0-9]* states, [0-9]* rules fired in [0-9]*s" $(MODEL_BUILD)/$$name.log); \
	  if [ $$status = 124 ]; then \
	    echo "FAIL $$name: time-out after $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$status = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	      echo "PASS $$name: $$states"; \
	    else \
	      echo "FAIL $$name: see $(MODEL_BUILD)/$$name.log"; failed=1; \
	    fi; \
	  else \
	    message=$$(echo "$$expect" | tr _ ' '); \
	    if [ $$status != 0 ] && grep -q "$$message" $(MODEL_BUILD)/$$name.log; then \
	      echo "PASS $$name: reports \"$$message\" as it must"; \
	    else \
	      echo "FAIL $$name: expected \"$$message\", see $(MODEL_BUILD)/$$name.log"; failed=1; \
	    fi; \
	  fi; \
	done; \
	exit $$failed
