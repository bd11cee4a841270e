# =============================================================================
# Makefile
# Physical flow of the slice and the top, stage by stage
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -no_splash -exit
SIGNOFF     ?= signoff
TIMED       := /usr/bin/time -f "run time %e s, peak memory %M KB"

export TMPDIR := /tmp
export NUM_THREADS

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point at the flow scripts that hold the ASAP7 platform)
endif
KIT       := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(sort $(wildcard $(KIT)/lib/NLDM/*.lib $(KIT)/lib/NLDM/*.lib.gz $(KIT)/lef/*.lef)) \
             $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl

.PHONY: FORCE
FORCE:

# A stage stamp holds the sha256 of the stage's inputs and settings, and is
# rewritten only when that text changes. Stages depend on stamps, so a stage
# is redone when an input's content changes, never for its date alone.
upper = $(shell echo $(1) | tr a-z A-Z)

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# =============================================================================
# Slice
# =============================================================================
SLICE       := build/wcb_slice
SLICE_RTL   := rtl/wcb_pkg.sv rtl/wcb_clock_gate.sv rtl/wcb_sram.sv $(sort $(wildcard rtl/wcb_slice*.sv))
SLICE_SDC   := flow/sdc/wcb_slice.func.sdc
SLICE_ENV   := BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC)
COMMON_TCL  := flow/common/platform.tcl flow/common/openroad.tcl flow/common/checks.tcl
SLICE_TCL   := $(COMMON_TCL) flow/slice/settings.tcl $(SLICE_SDC) /opt/signoff/sdc.tcl $(SLICE)/kit.sha

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-gpl slice-place
.PHONY: slice-scan slice-cts slice-grt slice-route slice-eco slice-fix slice-final slice-gds
.PHONY: slice-early check-floorplan-slice slice-clean

slice: slice-gds
slice-synth:     $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn:       $(SLICE)/pdn.odb
slice-gpl:       $(SLICE)/gpl.odb
slice-place:     $(SLICE)/place.odb
slice-scan:      $(SLICE)/scan.odb
slice-cts:       $(SLICE)/cts.odb
slice-grt:       $(SLICE)/grt.odb
slice-route:     $(SLICE)/route.odb
slice-eco:       $(SLICE)/eco.odb
slice-fix:       $(SLICE)/fix.odb
slice-final:     $(SLICE)/final.odb
slice-gds:       $(SLICE)/final.gds

$(SLICE)/kit.sha: $(KIT_FILES) FORCE
	$(call write_stamp,$(KIT))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(SLICE)/synth.sha: $(SLICE_RTL) flow/slice/synth.tcl flow/slice/settings.tcl flow/common/platform.tcl $(SLICE)/kit.sha FORCE
	$(call write_stamp,$(SLICE_RTL))

$(SLICE)/synth.v: $(SLICE)/synth.sha
	BUILD_DIR=$(SLICE) RTL_FILES="$(SLICE_RTL)" \
	  $(TIMED) $(YOSYS) -c flow/slice/synth.tcl 2>&1 | tee $(SLICE)/synth.log > /dev/null
	@tail -n 1 $(SLICE)/synth.log

# -----------------------------------------------------------------------------
# Floorplan, power grid, placement
# -----------------------------------------------------------------------------
$(SLICE)/floorplan.sha: $(SLICE)/synth.v flow/slice/floorplan.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/pdn.sha: $(SLICE)/floorplan.odb flow/slice/pdn.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/gpl.sha: $(SLICE)/pdn.odb flow/slice/gpl.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/place.sha: $(SLICE)/gpl.odb flow/slice/place.tcl flow/slice/reports.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/scan.sha: $(SLICE)/place.odb flow/slice/scan.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

# -----------------------------------------------------------------------------
# Clock tree, routing, extraction
# -----------------------------------------------------------------------------
$(SLICE)/cts.sha: $(SLICE)/scan.odb flow/slice/cts.tcl flow/slice/clock_gates.tcl flow/slice/reports.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/grt.sha: $(SLICE)/cts.odb flow/slice/grt.tcl flow/slice/reports.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/grt_ss.sha: $(SLICE)/grt.odb flow/slice/grt_corner.tcl flow/slice/reports.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/grt_ff.sha: $(SLICE)/grt_ss.odb flow/slice/grt_corner.tcl flow/slice/reports.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/route.sha: $(SLICE)/grt_ff.odb flow/slice/route.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/eco.sha: $(SLICE)/route.odb flow/slice/extract.tcl flow/slice/eco.tcl flow/slice/reports.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/fix.sha: $(SLICE)/eco.odb flow/slice/fix.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(SLICE)/final.sha: $(SLICE)/fix.odb flow/slice/final.tcl flow/slice/trim.tcl flow/slice/reports.tcl $(SLICE_TCL) FORCE
	$(call write_stamp,$(NUM_THREADS))

# Repair on global routes, one corner a pass: setup, slew and hold at SS,
# then hold at FF
$(SLICE)/grt_%.odb: $(SLICE)/grt_%.sha
	$(SLICE_ENV) REPAIR_CORNER=$(call upper,$*) REPAIR_INPUT=$(if $(filter ss,$*),grt,grt_ss) REPAIR_OUTPUT=grt_$* \
	  $(TIMED) $(OPENROAD) flow/slice/grt_corner.tcl 2>&1 | tee $(SLICE)/grt_$*.log > /dev/null
	@tail -n 1 $(SLICE)/grt_$*.log

# Swaps on the routed database, timed on its parasitics from a session of
# their own
$(SLICE)/eco.odb: $(SLICE)/eco.sha
	$(SLICE_ENV) EXTRACT_INPUT=route $(TIMED) $(OPENROAD) flow/slice/extract.tcl 2>&1 | tee $(SLICE)/extract.log > /dev/null
	$(SLICE_ENV) $(TIMED) $(OPENROAD) flow/slice/eco.tcl 2>&1 | tee $(SLICE)/eco.log > /dev/null
	@tail -n 1 $(SLICE)/eco.log

# Extraction, then the setup trim on the extracted parasitics in a session
# without extraction, which keeps the router's patches
$(SLICE)/final.odb: $(SLICE)/final.sha
	$(SLICE_ENV) $(TIMED) $(OPENROAD) flow/slice/final.tcl 2>&1 | tee $(SLICE)/final.log > /dev/null
	$(SLICE_ENV) $(TIMED) $(OPENROAD) flow/slice/trim.tcl 2>&1 | tee $(SLICE)/trim.log > /dev/null
	@tail -n 1 $(SLICE)/trim.log

$(SLICE)/%.odb: $(SLICE)/%.sha
	$(SLICE_ENV) $(TIMED) $(OPENROAD) flow/slice/$*.tcl 2>&1 | tee $(SLICE)/$*.log > /dev/null
	@tail -n 1 $(SLICE)/$*.log

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The layer technology takes its LEF paths relative to the DEF's folder, so
# it is written beside the DEF. The register file has no layout of its own in
# the kit, so its cell stays empty in the stream.
PYTHON_EXE ?= python3
KLAYOUT    ?= klayout

$(SLICE)/final.gds: $(SLICE)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT)/KLayout/asap7.lyt --output $(SLICE)/layout.lyt \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(KIT)/lef/fakeregfile_64x64.lef \
	  --reference-dir $(SLICE) > $(SLICE)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=wcb_slice \
	  -rd in_def=$(SLICE)/final.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(SLICE)/layout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE)/gds.log 2>&1 || { tail -n 20 $(SLICE)/gds.log; exit 1; }
	mv $(@:.gds=.new.gds) $@
	@ls -l $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
SLICE_CHECK_DB ?= $(SLICE)/gpl.odb

check-floorplan-slice: $(SLICE_CHECK_DB)
	CHECK_DB=$(SLICE_CHECK_DB) CHECK_SETTINGS=flow/slice/settings.tcl CHECK_TARGETS=flow/slice/targets.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/check_floorplan.log

slice-early: $(SLICE)/place.odb
	$(SIGNOFF) run signoff/wcb_slice.toml --early $< --out $(SLICE)/signoff_early -j 4

slice-clean:
	rm -rf $(SLICE)

# =============================================================================
# Top
# =============================================================================
-include flow/top/top.mk

# =============================================================================
# Slice kit-update ECO
# =============================================================================
# The frozen slice is the start and is hashed here, never made: a rebuild of
# the slice is its own target, and its stamps change with NUM_THREADS.
SLICE_ECO       := build/wcb_slice_eco
SLICE_ECO_START ?= $(SLICE)/final.odb
KIT_UPDATE_DIR  ?= build/kit_update
SLICE_ECO_ENV   := BUILD_DIR=$(SLICE_ECO) SDC_FILE=$(SLICE_SDC) ECO_START=$(SLICE_ECO_START) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR)
SLICE_ECO_KIT   := $(KIT_UPDATE_DIR)/banned_cells.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)/setRC.tcl
SLICE_ECO_TCL   := flow/eco/kit.tcl flow/eco/extract.tcl flow/eco/slice_eco.tcl flow/eco/route.tcl \
                   flow/eco/final.tcl flow/eco/trim.tcl \
                   flow/slice/trim.tcl flow/slice/reports.tcl flow/slice/settings.tcl $(COMMON_TCL) $(SLICE_SDC) /opt/signoff/sdc.tcl

.PHONY: slice-kit-eco

slice-kit-eco: $(SLICE_ECO)/final.gds

$(SLICE_ECO)/eco.sha: $(SLICE_ECO_TCL) FORCE
	@for file in $(SLICE_ECO_START) $(SLICE_ECO_KIT); do \
	  test -f $$file || { echo "no $$file: build the slice and the kit update first"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(SLICE_ECO_START) $(SLICE_ECO_KIT) $(wildcard $(KIT_UPDATE_DIR)/lib/NLDM/*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Parasitics of the frozen routes with the updated rules, then the ECO
$(SLICE_ECO)/eco.odb: $(SLICE_ECO)/eco.sha
	$(SLICE_ECO_ENV) ECO_DB=$(SLICE_ECO_START) ECO_SPEF=$(SLICE_ECO)/start.spef \
	  $(TIMED) $(OPENROAD) flow/eco/extract.tcl 2>&1 | tee $(SLICE_ECO)/extract.log > /dev/null
	$(SLICE_ECO_ENV) $(TIMED) $(OPENROAD) flow/eco/slice_eco.tcl 2>&1 | tee $(SLICE_ECO)/eco.log > /dev/null
	@tail -n 1 $(SLICE_ECO)/eco.log

# Repair on the ECO's own extracted routes, then the whole slice routed again.
# Its stamp holds the hash of its script and of the ECO's database.
$(SLICE_ECO)/fix.sha: $(SLICE_ECO)/eco.odb flow/eco/slice_fix.tcl flow/eco/route.tcl flow/eco/extract.tcl FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_ECO)/fix.odb: $(SLICE_ECO)/fix.sha
	$(SLICE_ECO_ENV) ECO_DB=$(SLICE_ECO)/eco.odb ECO_SPEF=$(SLICE_ECO)/eco.spef \
	  $(TIMED) $(OPENROAD) flow/eco/extract.tcl 2>&1 | tee $(SLICE_ECO)/extract_eco.log > /dev/null
	$(SLICE_ECO_ENV) $(TIMED) $(OPENROAD) flow/eco/slice_fix.tcl 2>&1 | tee $(SLICE_ECO)/fix.log > /dev/null
	@tail -n 1 $(SLICE_ECO)/fix.log

# Extraction, then the slice's own setup trim on the extracted parasitics
$(SLICE_ECO)/final.odb: $(SLICE_ECO)/fix.odb
	$(SLICE_ECO_ENV) $(TIMED) $(OPENROAD) flow/eco/final.tcl 2>&1 | tee $(SLICE_ECO)/final.log > /dev/null
	$(SLICE_ECO_ENV) $(TIMED) $(OPENROAD) flow/eco/trim.tcl 2>&1 | tee $(SLICE_ECO)/trim.log > /dev/null
	@tail -n 1 $(SLICE_ECO)/trim.log

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT)/KLayout/asap7.lyt --output $(SLICE_ECO)/layout.lyt \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(KIT)/lef/fakeregfile_64x64.lef \
	  --reference-dir $(SLICE_ECO) > $(SLICE_ECO)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=wcb_slice \
	  -rd in_def=$(SLICE_ECO)/final.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(SLICE_ECO)/layout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE_ECO)/gds.log 2>&1 || { tail -n 20 $(SLICE_ECO)/gds.log; exit 1; }
	mv $(@:.gds=.new.gds) $@
	@ls -l $@
