# Four-state Icarus run of perentie_tbr after reset, at both revisions

BUILD ?= build
PYTHON ?= python3
FOURSTATE_OUT := $(BUILD)/fourstate

.PHONY: fourstate fourstate-bad

fourstate:
	@status=0; for revision in base final; do \
		$(PYTHON) tb/fourstate/run.py $$revision --out $(FOURSTATE_OUT)/$$revision || status=1; \
	done; exit $$status

# The pixel output valid loses its reset in a patched copy of the egress, so pix_tvalid must be
# reported unknown after reset.
fourstate-bad:
	@mkdir -p $(FOURSTATE_OUT)
	@if $(PYTHON) tb/fourstate/run.py base --bad --out $(FOURSTATE_OUT)/bad > $(FOURSTATE_OUT)/bad.log 2>&1; \
		then cat $(FOURSTATE_OUT)/bad.log; echo "fourstate passed with pix_tvalid's reset lost"; exit 1; fi
	@grep -m 3 "^FOURSTATE X pix_tvalid " $(FOURSTATE_OUT)/bad/run.log \
		|| { cat $(FOURSTATE_OUT)/bad.log; echo "fourstate failed without reporting pix_tvalid"; exit 1; }
	@grep "^CHECK pix_tvalid " $(FOURSTATE_OUT)/bad/run.log
	@echo "fourstate fails with pix_tvalid's reset lost, as it must"
