# Protocol models (rumur)

MODEL_DIR ?= $(BUILD)/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECKS ?= all
MESSAGES_MODEL ?= murphi/holbaek_messages.m
SELECTOR_MODEL ?= murphi/holbaek_selector.m
FINISH_MODEL ?= murphi/holbaek_finish.m

model:
	MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	MODEL_CHECKS="$(MODEL_CHECKS)" sh murphi/check_models.sh $(MESSAGES_MODEL) $(SELECTOR_MODEL) $(FINISH_MODEL)
