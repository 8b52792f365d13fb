# Unit test of pool_slice against the Python golden, both revisions by default
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/slice_rtl/unit
REVISIONS ?= base final
SEED ?= 1

# the expected schedule follows the shared package
PACKAGE ?= $(ROOT)/rtl/common/perentie_pkg.sv
LATENCY := $(shell sed -n 's/.*SLICE_LATENCY = \([0-9]*\);.*/\1/p' $(PACKAGE))

RTL := $(filter-out %/perentie_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)) $(wildcard $(ROOT)/rtl/pool_slice/*.sv)
MODELS := $(ROOT)/rtl/macros/fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv
VERILATOR := verilator -Wno-fatal -Wno-UNUSEDPARAM --quiet --timescale 1ns/1ps

.PHONY: all lint $(REVISIONS)

all: lint $(REVISIONS)

lint:
	for rev in $(REVISIONS); do \
	  verilator --lint-only -Wall --top-module pool_slice lint.vlt $(PACKAGE) \
	    $(ROOT)/rtl/revision/$$rev/perentie_rev_pkg.sv $(RTL) $(MODELS) || exit 1; \
	done

$(REVISIONS):
	mkdir -p $(BUILD)/$@
	python3 golden.py --revision $@ --seed $(SEED) --latency $(LATENCY) --out $(BUILD)/$@
	$(VERILATOR) --binary --timing -j 4 --top-module pool_slice_tb -Mdir $(BUILD)/$@/obj \
	  $(PACKAGE) $(ROOT)/rtl/revision/$@/perentie_rev_pkg.sv $(RTL) $(MODELS) pool_slice_tb.sv
	$(BUILD)/$@/obj/Vpool_slice_tb +verilator+quiet +stimulus=$(BUILD)/$@/stimulus.hex \
	  +expected=$(BUILD)/$@/expected.hex | tee $(BUILD)/$@/sim.log
	grep -qx "BENCH PASS" $(BUILD)/$@/sim.log && ! grep -q "BENCH FAIL" $(BUILD)/$@/sim.log
