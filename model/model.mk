# Murphi models of the group move

MODEL_BUILD ?= build/model
MODEL_RUN := model/run_model.sh

.PHONY: model model-messages model-pipeline model-drafts

# Check both models, then see every draft rule fail
model: model-messages model-pipeline model-drafts

model-messages:
	MODEL_FLAGS= $(MODEL_RUN) model/move_messages.m $(MODEL_BUILD)

model-pipeline:
	MODEL_FLAGS="--pack-state off" $(MODEL_RUN) model/move_pipeline.m $(MODEL_BUILD)

# Each draft rule must give its counterexample
model-drafts:
	$(MODEL_RUN) model/move_messages.m $(MODEL_BUILD) DIRTY_AT_READ "target differs from the group at the flip"
	$(MODEL_RUN) model/move_messages.m $(MODEL_BUILD) CANCEL_WAITS "copy data that the engine did not ask for"
	$(MODEL_RUN) model/move_messages.m $(MODEL_BUILD) TABLE_HOLD "target differs from the group at the flip"
	$(MODEL_RUN) model/move_messages.m $(MODEL_BUILD) START_RECHECK "copy source is the slot of the moving entry"
	$(MODEL_RUN) model/move_messages.m $(MODEL_BUILD) UNMAP_DRAIN "no key reads a free or reserved slot"
	$(MODEL_RUN) model/move_messages.m $(MODEL_BUILD) MAP_CHECK "one valid entry a slot"
	$(MODEL_RUN) model/move_messages.m $(MODEL_BUILD) SLOT_WRITE_CHECK "lookup returned a row that no write gave"
	MODEL_FLAGS="--pack-state off" $(MODEL_RUN) model/move_pipeline.m $(MODEL_BUILD) NOTE_CURRENT_POINTER "old slot freed under a key in flight"
	MODEL_FLAGS="--pack-state off" $(MODEL_RUN) model/move_pipeline.m $(MODEL_BUILD) HOLD_SEEN_AT_ONCE "table port busy"
	MODEL_FLAGS="--pack-state off" $(MODEL_RUN) model/move_pipeline.m $(MODEL_BUILD) DIRTY_AT_READ "target differs from the group at the flip"
	MODEL_FLAGS="--pack-state off" $(MODEL_RUN) model/move_pipeline.m $(MODEL_BUILD) TABLE_PRIORITY "copy engine makes no progress"
	MODEL_FLAGS="--pack-state off" $(MODEL_RUN) model/move_pipeline.m $(MODEL_BUILD) ROB_ROOM "keys in flight match the pointers"
