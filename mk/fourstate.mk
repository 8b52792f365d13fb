# Four-state Icarus run of perentie_tbr after reset, at both revisions

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_OUT := $(BUILD)/fourstate

# RTL by default; final takes every level's routed final.v from $(BUILD)/LEVEL-REVISION
FOURSTATE_NETLIST ?=
ifeq ($(FOURSTATE_NETLIST),)
fourstate_run = $(PYTHON) tb/fourstate/run.py $(1) --out $(FOURSTATE_OUT)/$(2)
FOURSTATE_BAD := bad
else ifeq ($(FOURSTATE_NETLIST),final)
fourstate_run = $(PYTHON) tb/fourstate/run.py $(1) --netlist final --build $(BUILD) --flow-home $(FLOW_HOME) \
	--out $(FOURSTATE_OUT)/netlist-$(2)
FOURSTATE_BAD := netlist-bad
else
$(error FOURSTATE_NETLIST must be empty (RTL) or final, not $(FOURSTATE_NETLIST))
endif

.PHONY: fourstate fourstate-bad

fourstate:
	@status=0; for revision in base final; do \
		$(call fourstate_run,$$revision,$$revision) || status=1; \
	done; exit $$status

# The pixel output valid loses its reset, in a patched copy of the egress or, on netlists, of the top's
# netlist, so pix_tvalid must be reported unknown after reset. On netlists an unknown from elsewhere
# can reach pix_tvalid later in the run, so there the report must come while the block idles.
fourstate-bad:
	@mkdir -p $(FOURSTATE_OUT)
	@if $(call fourstate_run,base --bad,bad) > $(FOURSTATE_OUT)/$(FOURSTATE_BAD).log 2>&1; \
		then cat $(FOURSTATE_OUT)/$(FOURSTATE_BAD).log; echo "fourstate passed with pix_tvalid's reset lost"; exit 1; fi
	@grep -m 3 "^FOURSTATE X pix_tvalid " $(FOURSTATE_OUT)/$(FOURSTATE_BAD)/run.log \
		|| { cat $(FOURSTATE_OUT)/$(FOURSTATE_BAD).log; echo "fourstate failed without reporting pix_tvalid"; exit 1; }
	@if [ -n "$(FOURSTATE_NETLIST)" ]; then \
		awk '/^ID /{exit} /^FOURSTATE X pix_tvalid /{found=1} END{exit !found}' $(FOURSTATE_OUT)/$(FOURSTATE_BAD)/run.log \
		|| { echo "fourstate reported pix_tvalid only after the case started"; exit 1; }; fi
	@grep "^CHECK pix_tvalid " $(FOURSTATE_OUT)/$(FOURSTATE_BAD)/run.log
	@echo "fourstate fails with pix_tvalid's reset lost, as it must"
