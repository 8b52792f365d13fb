# Scan shift simulation of every chain at every level. Included from the Makefile.

# netlists: written here from each level's placed database (place), or the flow's routed final.v (final)
SCAN_NETLIST ?= place
ifeq ($(filter place final,$(SCAN_NETLIST)),)
$(error SCAN_NETLIST must be place or final, not $(SCAN_NETLIST))
endif

BUILD ?= build
REVISION ?= base
RTL ?= rtl
YOSYS ?= yosys
PYTHON ?= python3
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
FLOW_HOME ?= /opt/orfs/flow

SCAN_SIM := flow/scan_sim
SCAN_OUT := $(BUILD)/scansim/$(REVISION)-$(SCAN_NETLIST)
SCAN_CELLS := $(BUILD)/scansim/cells.v
export SCAN_LIBRARY := $(SCAN_CELLS) $(SCAN_SIM)/kit_cells.sv $(sort $(wildcard $(RTL)/macros/*.sv))
SCAN_INPUTS := $(SCAN_LIBRARY) $(SCAN_SIM)/chains.py $(SCAN_SIM)/run.sh $(SCAN_SIM)/scan_tb.sv

scan_netlist = $(if $(filter final,$(SCAN_NETLIST)),$(BUILD)/$(1)-$(REVISION)/final.v,$(SCAN_OUT)/$(1).v)

.PHONY: scan-sim scan-sim-bad FORCE
FORCE:

scan-sim: $(SCAN_OUT)/pool_slice/passed $(SCAN_OUT)/resolve_engine/passed $(SCAN_OUT)/perentie_tbr/passed
	@for level in pool_slice resolve_engine perentie_tbr; do grep "^scan-sim $$level: .* failed" $(SCAN_OUT)/$$level/sim.log; done

# cell models from the kit's Liberty, every threshold; the clock gates come from kit_cells.sv
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(SCAN_KIT)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_KIT)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(SCAN_KIT)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_KIT)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz $(SCAN_KIT)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(SCAN_CELLS): $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > /dev/null

# The flow rewrites its databases in place, so each is copied first and only when its content moved.
.PRECIOUS: $(SCAN_OUT)/%.odb
$(SCAN_OUT)/%.odb: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD)/$*-$(REVISION)/6_place.odb || { echo "scan-sim: no $(BUILD)/$*-$(REVISION)/6_place.odb"; exit 1; }
	@cmp -s $(BUILD)/$*-$(REVISION)/6_place.odb $@ || cp -p $(BUILD)/$*-$(REVISION)/6_place.odb $@

$(SCAN_OUT)/%.v: $(SCAN_OUT)/%.odb $(SCAN_SIM)/write_netlist.tcl
	SCAN_DATABASE=$< SCAN_VERILOG=$@ $(OPENROAD) $(SCAN_SIM)/write_netlist.tcl > $(SCAN_OUT)/$*.netlist.log 2>&1 \
		|| { cat $(SCAN_OUT)/$*.netlist.log; rm -f $@; exit 1; }

# one level a target, the top with its partitions' netlists linked in
$(SCAN_OUT)/pool_slice/passed: $(call scan_netlist,pool_slice) $(SCAN_INPUTS)
	$(SCAN_SIM)/run.sh pool_slice $(@D) $(call scan_netlist,pool_slice)
	@touch $@

$(SCAN_OUT)/resolve_engine/passed: $(call scan_netlist,resolve_engine) $(SCAN_INPUTS)
	$(SCAN_SIM)/run.sh resolve_engine $(@D) $(call scan_netlist,resolve_engine)
	@touch $@

SCAN_TOP_NETLISTS := $(foreach level,perentie_tbr pool_slice resolve_engine,$(call scan_netlist,$(level)))
$(SCAN_OUT)/perentie_tbr/passed: $(SCAN_TOP_NETLISTS) $(SCAN_INPUTS) $(SCAN_SIM)/hier_blocks.vlt
	$(SCAN_SIM)/run.sh perentie_tbr $(@D) $(SCAN_TOP_NETLISTS)
	@touch $@

# The same simulation on slice netlists with two chains' links swapped, and with one scan input cut,
# must fail on the chains that were broken.
scan-sim-bad: $(call scan_netlist,pool_slice) $(SCAN_INPUTS)
	@for mode in swap cut; do \
		mkdir -p $(SCAN_OUT)/bad-$$mode; \
		$(PYTHON) $(SCAN_SIM)/chains.py break --mode $$mode --level pool_slice --netlist $< \
			$(addprefix --library ,$(SCAN_LIBRARY)) --out $(SCAN_OUT)/bad-$$mode/pool_slice.v || exit 1; \
		if SCAN_TRACE_FLAGS=--keep-going $(SCAN_SIM)/run.sh pool_slice $(SCAN_OUT)/bad-$$mode \
			$(SCAN_OUT)/bad-$$mode/pool_slice.v; then \
			echo "scan-sim passed a slice with a broken chain ($$mode)"; exit 1; fi; \
		grep -q "^scan-sim pool_slice: [0-9]* passed, [1-9][0-9]* failed" $(SCAN_OUT)/bad-$$mode/sim.log || exit 1; \
		grep -q "^FAIL chain 0:" $(SCAN_OUT)/bad-$$mode/sim.log || exit 1; \
		if [ $$mode = swap ]; then grep -q "^FAIL chain 1:" $(SCAN_OUT)/bad-$$mode/sim.log || exit 1; fi; \
	done
	@echo "scan-sim fails on swapped links and on a cut scan input, as it must"
