# =============================================================================
# own_checks.mk
# Project checks for targets that signoff does not measure
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs and tools
# -----------------------------------------------------------------------------
OWN_CHECKS         ?= build/own_checks
OWN_SLICE_BUILD    ?= build/wcb_slice
OWN_TOP_BUILD      ?= build/wcb_top
OWN_SLICE_DB       ?= $(OWN_SLICE_BUILD)/final.odb
OWN_TOP_DB         ?= $(OWN_TOP_BUILD)/final.odb
OWN_SLICE_NETLIST  ?= $(OWN_SLICE_BUILD)/final.v
OWN_TOP_NETLIST    ?= $(OWN_TOP_BUILD)/final.v
OWN_SLICE_REPORT   ?= build/signoff/wcb_slice/report.json
OWN_TOP_REPORT     ?= build/signoff/wcb_top/report.json
OWN_STA            ?= sta -no_init -no_splash -exit
OWN_OPENROAD       ?= openroad -no_init -no_splash -exit
OWN_PYTHON         ?= python3

# One SPEF a corner, named by the flat target's corner
OWN_SLICE_SPEF     ?= $(OWN_SLICE_BUILD)/final_$*.spef
OWN_TOP_SPEF       ?= $(OWN_TOP_BUILD)/final_$*.spef

# A flat session that times with clock reconvergence pessimism removal
# needs 15 to 20 GB and most of an hour. The caps turn a runaway session
# into a failed check rather than a machine out of memory or a hung build.
OWN_FLAT_MEMORY_KB ?= 33554432
OWN_FLAT_SECONDS   ?= 10800

.PHONY: own-checks own-checks-slice own-checks-top
.PHONY: own-figures-slice own-figures-top own-flat-SS own-flat-FF own-ir-split

# Each check runs even when one before it fails, and the target fails if
# any did
own-checks:
	status=0; \
	for check in own-checks-slice own-checks-top; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

own-checks-slice: own-figures-slice

own-checks-top:
	status=0; \
	for check in own-figures-top own-flat-SS own-flat-FF own-ir-split; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Design figures of each level
# -----------------------------------------------------------------------------
own-figures-slice own-figures-top: own-figures-%:
	@mkdir -p $(OWN_CHECKS)
	set -o pipefail; \
	FIGURES_LEVEL=$* FIGURES_DB=$(if $(filter slice,$*),$(OWN_SLICE_DB),$(OWN_TOP_DB)) \
	  $(OWN_OPENROAD) scripts/design_figures.tcl 2>&1 | tee $(OWN_CHECKS)/figures_$*.log

# -----------------------------------------------------------------------------
# Flat timing and core clock skew, one corner a session
# -----------------------------------------------------------------------------
own-flat-SS own-flat-FF: own-flat-%:
	@mkdir -p $(OWN_CHECKS)/flat_$*
	set -o pipefail; ulimit -v $(OWN_FLAT_MEMORY_KB); \
	FLAT_CORNER=$* \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) \
	  SLICE_NETLIST=$(OWN_SLICE_NETLIST) SLICE_SPEF=$(OWN_SLICE_SPEF) \
	  REPORT_DIR=$(OWN_CHECKS)/flat_$* \
	  timeout $(OWN_FLAT_SECONDS) $(OWN_STA) scripts/flat_timing.tcl 2>&1 | tee $(OWN_CHECKS)/flat_$*.log

# -----------------------------------------------------------------------------
# IR drop of both levels against the whole limit
# -----------------------------------------------------------------------------
own-ir-split:
	@mkdir -p $(OWN_CHECKS)
	set -o pipefail; \
	$(OWN_PYTHON) scripts/ir_split.py --slice $(OWN_SLICE_REPORT) --top $(OWN_TOP_REPORT) \
	  2>&1 | tee $(OWN_CHECKS)/ir_split.log
