MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model model-faults

model:
	$(MURPHI_DIR)/run.sh check

model-faults:
	$(MURPHI_DIR)/run.sh faults
