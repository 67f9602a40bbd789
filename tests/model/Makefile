ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(ROOT)/build/bench
CASES   := $(wildcard $(ROOT)/tests/cases/model/*.txt)
THREADS ?= 4

.PHONY: model-test

model-test: $(BUILD)/model/pte_model_test
	cd $(ROOT) && $< +cases=$(subst $(eval) ,$(comma),$(CASES))

comma := ,

$(BUILD)/model/pte_model_test: $(ROOT)/tb/pte_model_pkg.sv $(ROOT)/tests/model/pte_model_test.sv
	verilator --binary -j $(THREADS) -Wno-fatal --top-module pte_model_test \
	  --Mdir $(BUILD)/model -o pte_model_test $^ > $(BUILD)/model.log 2>&1 || (cat $(BUILD)/model.log; false)
