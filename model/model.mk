# Model checks

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model

model:
	bash $(MODEL_DIR)/murphi/run.sh
