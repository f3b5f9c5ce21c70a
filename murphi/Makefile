# Protocol models, checked with rumur.

RUMUR ?= rumur
CC ?= gcc
BUILD ?= ../build/murphi
MODELS := bridge_window combine_pipeline
TIME_LIMIT ?= 300

.PHONY: all $(MODELS) planted

all: $(MODELS) planted

$(MODELS):
	@mkdir -p $(BUILD)
	$(RUMUR) --output $(BUILD)/$@.c $@.m
	$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	  tail -n 8 $(BUILD)/$@.log; \
	  if [ $$status -ne 0 ]; then echo "$@: FAILED (exit $$status)"; exit 1; fi; \
	  grep -q "No error found" $(BUILD)/$@.log || { echo "$@: no verdict in log"; exit 1; }

planted: $(MODELS)
	BUILD=$(BUILD) bash planted.sh
