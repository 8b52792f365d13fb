# Perentie-TBR implementation flow

LEVEL ?= pool_slice
REVISION ?= base
LEVELS := pool_slice resolve_engine perentie_tbr
REVISIONS := base final

RTL ?= rtl
BUILD ?= build
OUT := $(BUILD)/$(LEVEL)-$(REVISION)
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
SIGNOFF ?= signoff
STAMP := $(PYTHON) flow/stamp.py

# run a stage script into its log, showing the log's end if it fails
run_openroad = $(OPENROAD) flow/$(1).tcl > $(OUT)/$(2).log 2>&1 || { tail -n 20 $(OUT)/$(2).log; exit 1; }

export LEVEL REVISION OUT BUILD
export FLOW_HOME ?= /opt/orfs/flow

include flow/common.mk
include flow/repair.mk

# The top's make builds the partitions' views in a make of their own, which inherits the top's settings
# from the environment. Settings that only the top's file gives would then reach a partition: its
# detailed-routing key took the top's DROUTE_END_ITER, and the partition was routed again. The top's
# file exports them again below.
unexport CHANNEL DROUTE_END_ITER ECO_TOP_LAYER_ADJUSTMENT GLOBAL_ROUTER GLOBAL_ROUTE_REPAIR NORTH_STRIP \
	PARTITIONS REPAIR_ITERATIONS SCAN_ORDER SOUTH_STRIP WEST_STRIP
include flow/$(LEVEL).mk

# sources
PACKAGES := $(RTL)/common/perentie_pkg.sv $(RTL)/revision/$(REVISION)/perentie_rev_pkg.sv
COMMON_RTL := $(filter-out %/perentie_pkg.sv,$(sort $(wildcard $(RTL)/common/*.sv)))
ifeq ($(LEVEL),perentie_tbr)
LEVEL_RTL := $(foreach dir,pool_slice resolve_engine top,$(sort $(wildcard $(RTL)/$(dir)/*.sv)))
else
LEVEL_RTL := $(sort $(wildcard $(RTL)/$(LEVEL)/*.sv))
endif
export RTL_FILES := $(PACKAGES) $(COMMON_RTL) $(LEVEL_RTL)
export SDC_FUNC := constraints/$(LEVEL)_func.sdc constraints/$(LEVEL).sdc
# flops that the reset sets, written by synthesis
export RESET_KNOWN := $(OUT)/1_synth_reset_known.txt
export SDC_SHIFT := constraints/$(LEVEL)_shift.sdc constraints/$(LEVEL).sdc

BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(addprefix $(BUILD)/$(block)-$(REVISION)/abstract/$(block),.lef _ss.lib _ff.lib))
SETUP := flow/setup.tcl flow/common.mk flow/$(LEVEL).mk

.PHONY: synth floorplan scan pdn global_place place cts global_route detail_route eco final abstract early check-floorplan check-floorplan-bad \
	cells synth-all ci-flow ci-checks block-views FORCE
SHELL := /bin/bash
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
pdn: $(OUT)/4_pdn.odb
global_place: $(OUT)/5_global_place.odb
place: $(OUT)/6_place.odb
cts: $(OUT)/7_cts.odb
global_route: $(OUT)/8_global_route.odb
detail_route: $(OUT)/9_route.odb
eco: $(OUT)/10_eco7.odb
final: $(OUT)/final.gds

# Each stage runs again only when the content of its inputs changes: its key file is rewritten by
# stamp.py only when the hash of those inputs moves.
$(OUT)/1_synth.key: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/reset_xlock.py flow/common.mk flow/$(LEVEL).mk -- REVISION

# Yosys maps the netlist; flow/reset_xlock.py then puts a synchronous reset that mapping folded away
# from the D pin back in front of it, and lists the flops that the reset sets (for the scan tails).
$(OUT)/1_synth.v: $(OUT)/1_synth.key
	$(YOSYS) -q -l $(OUT)/1_synth.log -c flow/synth.tcl > /dev/null
	@grep -E "cells$$|Chip area" $(OUT)/synth_stat.txt
	$(PYTHON) flow/reset_xlock.py $(OUT)/1_synth_mapped.v $@.tmp --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--known $(RESET_KNOWN) --hold $(RESET_HOLD) > $(OUT)/1_synth_reset.log 2>&1 \
		|| { tail -n 20 $(OUT)/1_synth_reset.log; exit 1; }
	@grep -v "left unknown" $(OUT)/1_synth_reset.log
	@mv $@.tmp $@

$(OUT)/2_floorplan.key: $(OUT)/1_synth.v block-views FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS) $(SETUP) $(SDC_FUNC) flow/floorplan.tcl flow/$(LEVEL)_floorplan.tcl flow/crossbar.tcl --

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.key
	$(call run_openroad,floorplan,2_floorplan)

$(OUT)/3_scan.key: $(OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/scan_swap.tcl --

$(OUT)/3_scan.odb: $(OUT)/3_scan.key
	$(call run_openroad,scan_swap,3_scan)

$(OUT)/4_pdn.key: $(OUT)/3_scan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/pdn.tcl --

$(OUT)/4_pdn.odb: $(OUT)/4_pdn.key
	$(call run_openroad,pdn,4_pdn)

$(OUT)/5_global_place.key: $(OUT)/4_pdn.odb FORCE
	@$(STAMP) $@ $< $(RESET_KNOWN) $(SETUP) $(SDC_FUNC) flow/global_place.tcl flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)_global_place.tcl) --

$(OUT)/5_global_place.odb: $(OUT)/5_global_place.key
	$(call run_openroad,global_place,5_global_place)

$(OUT)/6_place.key: $(OUT)/5_global_place.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(SDC_FUNC) flow/place.tcl flow/report.tcl --

$(OUT)/6_place.odb: $(OUT)/6_place.key
	$(call run_openroad,place,6_place)
	@grep -A4 "^6_place summary" $(OUT)/6_place.log

$(OUT)/7_cts.key: $(OUT)/6_place.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(SDC_FUNC) flow/repair.mk flow/cts.tcl flow/balance_clock.tcl flow/scan_reorder.tcl flow/useful_skew.tcl flow/report.tcl $(wildcard flow/$(LEVEL)_clock.tcl) --

$(OUT)/7_cts.odb: $(OUT)/7_cts.key
	$(call run_openroad,cts,7_cts)
	@grep -A4 "^7_cts summary" $(OUT)/7_cts.log

$(OUT)/8_global_route.key: $(OUT)/7_cts.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(SDC_FUNC) flow/repair.mk flow/global_route.tcl flow/route_bands.tcl flow/balance_clock.tcl flow/report.tcl $(wildcard flow/$(LEVEL)_global_route.tcl) --

$(OUT)/8_global_route.odb: $(OUT)/8_global_route.key
	$(call run_openroad,global_route,8_global_route)
	@grep -A4 "^8_global_route summary" $(OUT)/8_global_route.log

$(OUT)/9_route.key: $(OUT)/8_global_route.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/detail_route.tcl -- DROUTE_END_ITER

$(OUT)/9_route.odb: $(OUT)/9_route.key
	$(call run_openroad,detail_route,9_route)

# repair on the extracted layout, then routing again
$(OUT)/10_eco.key: $(OUT)/9_route.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(SDC_FUNC) $(SDC_SHIFT) flow/repair.mk flow/eco.tcl flow/eco_repeat.tcl flow/extract.tcl flow/vt_swap.tcl flow/route_bands.tcl -- DROUTE_END_ITER

# seven rounds of two sessions each (flow/eco.tcl); the route pass reads its own log for the pin at
# which the router stopped. Each round's new and rerouted nets are repaired on their extraction by the
# next: on the top's base the first round's 183 hold buffers and their incremental routes left 24
# slew misses for the second, the third round's 57 hold buffers 172 for the fourth, and the fourth
# round's 116 repeaters 5 for the fifth, the fifth's 16 hold buffers 12 for the sixth, and the sixth 2
# for the seventh. A round with nothing to repair keeps the layout as it is.
$(OUT)/10_eco_func.odb: $(OUT)/10_eco.key
	ECO_IN=9_route ECO_NAME=10_eco ECO_PASS=func $(call run_openroad,eco,10_eco_func)

$(OUT)/10_eco.odb: $(OUT)/10_eco_func.odb
	ECO_IN=9_route ECO_NAME=10_eco ECO_PASS=route ECO_LOG=$(OUT)/10_eco.log $(call run_openroad,eco,10_eco)

$(OUT)/10_eco2_func.odb: $(OUT)/10_eco.odb
	ECO_IN=10_eco ECO_NAME=10_eco2 ECO_PASS=func $(call run_openroad,eco,10_eco2_func)

$(OUT)/10_eco2.odb: $(OUT)/10_eco2_func.odb
	ECO_IN=10_eco ECO_NAME=10_eco2 ECO_PASS=route ECO_LOG=$(OUT)/10_eco2.log $(call run_openroad,eco,10_eco2)

$(OUT)/10_eco3_func.odb: $(OUT)/10_eco2.odb
	ECO_IN=10_eco2 ECO_NAME=10_eco3 ECO_PASS=func $(call run_openroad,eco,10_eco3_func)

$(OUT)/10_eco3.odb: $(OUT)/10_eco3_func.odb
	ECO_IN=10_eco2 ECO_NAME=10_eco3 ECO_PASS=route ECO_LOG=$(OUT)/10_eco3.log $(call run_openroad,eco,10_eco3)

$(OUT)/10_eco4_func.odb: $(OUT)/10_eco3.odb
	ECO_IN=10_eco3 ECO_NAME=10_eco4 ECO_PASS=func $(call run_openroad,eco,10_eco4_func)

$(OUT)/10_eco4.odb: $(OUT)/10_eco4_func.odb
	ECO_IN=10_eco3 ECO_NAME=10_eco4 ECO_PASS=route ECO_LOG=$(OUT)/10_eco4.log $(call run_openroad,eco,10_eco4)

$(OUT)/10_eco5_func.odb: $(OUT)/10_eco4.odb
	ECO_IN=10_eco4 ECO_NAME=10_eco5 ECO_PASS=func $(call run_openroad,eco,10_eco5_func)

$(OUT)/10_eco5.odb: $(OUT)/10_eco5_func.odb
	ECO_IN=10_eco4 ECO_NAME=10_eco5 ECO_PASS=route ECO_LOG=$(OUT)/10_eco5.log $(call run_openroad,eco,10_eco5)

$(OUT)/10_eco6_func.odb: $(OUT)/10_eco5.odb
	ECO_IN=10_eco5 ECO_NAME=10_eco6 ECO_PASS=func $(call run_openroad,eco,10_eco6_func)

$(OUT)/10_eco6.odb: $(OUT)/10_eco6_func.odb
	ECO_IN=10_eco5 ECO_NAME=10_eco6 ECO_PASS=route ECO_LOG=$(OUT)/10_eco6.log $(call run_openroad,eco,10_eco6)

$(OUT)/10_eco7_func.odb: $(OUT)/10_eco6.odb
	ECO_IN=10_eco6 ECO_NAME=10_eco7 ECO_PASS=func $(call run_openroad,eco,10_eco7_func)

$(OUT)/10_eco7.odb: $(OUT)/10_eco7_func.odb
	ECO_IN=10_eco6 ECO_NAME=10_eco7 ECO_PASS=route ECO_LOG=$(OUT)/10_eco7.log $(call run_openroad,eco,10_eco7)

# threshold swaps on the repaired layout's extraction (no routing); where flow/LEVEL-REVISION.hold_pins
# exists, hold buffers at the pins it lists follow in the same stage (flow/eco_hold_pins.tcl, then the
# repair stage's route pass), and 10_swap.odb is their result, which the final stage reads
HOLD_PINS := $(wildcard flow/$(LEVEL)-$(REVISION).hold_pins)
$(OUT)/10_swap.key: $(OUT)/10_eco7.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(SDC_FUNC) flow/eco_swap.tcl flow/vt_swap.tcl $(if $(HOLD_PINS),$(HOLD_PINS) $(SDC_SHIFT) flow/eco_hold_pins.tcl flow/eco.tcl flow/extract.tcl flow/route_bands.tcl) --

$(OUT)/10_swap.odb: $(OUT)/10_swap.key
	$(call run_openroad,eco_swap,10_swap)
ifneq ($(HOLD_PINS),)
	mv $(OUT)/10_swap.odb $(OUT)/10_swap_vt.odb
	ECO_IN=10_swap_vt ECO_NAME=10_hold ECO_HOLD_PINS=$(HOLD_PINS) $(call run_openroad,eco_hold_pins,10_hold_func)
	ECO_IN=10_swap_vt ECO_NAME=10_hold ECO_PASS=route ECO_LOG=$(OUT)/10_hold.log $(call run_openroad,eco,10_hold)
	cp $(OUT)/10_hold.odb $@
endif

$(OUT)/final.key: $(OUT)/10_swap.odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(SDC_FUNC) flow/final.tcl flow/report.tcl --

$(OUT)/final.odb: $(OUT)/final.key
	$(call run_openroad,final,final)
	@grep -A4 "^final summary" $(OUT)/final.log

# GDS: the kit's cells and the partitions' own streams merged under the routed DEF
GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(KIT_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	$(foreach block,$(BLOCKS),$(abspath $(BUILD)/$(block)-$(REVISION)/abstract/$(block).lef))
GDS_STREAMS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach block,$(BLOCKS),$(BUILD)/$(block)-$(REVISION)/final.gds)

$(OUT)/final.gds: $(OUT)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(OUT))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(OUT)/final.def \
		-rd in_files="$(GDS_STREAMS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/final_gds.log 2>&1 \
		|| { tail -n 20 $(OUT)/final_gds.log; rm -f $@; exit 1; }

# partition views for the top, one corner a session
abstract: $(OUT)/abstract/$(LEVEL).lef $(OUT)/abstract/$(LEVEL)_ss.lib $(OUT)/abstract/$(LEVEL)_tt.lib \
	$(OUT)/abstract/$(LEVEL)_ff.lib

ABSTRACT_STAGE ?= final
export ABSTRACT_STAGE
$(OUT)/abstract.key: $(OUT)/$(ABSTRACT_STAGE).odb FORCE
	@$(STAMP) $@ $< $(SETUP) $(SDC_FUNC) flow/abstract.tcl -- ABSTRACT_STAGE

$(OUT)/abstract/$(LEVEL)_%.lib: $(OUT)/abstract.key
	@mkdir -p $(@D)
	CORNER=$* $(call run_openroad,abstract,abstract/$*)

$(OUT)/abstract/$(LEVEL).lef: $(OUT)/abstract/$(LEVEL)_ss.lib

# the top's partitions, each from its own routed database
block-views:
	@for block in $(BLOCKS); do $(MAKE) --no-print-directory abstract LEVEL=$$block REVISION=$(REVISION) || exit 1; done

# landing checks: the main partition through global placement
ci-flow:
	bash tests/flow/reset_xlock_test.sh $(FLOW_HOME)/platforms/asap7/lib/NLDM $(BUILD)/reset_xlock_test
	$(MAKE) --no-print-directory global_place LEVEL=pool_slice REVISION=base
	$(MAKE) --no-print-directory ci-checks LEVEL=pool_slice REVISION=base

ci-checks: $(OUT)/5_global_place.odb
	$(call run_openroad,ci_checks,ci_checks)
	@tail -n 1 $(OUT)/ci_checks.log

# sign-off's early checks on the placed database, or on the netlist where none is placed
EARLY_INPUT = $(if $(wildcard $(OUT)/6_place.odb),$(OUT)/6_place.odb,$(OUT)/1_synth.v)
early:
	$(SIGNOFF) run signoff/$(LEVEL).toml -D revision=$(REVISION) --early $(EARLY_INPUT) \
		--out $(BUILD)/signoff/$(LEVEL)-$(REVISION).early

# floorplan and scan targets on the placed database
CHECK_FLOORPLAN = openroad -python -exit flow/check_floorplan.py
check-floorplan: $(OUT)/6_place.odb
	$(CHECK_FLOORPLAN) $(LEVEL) $(REVISION) $< flow/common.mk flow/$(LEVEL).mk 2>&1 | grep -v "^\[WARNING ORD-0039\]"; \
		exit $${PIPESTATUS[0]}

# The same check on settings with one macro or partition turned the wrong way must fail, and say why.
check-floorplan-bad: $(OUT)/6_place.odb
	@sed -e 's/^export MACRO_ORIENT = MY R0$$/export MACRO_ORIENT = R0 R0/' \
		-e 's/u_slice_2 MX/u_slice_2 R0/' flow/$(LEVEL).mk > $(OUT)/turned_macro.mk
	@! cmp -s flow/$(LEVEL).mk $(OUT)/turned_macro.mk
	@if $(CHECK_FLOORPLAN) $(LEVEL) $(REVISION) $< flow/common.mk $(OUT)/turned_macro.mk > $(OUT)/turned_macro.log 2>&1; \
		then echo "check-floorplan passed a turned macro"; exit 1; fi
	@grep "^FAIL" $(OUT)/turned_macro.log
	@grep -q "^FAIL settings: \(MACRO_ORIENT\|PARTITIONS\)" $(OUT)/turned_macro.log

cells:
	@$(PYTHON) flow/cells.py $(BUILD)

synth-all:
	@for level in $(LEVELS); do for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory synth LEVEL=$$level REVISION=$$revision || exit 1; done; done
include mk/project.mk
include mk/checks.mk
include mk/scansim.mk
include mk/scanproof.mk
include mk/fourstate.mk
