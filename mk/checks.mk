# Targets of the specification that sign-off does not measure. Included from the Makefile.

.PHONY: checks checks-bad check-utilization check-channels check-slvt check-cells check-round-trip \
	check-sram-markers check-sram-markers-bad

CHECK_STAGE ?= 6_place
CHECKS_OUT = $(BUILD)/checks
ODB_PYTHON := openroad -python -exit
TOP_SETTINGS := flow/common.mk flow/perentie_tbr.mk
TOP_DB = $(BUILD)/perentie_tbr-$(REVISION)/$(CHECK_STAGE).odb
SLICE_DB = $(BUILD)/pool_slice-$(REVISION)/$(CHECK_STAGE).odb
RESOLVE_DB = $(BUILD)/resolve_engine-$(REVISION)/$(CHECK_STAGE).odb

# Run a check into its log and show its verdict line. A log without one fails, whatever the
# exit code, so a crash in OpenROAD's Python never reads as a pass.
run_check = mkdir -p $(CHECKS_OUT); $(1) > $(CHECKS_OUT)/$(2).log 2>&1; status=$$?; \
	grep "^check-" $(CHECKS_OUT)/$(2).log || { tail -n 20 $(CHECKS_OUT)/$(2).log; status=1; }; exit $$status

# The databases are read where the flow left them and never rebuilt from here. Utilization is the
# plan's figure at placement, so it reads the placed databases whatever CHECK_STAGE says.
check-utilization:
	@status=0; for level in pool_slice resolve_engine; do \
		( $(call run_check,$(ODB_PYTHON) flow/check_floorplan.py --only utilization $$level $(REVISION) \
			$(BUILD)/$$level-$(REVISION)/6_place.odb flow/common.mk flow/$$level.mk,utilization-$$level-$(REVISION)) ) \
			|| status=1; \
	done; exit $$status

check-channels:
	@$(call run_check,$(ODB_PYTHON) flow/check_targets.py channels $(REVISION) --top $(TOP_DB) \
		--settings $(TOP_SETTINGS),channels-$(REVISION))

check-slvt:
	@$(call run_check,$(ODB_PYTHON) flow/check_targets.py slvt $(REVISION) --top $(TOP_DB) \
		--slice $(SLICE_DB) --resolve $(RESOLVE_DB),slvt-$(REVISION))

# The plan's cell figures are counts at placement, so this check reads the placed databases
# whatever CHECK_STAGE says. The tree, hold and repair buffers come later.
PLACED_TOP_DB = $(BUILD)/perentie_tbr-$(REVISION)/6_place.odb
PLACED_SLICE_DB = $(BUILD)/pool_slice-$(REVISION)/6_place.odb
PLACED_RESOLVE_DB = $(BUILD)/resolve_engine-$(REVISION)/6_place.odb
check-cells:
	@$(call run_check,$(ODB_PYTHON) flow/check_targets.py cells $(REVISION) --top $(PLACED_TOP_DB) \
		--slice $(PLACED_SLICE_DB) --resolve $(PLACED_RESOLVE_DB),cells-$(REVISION))

check-round-trip:
	@$(call run_check,$(PYTHON) flow/check_round_trip.py $(REVISION) --out $(CHECKS_OUT)/round_trip-$(REVISION),round_trip-$(REVISION))

# The top's M4.W.3 markers against the SRAM footprints inside the partitions. It stands in for the part of
# sign-off's DRC at the top that reads the SRAMs inside the partitions' GDS as empty cells (see the top's
# drc row in signoff/pending), and reads that run's markers.
TOP_VIOLATIONS = $(SIGNOFF_OUT)/perentie_tbr-$(REVISION)/drc/violations.txt
SRAM_MARKERS = $(PYTHON) flow/check_sram_markers.py
SRAM_MARKER_VIEWS = $(BUILD)/perentie_tbr-$(REVISION)/final.def $(FLOW_HOME)/platforms/asap7/lef \
	pool_slice=$(BUILD)/pool_slice-$(REVISION)/final.def resolve_engine=$(BUILD)/resolve_engine-$(REVISION)/final.def
check-sram-markers:
	@$(call run_check,$(SRAM_MARKERS) $(TOP_VIOLATIONS) $(SRAM_MARKER_VIEWS),sram-markers-$(REVISION))

# the same markers moved 1 mm east, off every SRAM, must fail
check-sram-markers-bad:
	@mkdir -p $(BAD)
	@awk '$$1 == "M4.W.3" { $$2 += 1000; $$4 += 1000 } { print }' $(TOP_VIOLATIONS) > $(BAD)/moved_markers.txt
	@! cmp -s $(TOP_VIOLATIONS) $(BAD)/moved_markers.txt
	@$(call expect_failure,$(SRAM_MARKERS) $(BAD)/moved_markers.txt $(SRAM_MARKER_VIEWS),sram_markers,'marker outside every SRAM')

# every check runs, and the target fails if any of them failed
CHECKS := check-utilization check-channels check-slvt check-cells check-round-trip
checks:
	@failed=""; for check in $(CHECKS); do \
		$(MAKE) --no-print-directory $$check REVISION=$(REVISION) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks $(REVISION): failed$$failed"; exit 1; fi; \
	echo "checks $(REVISION): all passed"

# Each check is fed a wrong input and must fail with the reason that input gives. Listed misses
# are not read here, so a row in signoff/pending cannot turn one of these into a pass.
BAD = $(CHECKS_OUT)/bad
run_openroad_tcl = printf '%s\n' $(1) > $(BAD)/$(2).tcl && openroad -no_init -no_splash -threads 4 -exit $(BAD)/$(2).tcl \
	> $(BAD)/$(2)_tcl.log 2>&1 || { tail -n 5 $(BAD)/$(2)_tcl.log; exit 1; }
expect_failure = if $(1) > $(BAD)/$(2).log 2>&1; then echo "$(2): the check passed a wrong input"; exit 1; fi; \
	grep -q -e $(3) $(BAD)/$(2).log || { echo "$(2): the check failed for another reason"; tail -n 5 $(BAD)/$(2).log; exit 1; }; \
	echo "$(2): $$(grep "^check-" $(BAD)/$(2).log)"

checks-bad:
	@mkdir -p $(BAD)

	@# utilization: 6 um halos leave far less free core
	@sed -e 's/^export MACRO_HALO = .*/export MACRO_HALO = 6/' flow/pool_slice.mk > $(BAD)/wide_halo.mk
	@! cmp -s flow/pool_slice.mk $(BAD)/wide_halo.mk
	@$(call expect_failure,$(ODB_PYTHON) flow/check_floorplan.py --only utilization --pending /dev/null pool_slice \
		$(REVISION) $(SLICE_DB) flow/common.mk $(BAD)/wide_halo.mk,utilization,'utilization: FAIL .* points above')

	@# channels: a wider channel in the settings, and a slice moved 2 um south in a database copy
	@sed -e 's/^export CHANNEL = .*/export CHANNEL = 12/' flow/perentie_tbr.mk > $(BAD)/wide_channel.mk
	@! cmp -s flow/perentie_tbr.mk $(BAD)/wide_channel.mk
	@$(call expect_failure,$(ODB_PYTHON) flow/check_targets.py channels $(REVISION) --pending /dev/null \
		--top $(TOP_DB) --settings flow/common.mk $(BAD)/wide_channel.mk,channel_setting,'CHANNEL is 12 um in the settings')
	@$(call run_openroad_tcl,"read_db $(TOP_DB)" \
		"set inst [[ord::get_db_block] findInst u_slice_3]" \
		"\$$inst setPlacementStatus PLACED" \
		"set location [\$$inst getLocation]" \
		"\$$inst setLocation [lindex \$$location 0] [expr {[lindex \$$location 1] - [ord::microns_to_dbu 2]}]" \
		"write_db $(BAD)/wide_channel.odb",wide_channel)
	@$(call expect_failure,$(ODB_PYTHON) flow/check_targets.py channels $(REVISION) --pending /dev/null \
		--top $(BAD)/wide_channel.odb --settings $(TOP_SETTINGS),channel_layout,'u_slice_2 to u_slice_3 is 11\.')

	@# SLVT: one slice cell in four turned SLVT, which puts the slice over the limit but not the block
	@$(call run_openroad_tcl,"read_db $(SLICE_DB)" \
		"set count 0" \
		"foreach inst [[ord::get_db_block] getInsts] {" \
		"  set master [\$$inst getMaster]" \
		"  set slvt [[ord::get_db] findMaster [regsub {_[RL]\$$} [\$$master getName] _SL]]" \
		"  if {[\$$master getType] eq \"CORE\" && \$$slvt ne \"NULL\" && [incr count] % 4 == 0} {" \
		"    \$$inst swapMaster \$$slvt" \
		"  }" \
		"}" \
		"write_db $(BAD)/slvt_slice.odb",slvt_slice)
	@$(call expect_failure,$(ODB_PYTHON) flow/check_targets.py slvt $(REVISION) --pending /dev/null \
		--top $(TOP_DB) --slice $(BAD)/slvt_slice.odb --resolve $(RESOLVE_DB),slvt,'the pool_slice is over')

	@# cell count: a slice with all but 1,000 of its logic cells removed, then one with 4,000 more
	@$(call run_openroad_tcl,"read_db $(PLACED_SLICE_DB)" \
		"set kept 0" \
		"foreach inst [[ord::get_db_block] getInsts] {" \
		"  if {[[\$$inst getMaster] getType] eq \"CORE\" && [incr kept] > 1000} {" \
		"    odb::dbInst_destroy \$$inst" \
		"  }" \
		"}" \
		"write_db $(BAD)/few_cells.odb",few_cells)
	@$(call expect_failure,$(ODB_PYTHON) flow/check_targets.py cells $(REVISION) --pending /dev/null \
		--top $(PLACED_TOP_DB) --slice $(BAD)/few_cells.odb \
		--resolve $(PLACED_RESOLVE_DB),cells,'the pool_slice is .* below the plan')
	@$(call run_openroad_tcl,"read_db $(PLACED_SLICE_DB)" \
		"set block [ord::get_db_block]" \
		"set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]" \
		"for {set index 0} {\$$index < 4000} {incr index} {" \
		"  odb::dbInst_create \$$block \$$buffer extra_\$$index" \
		"}" \
		"write_db $(BAD)/more_cells.odb",more_cells)
	@$(call expect_failure,$(ODB_PYTHON) flow/check_targets.py cells $(REVISION) --pending /dev/null \
		--top $(PLACED_TOP_DB) --slice $(BAD)/more_cells.odb \
		--resolve $(PLACED_RESOLVE_DB),more_cells,'the pool_slice is .* above the plan')

	@# round trip: five more slice stages, first against the RTL's own guard, then with the guard raised
	@sed -e 's/SLICE_LATENCY = [0-9]*;/SLICE_LATENCY = 12;/' rtl/common/perentie_pkg.sv > $(BAD)/long_pkg.sv
	@! cmp -s rtl/common/perentie_pkg.sv $(BAD)/long_pkg.sv
	@$(call expect_failure,$(PYTHON) flow/check_round_trip.py $(REVISION) --pending /dev/null \
		--package $(BAD)/long_pkg.sv --out $(BAD)/round_trip_guard,round_trip_guard,'the RTL guard stops elaboration')
	@sed -e 's/MAX_ROUND_TRIP = [0-9]*;/MAX_ROUND_TRIP = 16;/' $(BAD)/long_pkg.sv > $(BAD)/long_unguarded_pkg.sv
	@! cmp -s $(BAD)/long_pkg.sv $(BAD)/long_unguarded_pkg.sv
	@$(call expect_failure,$(PYTHON) flow/check_round_trip.py $(REVISION) --pending /dev/null \
		--package $(BAD)/long_unguarded_pkg.sv --out $(BAD)/round_trip_measured,round_trip_measured,'the sample takes 13')

	@echo "checks-bad $(REVISION): every check fails on its wrong input"
