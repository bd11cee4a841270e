# =============================================================================
# kit_update.mk
# Kit update copies, banned-cell check and timing loss
# =============================================================================

KIT_HOME        ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE      ?= build/kit_update
KIT_TIMING      ?= build/kit_timing
KIT_DB          ?= build/wcb_slice/final.odb
KIT_SDC         ?= flow/sdc/wcb_slice.func.sdc
CHECK_DB        ?= build/wcb_slice/final.odb
CHECK_NAME      ?= slice
KIT_OPENROAD    ?= openroad -no_init -no_splash -exit
KIT_PYTHON      ?= python3
KIT_UPDATE_LIBS := $(wildcard $(foreach family,AO INVBUF OA SIMPLE SEQ,$(KIT_HOME)/lib/NLDM/asap7sc7p5t_$(family)_*VT_*))

.PHONY: kit-update kit-update-test check-banned-slice kit-timing-slice

# -----------------------------------------------------------------------------
# Updated kit copies
# -----------------------------------------------------------------------------
# The stamp holds the sha256 of the kit files and the script, so the copies
# are written again when a content changes, never for a date alone
$(KIT_UPDATE)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum scripts/kit_update.py $(KIT_HOME)/rcx_patterns.rules $(KIT_HOME)/setRC.tcl $(KIT_UPDATE_LIBS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_UPDATE)/banned_cells.txt: $(KIT_UPDATE)/inputs.sha
	set -o pipefail; \
	$(KIT_PYTHON) scripts/kit_update.py --kit $(KIT_HOME) --out $(KIT_UPDATE) 2>&1 | tee $(KIT_UPDATE)/kit_update.log

kit-update: $(KIT_UPDATE)/banned_cells.txt

kit-update-test:
	$(KIT_PYTHON) tests/kit_update_test.py --kit $(KIT_HOME) --work build/kit_update_test

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Banned cells in the slice
# -----------------------------------------------------------------------------
check-banned-slice: $(KIT_UPDATE)/banned_cells.txt
	@mkdir -p build/check_banned
	set -o pipefail; \
	CHECK_DB=$(CHECK_DB) BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt \
	  $(KIT_OPENROAD) scripts/check_banned.tcl 2>&1 | tee build/check_banned/$(CHECK_NAME).log

# -----------------------------------------------------------------------------
# Slice timing loss from the updated extraction rules
# -----------------------------------------------------------------------------
# One session a rule set; the second prints the difference
kit-timing-slice: $(KIT_UPDATE)/banned_cells.txt
	@mkdir -p $(KIT_TIMING)
	rm -f $(KIT_TIMING)/original.txt $(KIT_TIMING)/kit_timing.rpt
	set -o pipefail; \
	for rules in original updated; do \
	  KIT_RULES=$$rules KIT_DB=$(KIT_DB) KIT_UPDATE_DIR=$(KIT_UPDATE) KIT_REPORT_DIR=$(KIT_TIMING) \
	    SDC_FILE=$(KIT_SDC) NUM_THREADS=$(NUM_THREADS) \
	    $(KIT_OPENROAD) scripts/kit_timing.tcl 2>&1 | tee $(KIT_TIMING)/$$rules.log || exit 1; \
	done
