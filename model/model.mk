# Murphi models of the merge's order and credit protocol (make model)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) sh $(MODEL_DIR)/run_model.sh
MODEL_ORDER = "order: a later fragment went ahead of one that was due"

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline model-faults

model-messages:
	$(MODEL_RUN) messages_3word $(MODEL_DIR)/brx_messages.m pass
	$(MODEL_RUN) messages_2word $(MODEL_DIR)/brx_messages.m pass MIN_WORDS=2 MAX_WORDS=2

# The RTL's pipeline with ages counted from the release, then with due
# fragments waiting for their release (cut down to three in play), and
# staging one word shallower than the RTL's.
model-pipeline:
	$(MODEL_RUN) pipeline_2word $(MODEL_DIR)/brx_merge_pipeline.m pass
	$(MODEL_RUN) pipeline_3word $(MODEL_DIR)/brx_merge_pipeline.m pass MIN_WORDS=3 MAX_WORDS=3 LIVE=4
	$(MODEL_RUN) pipeline_due_2word $(MODEL_DIR)/brx_merge_pipeline.m pass WAITING=1 LIVE=3
	$(MODEL_RUN) pipeline_due_3word $(MODEL_DIR)/brx_merge_pipeline.m pass \
	  WAITING=1 LIVE=3 MIN_WORDS=3 MAX_WORDS=3
	$(MODEL_RUN) pipeline_depth7 $(MODEL_DIR)/brx_merge_pipeline.m pass DEPTH=7

# Each of these must stop on its error. Staging as deep as the credit loop
# sends fragments out of order, at the RTL's loop and at a loop one cycle
# longer; the tie and idle checks are off in two of them so that the trace
# shows the plain ordering fault. The queue depth and the order window are
# the smallest that pass, each term of the hold rule is needed, and an extra
# credit at reset is caught. Traces start with every credit granted, as the
# testbench meets them mid-run, except the window's, which needs the reset.
model-faults:
	$(MODEL_RUN) pipeline_depth6 $(MODEL_DIR)/brx_merge_pipeline.m $(MODEL_ORDER) \
	  DEPTH=6 TIE_CHECK=0 IDLE_CHECK=0 GRANTED=1
	$(MODEL_RUN) pipeline_depth6_tie $(MODEL_DIR)/brx_merge_pipeline.m $(MODEL_ORDER) \
	  DEPTH=6 GRANTED=1
	$(MODEL_RUN) pipeline_loop7 $(MODEL_DIR)/brx_merge_pipeline.m $(MODEL_ORDER) \
	  DEPTH=7 LOOP=7 TIE_CHECK=0 IDLE_CHECK=0 GRANTED=1
	$(MODEL_RUN) pipeline_queue3 $(MODEL_DIR)/brx_merge_pipeline.m \
	  "timestamp queue overflow" \
	  QUEUE_DEPTH=3 GRANTED=1
	$(MODEL_RUN) pipeline_window4 $(MODEL_DIR)/brx_merge_pipeline.m \
	  "merge idle while a due fragment waits" \
	  DUE_WINDOW=4
	$(MODEL_RUN) pipeline_no_fresh $(MODEL_DIR)/brx_merge_pipeline.m $(MODEL_ORDER) \
	  HOLD_FRESH=0 WAITING=1 LIVE=3 GRANTED=1
	$(MODEL_RUN) pipeline_no_watch $(MODEL_DIR)/brx_merge_pipeline.m $(MODEL_ORDER) \
	  HOLD_WATCH=0 WAITING=1 LIVE=3 GRANTED=1
	$(MODEL_RUN) pipeline_no_second $(MODEL_DIR)/brx_merge_pipeline.m $(MODEL_ORDER) \
	  HOLD_SECOND=0 WAITING=1 LIVE=3 GRANTED=1 STALLS=0
	$(MODEL_RUN) pipeline_no_recheck $(MODEL_DIR)/brx_merge_pipeline.m $(MODEL_ORDER) \
	  HOLD_RECHECK=0 GRANTED=1
	$(MODEL_RUN) messages_extra_grant $(MODEL_DIR)/brx_messages.m \
	  "credit beyond the staging depth" \
	  GRANTS=3
