# Functional-mode proofs behind the scan-port exceptions, every level. Included from the Makefile after
# mk/scansim.mk, whose netlists, cell lists and tester model it shares.

ifndef SCAN_OUT
$(error mk/scanproof.mk needs mk/scansim.mk included first)
endif

PROOF := flow/scan_proof
PROOF_OUT := $(BUILD)/scanproof/$(REVISION)-$(SCAN_NETLIST)
PROOF_MACROS := $(sort $(wildcard $(RTL)/macros/*.sv))
PROOF_RUN = $(PYTHON) $(PROOF)/scan_proof.py prove --yosys "$(YOSYS)" --clock-gates $(SCAN_SIM)/kit_cells.sv \
	$(addprefix --liberty ,$(SCAN_LIBERTY)) $(addprefix --macro ,$(PROOF_MACROS))
PROOF_BLOCKS := $(foreach level,pool_slice resolve_engine,--block $(call scan_netlist,$(level)))

# The netlists are the ones that scan-sim simulates. A placed one is written here only when missing, so
# a proof never rewrites a netlist under a running simulation, and one older than its placed database
# is reported. A missing routed netlist fails in the proof.
proof_netlist = if [ ! -f $(call scan_netlist,$(1)) ]; then \
		[ $(SCAN_NETLIST) = final ] || $(MAKE) --no-print-directory $(call scan_netlist,$(1)); \
	elif [ $(SCAN_NETLIST) = place ] && ! cmp -s $(BUILD)/$(1)-$(REVISION)/6_place.odb $(SCAN_OUT)/$(1).odb; then \
		echo "note: $(call scan_netlist,$(1)) is older than $(BUILD)/$(1)-$(REVISION)/6_place.odb (make scan-sim writes it again)"; \
	fi

.PHONY: scan-exceptions scan-exceptions-bad

# Each level is proved even when another fails, and the target fails at the end. The top keeps its
# partitions as blackboxes and so stands on their proofs.
scan-exceptions:
	@$(call proof_netlist,pool_slice)
	@$(call proof_netlist,resolve_engine)
	@$(call proof_netlist,perentie_tbr)
	@failed=0; \
	for level in pool_slice resolve_engine; do \
		$(PROOF_RUN) --level $$level --netlist $(call scan_netlist,$$level) --case-zero scan_en \
			--out $(PROOF_OUT)/$$level || failed=1; \
	done; \
	$(PROOF_RUN) --level perentie_tbr --netlist $(call scan_netlist,perentie_tbr) $(PROOF_BLOCKS) \
		--case-zero scan_en --case-zero scan_mode --out $(PROOF_OUT)/perentie_tbr || failed=1; \
	cat $(foreach level,pool_slice resolve_engine perentie_tbr,$(PROOF_OUT)/$(level)/result.txt) > $(PROOF_OUT)/summary.txt; \
	exit $$failed

# Every check above must fail on a bad input: the slice proved with scan_en left free, a slice with
# scan_in[0] ORed into a register, a slice with scan_out[0] gated by rst_n, the top with scan_en free
# (its partitions' scan_en is then not low), and the slice's shift simulation with scan_en tied low.
PROOF_BAD := $(PROOF_OUT)/bad
SLICE_NETLIST := $(call scan_netlist,pool_slice)

scan-exceptions-bad: $(SCAN_CELLS)
	@$(call proof_netlist,pool_slice)
	@$(call proof_netlist,resolve_engine)
	@$(call proof_netlist,perentie_tbr)
	@mkdir -p $(PROOF_BAD)

	@if $(PROOF_RUN) --level pool_slice --netlist $(SLICE_NETLIST) --out $(PROOF_BAD)/free > /dev/null; then \
		echo "scan-proof passed the slice with scan_en free"; exit 1; fi
	@grep -q "^scan-proof pool_slice: FAIL, scan_in reaches [1-9][0-9]* of the compared signals" $(PROOF_BAD)/free/result.txt
	@grep "^depends on scan_in: .* (next)$$" $(PROOF_BAD)/free/result.txt

	@$(PYTHON) $(PROOF)/scan_proof.py break --mode register --netlist $(SLICE_NETLIST) --out $(PROOF_BAD)/register.v \
		> $(PROOF_BAD)/register.txt
	@if $(PROOF_RUN) --level pool_slice --netlist $(PROOF_BAD)/register.v --case-zero scan_en \
		--out $(PROOF_BAD)/register > /dev/null; then \
		echo "scan-proof passed a slice with scan_in[0] in a register"; exit 1; fi
	@flop=$$(sed -n 's/^scan_in\[0\] ORed into the D input of //p' $(PROOF_BAD)/register.txt); \
		grep -F "depends on scan_in: $$flop (next)" $(PROOF_BAD)/register/result.txt

	@$(PYTHON) $(PROOF)/scan_proof.py break --mode scan-out --netlist $(SLICE_NETLIST) --out $(PROOF_BAD)/scan_out.v \
		> /dev/null
	@if $(PROOF_RUN) --level pool_slice --netlist $(PROOF_BAD)/scan_out.v --case-zero scan_en \
		--out $(PROOF_BAD)/scan_out > /dev/null; then \
		echo "scan-proof passed a slice with scan_out[0] gated by rst_n"; exit 1; fi
	@grep -q "^stopped in step: scan_out sources$$" $(PROOF_BAD)/scan_out/result.txt
	@grep "^scan-proof pool_slice: FAIL, yosys: ERROR: Assertion failed: selection is not empty" $(PROOF_BAD)/scan_out/result.txt

	@if $(PROOF_RUN) --level perentie_tbr --netlist $(call scan_netlist,perentie_tbr) $(PROOF_BLOCKS) \
		--case-zero scan_mode --out $(PROOF_BAD)/top_free > /dev/null; then \
		echo "scan-proof passed the top with scan_en free"; exit 1; fi
	@grep -q "^stopped in step: partition u_" $(PROOF_BAD)/top_free/result.txt
	@grep "^scan-proof perentie_tbr: FAIL, yosys: ERROR: Called with -verify and proof did fail" $(PROOF_BAD)/top_free/result.txt

	@mkdir -p $(PROOF_BAD)/tester
	@$(PYTHON) $(SCAN_SIM)/chains.py trace --level pool_slice --netlist $(SLICE_NETLIST) \
		$(addprefix --library ,$(SCAN_LIBRARY)) --out $(PROOF_BAD)/tester > /dev/null
	@sed -i "s/\.scan_en('1)/.scan_en('0)/" $(PROOF_BAD)/tester/scan_setup.sv
	@grep -q "\.scan_en('0)" $(PROOF_BAD)/tester/scan_setup.sv
	@verilator --binary --timing -j 4 --threads 1 --top-module scan_tb --Mdir $(PROOF_BAD)/tester/obj -Wno-fatal \
		--timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(SCAN_LIBRARY) $(SLICE_NETLIST) \
		$(PROOF_BAD)/tester/scan_setup.sv $(SCAN_SIM)/scan_tb.sv > $(PROOF_BAD)/tester/build.log 2>&1 \
		|| { tail -n 20 $(PROOF_BAD)/tester/build.log; exit 1; }
	@if $(PROOF_BAD)/tester/obj/Vscan_tb > $(PROOF_BAD)/tester/sim.log 2>&1; then \
		echo "scan-sim passed a shift with scan_en low"; exit 1; fi
	@grep -m 1 "Assertion failed in scan_tb.u_dut.u_pool_slice.u_tester_mode: scan-sim: scan_out compared outside shift mode" \
		$(PROOF_BAD)/tester/sim.log
	@echo "scan-exceptions fails on scan_en left free, scan_in in a register, a gated scan_out and a shift with scan_en low, as it must"
