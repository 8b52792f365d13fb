# Landing checks, model runs and sign-off runs. Included from the Makefile.

SIGNOFF_JOBS ?= 4
CI_OUT := $(BUILD)/signoff/ci

.PHONY: ci ci-model ci-bench ci-mutants ci-early ci-floorplan model cases

# Murphi models of the pool protocol, outside CI
model:
	$(MAKE) -C model/murphi

cases:
	$(PYTHON) model/gen_cases.py

# reference model tests and case files that match their generator
ci-model:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) model/gen_cases.py --check

# testbench and its coverage on the RTL at every level and revision
ci-bench:
	@for level in $(LEVELS); do for revision in $(REVISIONS); do \
		$(SIGNOFF) run signoff/$$level.toml -D revision=$$revision --only lock,design,bench,coverage \
			-j $(SIGNOFF_JOBS) --out $(CI_OUT)/$$level-$$revision.bench || exit 1; \
	done; done

# injected faults against the testbench, base revision at every level
ci-mutants:
	@for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -D revision=base --only mutants \
			-j $(SIGNOFF_JOBS) --out $(CI_OUT)/$$level-base.mutants || exit 1; \
	done

# constraints and taps: the slice on its placed database, the others on their netlists
ci-early:
	$(SIGNOFF) run signoff/pool_slice.toml -D revision=base -j $(SIGNOFF_JOBS) \
		--early $(BUILD)/pool_slice-base/6_place.odb --out $(CI_OUT)/pool_slice-base.early
	$(MAKE) --no-print-directory synth LEVEL=resolve_engine REVISION=base
	$(SIGNOFF) run signoff/resolve_engine.toml -D revision=base -j $(SIGNOFF_JOBS) \
		--early $(BUILD)/resolve_engine-base/1_synth.v --out $(CI_OUT)/resolve_engine-base.early
	$(MAKE) --no-print-directory synth LEVEL=perentie_tbr REVISION=base
	$(SIGNOFF) run signoff/perentie_tbr.toml -D revision=base -j $(SIGNOFF_JOBS) \
		--early $(BUILD)/perentie_tbr-base/1_synth.v --out $(CI_OUT)/perentie_tbr-base.early

ci: ci-model ci-bench ci-flow ci-floorplan ci-early ci-mutants
	@echo "ci: all landing checks passed"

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
