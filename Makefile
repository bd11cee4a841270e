# =============================================================================
# Makefile
# Project targets for checks, models, flow and sign-off
# =============================================================================
SHELL       := /bin/bash
NUM_THREADS ?= 8
SIGNOFF     ?= signoff
FLOW        := $(MAKE) -f flow/Makefile NUM_THREADS=$(NUM_THREADS)

.PHONY: check bench model slice top slice-kit-eco slice-eco-checks signoff pictures clean

# -----------------------------------------------------------------------------
# Checks run on every landing
# -----------------------------------------------------------------------------
check:
	bash scripts/ci_check.sh

bench:
	$(SIGNOFF) run signoff/wcb_top.toml --only lock,design,bench --out build/signoff/bench_top -j 4

# -----------------------------------------------------------------------------
# Protocol models (outside CI)
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------
slice:
	$(FLOW) slice

top:
	$(FLOW) top-gds

# Kit-update ECO of the frozen slice database
slice-kit-eco: kit-update
	$(FLOW) slice-kit-eco

# The project's own checks on the slice's ECO database: no banned instance,
# the design figures (utilization, SLVT share), scan shift and four-state.
# Each runs even when one before it fails.
SLICE_ECO_BUILD ?= build/wcb_slice_eco
slice-eco-checks:
	status=0; \
	$(MAKE) check-banned-slice CHECK_DB=$(SLICE_ECO_BUILD)/final.odb CHECK_NAME=slice_eco || status=1; \
	$(MAKE) own-figures-slice OWN_SLICE_DB=$(SLICE_ECO_BUILD)/final.odb OWN_CHECKS=build/own_checks_eco || status=1; \
	for check in scan-shift-slice four-state-slice; do \
	  $(MAKE) $$check SLICE_NETLIST=$(SLICE_ECO_BUILD)/final.v SIM_CHECKS_BUILD=build/sim_checks_eco || status=1; \
	done; \
	exit $$status

# Every level from a clean checkout to GDS and the slice's kit-update ECO,
# then the sign-off runs and the project's own checks. Each step runs even
# when one before it fails (a step that needs a failed step's database then
# fails in its turn), and the target fails if any did. The slice and its
# views are made in a make run of their own, before the ECO and the top. The top's
# ECO has no stage yet. It takes hours, so it stays out of CI.
signoff:
	status=0; \
	$(FLOW) slice-gds slice-views || status=1; \
	$(MAKE) slice-kit-eco || status=1; \
	$(FLOW) top-gds || status=1; \
	$(SIGNOFF) run signoff/wcb_slice.toml --out build/signoff/wcb_slice -j $(NUM_THREADS) || status=1; \
	$(SIGNOFF) run signoff/wcb_slice_eco.toml --out build/signoff/wcb_slice_eco -j $(NUM_THREADS) || status=1; \
	$(SIGNOFF) run signoff/wcb_top.toml --out build/signoff/wcb_top -j $(NUM_THREADS) || status=1; \
	for check in scan-shift-slice four-state-slice scan-shift-top four-state-top own-checks slice-eco-checks; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Layout pictures for runs/ (generated: layout_boxes.tcl and layout_picture.py)
# -----------------------------------------------------------------------------
PICTURE_DB ?= build/wcb_slice/place.odb
PICTURE    ?= runs/wcb_slice_place.png

pictures:
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=build/picture.boxes \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/picture.boxes $(PICTURE) 640

clean:
	rm -rf build/*

# -----------------------------------------------------------------------------
# Own sign-off scripts: netlist simulations
# -----------------------------------------------------------------------------
include scripts/sim_checks.mk

# -----------------------------------------------------------------------------
# Own sign-off scripts: flat timing, skew, design figures, IR split
# -----------------------------------------------------------------------------
include scripts/own_checks.mk

# -----------------------------------------------------------------------------
# Kit update: copies, banned-cell check, timing loss
# -----------------------------------------------------------------------------
include scripts/kit_update.mk

# -----------------------------------------------------------------------------
# Hand-off views of each signed-off state
# -----------------------------------------------------------------------------
include scripts/handoff.mk
