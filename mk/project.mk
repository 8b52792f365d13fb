# Landing checks, model runs and sign-off runs. Included from the Makefile.

SIGNOFF_JOBS ?= 4
CI_OUT := $(BUILD)/signoff/ci

.PHONY: ci ci-model ci-bench ci-mutants ci-early ci-early-pool_slice ci-floorplan model cases slice-workload

# Murphi models of the pool protocol, outside CI
model:
	$(MAKE) -C model/murphi

cases:
	$(PYTHON) model/gen_cases.py

# The top-level testbench is built twice for this (about two minutes), so CI does not check it.
slice-workload:
	$(PYTHON) model/gen_slice_workload.py --build $(BUILD)/slice_workload

# reference model tests and case files that match their generator
ci-model:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) model/gen_cases.py --check

# testbench and its coverage on the RTL at every level and revision
CI_BENCHES := $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS),ci-bench-$(level)-$(revision)))
ci-bench: $(CI_BENCHES)

ci-bench-%: FORCE
	$(SIGNOFF) run signoff/$(word 1,$(subst -, ,$*)).toml -D revision=$(word 2,$(subst -, ,$*)) \
		--only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$*.bench

# injected faults against the testbench, base revision at every level
CI_MUTANTS := $(addprefix ci-mutants-,$(LEVELS))
ci-mutants: $(CI_MUTANTS)

ci-mutants-%: FORCE
	$(SIGNOFF) run signoff/$*.toml -D revision=base --only mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$*-base.mutants

# constraints and taps: the slice on its placed database (from ci-floorplan), the others on their netlists
CI_EARLY := $(addprefix ci-early-,$(LEVELS))
ci-early: $(CI_EARLY)

ci-early-pool_slice:
	$(SIGNOFF) run signoff/pool_slice.toml -D revision=base -j $(SIGNOFF_JOBS) \
		--early $(BUILD)/pool_slice-base/6_place.odb --out $(CI_OUT)/pool_slice-base.early

ci-early-%: FORCE
	$(MAKE) --no-print-directory synth LEVEL=$* REVISION=base
	$(SIGNOFF) run signoff/$*.toml -D revision=base -j $(SIGNOFF_JOBS) \
		--early $(BUILD)/$*-base/1_synth.v --out $(CI_OUT)/$*-base.early

# floorplan and scan targets on the slice's legalized placement (keep-outs hold only
# after detailed placement), and the same check on settings with a macro turned,
# which must fail
CI_SLICE_DB := $(BUILD)/pool_slice-base/6_place.odb
ci-floorplan:
	$(MAKE) --no-print-directory place LEVEL=pool_slice REVISION=base
	openroad -python -exit flow/check_floorplan.py pool_slice base $(CI_SLICE_DB) \
		flow/common.mk flow/pool_slice.mk > $(BUILD)/pool_slice-base/ci_floorplan.log 2>&1 \
		|| { cat $(BUILD)/pool_slice-base/ci_floorplan.log; exit 1; }
	@grep -v "^\[WARNING ORD-0039\]" $(BUILD)/pool_slice-base/ci_floorplan.log | tail -n 3
	@sed -e 's/^export MACRO_ORIENT = MY R0$$/export MACRO_ORIENT = R0 R0/' flow/pool_slice.mk \
		> $(BUILD)/pool_slice-base/ci_turned.mk
	@if openroad -python -exit flow/check_floorplan.py pool_slice base $(CI_SLICE_DB) flow/common.mk \
		$(BUILD)/pool_slice-base/ci_turned.mk > $(BUILD)/pool_slice-base/ci_turned.log 2>&1; then \
		echo "check_floorplan.py passed a turned macro"; exit 1; fi
	@grep -q "^FAIL settings: MACRO_ORIENT" $(BUILD)/pool_slice-base/ci_turned.log
	@echo "check_floorplan.py fails on a turned macro, as it must"

# Every part of CI runs in one of these lanes, which run side by side. A lane takes its parts in order
# and gives each the cores before its colon, which signoff takes as -j. The slice's flow runs OpenROAD
# with 4 threads, so its lane has 4, and the placed database that ci-early-pool_slice reads comes from
# ci-floorplan earlier in that lane. The lanes are filled to end at about the time of the longest part,
# the top's mutants, and together they may hold at most CI_CORES.
CI_CORES := 15
CI_LANES := \
	4:ci-mutants-perentie_tbr \
	4:ci-flow,ci-floorplan,ci-early-pool_slice \
	3:ci-mutants-resolve_engine,ci-mutants-pool_slice \
	1:ci-bench-pool_slice-base,ci-bench-pool_slice-final \
	1:ci-bench-resolve_engine-base,ci-bench-resolve_engine-final \
	1:ci-bench-perentie_tbr-base,ci-bench-perentie_tbr-final \
	1:ci-model,ci-early-resolve_engine,ci-early-perentie_tbr
CI_PARTS := ci-model $(CI_BENCHES) ci-flow ci-floorplan $(CI_EARLY) $(CI_MUTANTS)
CI_LOGS := $(BUILD)/ci

# Each part logs to its own file and prints one line when it ends. Every part runs even when another
# has failed. The logs are then printed whole in the order above, and the failed parts' tails last.
ci:
	@lanes="$(CI_LANES)"; cores=0; parts=""; \
	for lane in $$lanes; do cores=$$((cores + $${lane%%:*})); parts="$$parts $$(echo $${lane#*:} | tr , ' ')"; done; \
	[ $$cores -le $(CI_CORES) ] || { echo "ci: the lanes hold $$cores cores, more than $(CI_CORES)"; exit 1; }; \
	for part in $(CI_PARTS); do [ $$(echo $$parts | tr ' ' '\n' | grep -cx $$part) = 1 ] \
		|| { echo "ci: $$part is not in exactly one lane"; exit 1; }; done; \
	for part in $$parts; do echo " $(CI_PARTS) " | grep -q " $$part " || { echo "ci: $$part is not a part of CI"; exit 1; }; done

	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	for lane in $(CI_LANES); do \
		( cores=$${lane%%:*}; \
		for part in $$(echo $${lane#*:} | tr , ' '); do \
			begin=$$(date +%s); \
			if $(MAKE) --no-print-directory $$part SIGNOFF_JOBS=$$cores > $(CI_LOGS)/$$part.log 2>&1; then result=passed; \
			else result=FAILED; echo $$part >> $(CI_LOGS)/failed; fi; \
			echo "$$part: $$result in $$(( $$(date +%s) - begin )) s on $$cores of $(CI_CORES) cores"; \
		done ) & \
	done; \
	wait; \
	echo "ci: lanes done in $$(( $$(date +%s) - start )) s"

	@for part in $(CI_PARTS); do echo; echo "== $$part"; cat $(CI_LOGS)/$$part.log; done
	@if [ -s $(CI_LOGS)/failed ]; then \
		for part in $$(cat $(CI_LOGS)/failed); do echo; echo "== $$part failed, the end of $(CI_LOGS)/$$part.log:"; \
			tail -n 30 $(CI_LOGS)/$$part.log; done; \
		echo; echo "ci: failed:" $$(cat $(CI_LOGS)/failed); exit 1; fi
	@echo; echo "ci: all landing checks passed"

# Every level and revision to GDS, sign-off at each, then the project's own checks. It takes hours, so
# it runs outside CI. Partitions are built before the top, which reads their routed views.
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: signoff implement flat-timing

implement:
	@for revision in $(REVISIONS); do \
		for level in pool_slice resolve_engine; do \
			$(MAKE) --no-print-directory final abstract LEVEL=$$level REVISION=$$revision || exit 1; \
		done; \
		$(MAKE) --no-print-directory final LEVEL=perentie_tbr REVISION=$$revision || exit 1; \
	done

flat-timing:
	$(PYTHON) flow/flat_timing.py $(BUILD)/flat-$(REVISION)

signoff: implement
	@status=0; for revision in $(REVISIONS); do for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -D revision=$$revision -j $(SIGNOFF_JOBS) \
			--out $(SIGNOFF_OUT)/$$level-$$revision || status=1; \
	done; done; \
	for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory flat-timing REVISION=$$revision || status=1; \
		$(MAKE) --no-print-directory checks REVISION=$$revision CHECK_STAGE=final || status=1; \
		$(MAKE) --no-print-directory scan-sim REVISION=$$revision SCAN_NETLIST=final || status=1; \
		$(MAKE) --no-print-directory scan-exceptions REVISION=$$revision SCAN_NETLIST=final || status=1; \
	done; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=final || status=1; \
	exit $$status

# Layout picture of a routed level for the README, drawn from its DEF without the supply nets. At the
# top the partitions are drawn from their own DEF, with their cells and macros but not their routing.
.PHONY: picture pictures
PICTURE = runs/layout_$(if $(BLOCKS),top,$(LEVEL))$(if $(filter-out base,$(REVISION)),_$(REVISION)).png
PICTURE_LEFS = $(GDS_LEFS) $(foreach macro,$(filter-out $(KIT_MACROS),$(PROJECT_MACROS)),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PICTURE_DEFS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)-$(REVISION)/final.def)
# In a partition the M2 and M3 wiring hides every cell at this scale, so only M4 to M6 are drawn there.
PICTURE_ROUTING = $(if $(BLOCKS),M2 M3 M4 M5 M6 M7,M4 M5 M6)

picture: $(OUT)/final.def $(PICTURE_DEFS)
	$(PYTHON) flow/picture.py --def $< $(addprefix --lef ,$(PICTURE_LEFS)) \
		$(foreach block,$(BLOCKS),--block $(block)=$(BUILD)/$(block)-$(REVISION)/final.def) \
		--routing "$(PICTURE_ROUTING)" --png $(PICTURE)

pictures:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory picture LEVEL=$$level || exit 1; done

# Views for chip integration of every level of one revision, under build/handoff/REVISION: GDS, LEF,
# Liberty at SS, TT and FF, netlist, DEF, the database, sign-off's parasitics, timing and drop reports
# and its verdict, and each mode's constraints written out whole. Each level is built first, and its
# sign-off runs again when its database is newer than its report.
.PHONY: handoff handoff-level handoff-sdc
HANDOFF_DIR = $(BUILD)/handoff/$(REVISION)
handoff:
	@for level in $(LEVELS); do \
		$(MAKE) --no-print-directory final abstract LEVEL=$$level REVISION=$(REVISION) || exit 1; \
		$(MAKE) --no-print-directory handoff-level LEVEL=$$level REVISION=$(REVISION) || exit 1; \
	done

# one level from its routed database and views as they stand
handoff-level:
	@report=$(SIGNOFF_OUT)/$(LEVEL)-$(REVISION)/report.json; \
	if [ ! $$report -nt $(OUT)/final.odb ]; then \
		$(SIGNOFF) run signoff/$(LEVEL).toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) \
			--out $(SIGNOFF_OUT)/$(LEVEL)-$(REVISION); \
	fi; \
	[ -f $$report ] || { echo "handoff: no sign-off report for $(LEVEL)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/$(LEVEL)
	@for mode in func shift; do \
		$(MAKE) --no-print-directory handoff-sdc LEVEL=$(LEVEL) REVISION=$(REVISION) MODE=$$mode || exit 1; \
	done
	$(PYTHON) flow/handoff.py $(BUILD) $(LEVEL) $(REVISION) $(HANDOFF_DIR)/$(LEVEL)

handoff-sdc:
	HANDOFF_DIR=$(HANDOFF_DIR)/$(LEVEL) MODE=$(MODE) $(call run_openroad,handoff,handoff_$(MODE))
