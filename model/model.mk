# Murphi models of the merge's order and credit protocol (make model)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) sh $(MODEL_DIR)/run_model.sh

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline model-faults

model-messages:
	$(MODEL_RUN) messages_3word $(MODEL_DIR)/brx_messages.m pass
	$(MODEL_RUN) messages_2word $(MODEL_DIR)/brx_messages.m pass MIN_WORDS=2 MAX_WORDS=2

model-pipeline:
	$(MODEL_RUN) pipeline_2word $(MODEL_DIR)/brx_merge_pipeline.m pass
	$(MODEL_RUN) pipeline_3word $(MODEL_DIR)/brx_merge_pipeline.m pass MIN_WORDS=3 MAX_WORDS=3 LIVE=4

# Each of these must stop on its error. Staging as deep as the credit loop,
# or one word deeper, sends fragments out of order. The tie and idle checks
# are switched off in the first two so that the trace shows the plain
# ordering fault. The others show that the queue depth and the order window
# are the smallest that pass, and that an extra credit at reset is caught.
model-faults:
	$(MODEL_RUN) pipeline_depth6 $(MODEL_DIR)/brx_merge_pipeline.m \
	  "order: a later fragment went ahead of one that was due" \
	  DEPTH=6 TIE_CHECK=0 IDLE_CHECK=0
	$(MODEL_RUN) pipeline_depth7 $(MODEL_DIR)/brx_merge_pipeline.m \
	  "order: a later fragment went ahead of one that was due" \
	  DEPTH=7 TIE_CHECK=0 IDLE_CHECK=0
	$(MODEL_RUN) pipeline_depth6_tie $(MODEL_DIR)/brx_merge_pipeline.m \
	  "order: a later fragment went ahead of one that was due" \
	  DEPTH=6
	$(MODEL_RUN) pipeline_queue4 $(MODEL_DIR)/brx_merge_pipeline.m \
	  "timestamp queue overflow" \
	  QUEUE_DEPTH=4
	$(MODEL_RUN) pipeline_window4 $(MODEL_DIR)/brx_merge_pipeline.m \
	  "merge idle while a due fragment waits" \
	  DUE_WINDOW=4
	$(MODEL_RUN) messages_extra_grant $(MODEL_DIR)/brx_messages.m \
	  "credit beyond the staging depth" \
	  GRANTS=3
