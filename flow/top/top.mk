# =============================================================================
# top.mk
# Flow stages of the top and the slice views it uses
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# The top runs on eight threads, or on fewer where the caller gives one to three.
TOP_NUM_THREADS ?= $(if $(filter 1 2 3,$(NUM_THREADS)),$(NUM_THREADS),8)
TOP_BUILD       ?= build/wcb_top
TOP_CORNER      ?= SS
SLICE_BUILD     ?= build/wcb_slice
SLICE_VIEWS     ?= build/wcb_slice_views
SLICE_LEF       ?= $(SLICE_VIEWS)/wcb_slice.lef
SLICE_ROUTE     = $(SLICE_VIEWS)/wcb_slice_route.lef $(SLICE_VIEWS)/wcb_slice_m5.tcl
SLICE_LIB       ?= $(SLICE_VIEWS)/wcb_slice_$(TOP_CORNER).lib
SLICE_CORNERS   ?= SS TT FF
FLOW_HOME       ?= /opt/orfs/flow
YOSYS           ?= yosys
OPENROAD        ?= openroad -no_init -no_splash -exit

TOP_RTL_FILES := rtl/wcb_pkg.sv $(filter-out rtl/wcb_pkg.sv,$(sort $(wildcard rtl/wcb_*.sv)))

TOP_ENV = TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) NUM_THREADS=$(TOP_NUM_THREADS) \
	TOP_BUILD=$(TOP_BUILD) TOP_CORNER=$(TOP_CORNER) \
	SLICE_BUILD=$(SLICE_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
	RTL_FILES="$(TOP_RTL_FILES)"

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------
TOP_SETUP := flow/common/platform.tcl flow/common/openroad.tcl flow/top/setup.tcl flow/top/settings.tcl
TOP_CHECKS := flow/common/checks.tcl flow/top/checks.tcl
TOP_VIEW_LIBS := $(SLICE_VIEWS)/wcb_slice_SS.lib $(SLICE_VIEWS)/wcb_slice_FF.lib
TOP_VIEWS  := flow/common/platform.tcl flow/common/openroad.tcl flow/top/views.tcl flow/top/settings.tcl \
	$(TOP_VIEW_LIBS)
SLICE_GDS  ?= $(SLICE_BUILD)/final.gds

top_synth_inputs     = flow/top/synth.tcl flow/top/link.tcl flow/common/platform.tcl \
	flow/common/openroad.tcl $(TOP_RTL_FILES) $(SLICE_LEF)
top_floorplan_inputs = flow/top/floorplan.tcl flow/top/outline.tcl flow/top/route_view.tcl $(TOP_SETUP) flow/sdc/wcb_top.func.sdc \
	$(TOP_BUILD)/synth.odb $(SLICE_LIB) $(SLICE_ROUTE)
top_pdn_inputs       = flow/top/pdn.tcl $(TOP_SETUP) $(TOP_CHECKS) $(TOP_BUILD)/floorplan.odb
top_place_inputs     = flow/top/place.tcl $(TOP_SETUP) $(TOP_CHECKS) flow/sdc/wcb_top.func.sdc \
	$(TOP_BUILD)/pdn.odb $(SLICE_LIB) flow/top/route_view.tcl $(SLICE_ROUTE)
top_ir_inputs        = flow/top/ir.tcl scripts/ir_sources.tcl $(TOP_SETUP) flow/sdc/wcb_top.func.sdc $(TOP_BUILD)/place.odb \
	$(SLICE_VIEWS)/wcb_slice_TT.lib
top_scan_inputs      = flow/top/scan.tcl $(TOP_VIEWS) flow/sdc/wcb_top.func.sdc $(TOP_BUILD)/place.odb
top_cts_inputs       = flow/top/cts.tcl flow/top/reports.tcl flow/top/balance.tcl flow/slice/clock_gates.tcl $(TOP_VIEWS) $(TOP_CHECKS) \
	flow/sdc/wcb_top.func.sdc $(TOP_BUILD)/scan.odb flow/top/route_view.tcl $(SLICE_ROUTE)
top_grt_inputs       = flow/top/grt.tcl flow/top/reports.tcl flow/top/balance.tcl $(TOP_VIEWS) flow/sdc/wcb_top.func.sdc $(TOP_BUILD)/cts.odb \
	flow/top/route_view.tcl $(SLICE_ROUTE)
top_repair_inputs    = flow/top/repair.tcl flow/top/reports.tcl $(TOP_VIEWS) flow/sdc/wcb_top.func.sdc $(TOP_BUILD)/grt.odb \
	flow/top/route_view.tcl $(SLICE_ROUTE)
top_route_inputs     = flow/top/route.tcl $(TOP_VIEWS) $(TOP_BUILD)/repair.odb
top_fix_inputs       = flow/top/extract.tcl flow/top/fix.tcl flow/top/fill.tcl flow/top/reports.tcl flow/eco/route.tcl $(TOP_VIEWS) \
	flow/sdc/wcb_top.func.sdc $(TOP_BUILD)/route.odb flow/top/route_view.tcl $(SLICE_ROUTE)
top_final_inputs     = flow/top/final.tcl flow/top/trim.tcl flow/top/reports.tcl $(TOP_VIEWS) $(TOP_CHECKS) \
	flow/sdc/wcb_top.func.sdc $(TOP_BUILD)/fix.odb
top_gds_inputs       = $(TOP_BUILD)/final.def $(SLICE_GDS)
top_lef_inputs       = flow/top/slice_views.tcl flow/top/route_view.tcl flow/common/platform.tcl flow/common/openroad.tcl \
	$(or $(wildcard $(SLICE_BUILD)/final.odb),$(wildcard $(SLICE_BUILD)/pdn.odb),$(SLICE_BUILD)/floorplan.odb)
top_lib_inputs       = flow/top/slice_views.tcl flow/common/platform.tcl flow/common/openroad.tcl \
	flow/sdc/wcb_slice.func.sdc \
	$(or $(wildcard $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final_*.spef),$(SLICE_BUILD)/place.odb)

# What each stage needs built first. The slice's databases are hashed but
# never made from here: they belong to the slice flow. The slice's timing
# models are made from here, from the placed slice (the routed one once it
# exists), and every stage from the floorplan on needs them: without them
# the paths into and out of the slices have no arcs, and the placement's
# constraint check stops on the endpoints that this leaves unconstrained.
top_synth_needs     = $(SLICE_LEF)
top_floorplan_needs = $(TOP_BUILD)/synth.odb $(SLICE_ROUTE) $(SLICE_LIB)
top_pdn_needs       = $(TOP_BUILD)/floorplan.odb
top_place_needs     = $(TOP_BUILD)/pdn.odb $(SLICE_ROUTE) $(SLICE_LIB)
top_ir_needs        = $(TOP_BUILD)/place.odb $(SLICE_VIEWS)/wcb_slice_TT.lib
top_scan_needs      = $(TOP_BUILD)/place.odb $(TOP_VIEW_LIBS)
top_cts_needs       = $(TOP_BUILD)/scan.odb $(SLICE_ROUTE) $(TOP_VIEW_LIBS)
top_grt_needs       = $(TOP_BUILD)/cts.odb $(SLICE_ROUTE) $(TOP_VIEW_LIBS)
top_repair_needs    = $(TOP_BUILD)/grt.odb $(SLICE_ROUTE) $(TOP_VIEW_LIBS)
top_route_needs     = $(TOP_BUILD)/repair.odb $(TOP_VIEW_LIBS)
top_fix_needs       = $(TOP_BUILD)/route.odb $(SLICE_ROUTE) $(TOP_VIEW_LIBS)
top_final_needs     = $(TOP_BUILD)/fix.odb $(TOP_VIEW_LIBS)
top_gds_needs       = $(TOP_BUILD)/final.odb

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the hash of its inputs, and the
# stamp is rewritten only when that hash differs. A missing input stops it.
define top_hash
	@mkdir -p $(@D)
	@sha256sum $(top_$*_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.SECONDEXPANSION:
$(TOP_BUILD)/%.inputs: $$(top_$$*_needs) top-force
	$(top_hash)

$(SLICE_VIEWS)/%.inputs: top-force
	$(top_hash)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-pdn top-place top-ir check-floorplan-top slice-views top-force
.PHONY: top-scan top-cts top-grt top-repair top-route top-fix top-final top-gds

top-synth:     $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-place:     $(TOP_BUILD)/place.odb
top-scan:      $(TOP_BUILD)/scan.odb
top-cts:       $(TOP_BUILD)/cts.odb
top-grt:       $(TOP_BUILD)/grt.odb
top-repair:    $(TOP_BUILD)/repair.odb
top-route:     $(TOP_BUILD)/route.odb
top-fix:       $(TOP_BUILD)/fix.odb
top-final:     $(TOP_BUILD)/final.odb
top-gds:       $(TOP_BUILD)/final.gds

# A failed stage prints the end of its log and leaves no database behind
define top_run
	@echo "top: $(2)"
	@$(TOP_ENV) $(1) > $(2) 2>&1 || { tail -n 40 $(2); rm -f $@; exit 1; }
endef

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/synth.inputs
	$(call top_run,$(YOSYS) -c flow/top/synth.tcl,$(TOP_BUILD)/synth.log)
	$(call top_run,$(OPENROAD) flow/top/link.tcl,$(TOP_BUILD)/link.log)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top_run,$(OPENROAD) flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call top_run,$(OPENROAD) flow/top/pdn.tcl,$(TOP_BUILD)/pdn.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(call top_run,$(OPENROAD) flow/top/place.tcl,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs
	$(call top_run,$(OPENROAD) flow/top/scan.tcl,$(TOP_BUILD)/scan.log)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call top_run,$(OPENROAD) flow/top/cts.tcl,$(TOP_BUILD)/cts.log)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.inputs
	$(call top_run,$(OPENROAD) flow/top/grt.tcl,$(TOP_BUILD)/grt.log)

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/repair.inputs
	$(call top_run,$(OPENROAD) flow/top/repair.tcl,$(TOP_BUILD)/repair.log)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(call top_run,$(OPENROAD) flow/top/route.tcl,$(TOP_BUILD)/route.log)

# Extraction in a session of its own, then repair and reroute on it, then
# fillers
$(TOP_BUILD)/fix.odb: $(TOP_BUILD)/fix.inputs
	$(call top_run,$(OPENROAD) flow/top/extract.tcl,$(TOP_BUILD)/extract.log)
	$(call top_run,$(OPENROAD) flow/top/fix.tcl,$(TOP_BUILD)/fix.log)
	$(call top_run,$(OPENROAD) flow/top/fill.tcl,$(TOP_BUILD)/fill.log)

# The final stage writes the netlist, DEF, constraints and SPEF of each
# corner, and the trim swaps flavors on the extraction in a session of its own
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.inputs
	$(call top_run,$(OPENROAD) flow/top/final.tcl,$(TOP_BUILD)/final.log)
	$(call top_run,$(OPENROAD) flow/top/trim.tcl,$(TOP_BUILD)/trim.log)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The slice's layout is merged into the top, so its GDS must exist: the
# stamp cannot hash a missing file, and the stream fails on any cell left
# empty other than the register file, which has no layout in the kit. The
# layer technology is written beside the DEF, which its LEF paths count from.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	@test -f $(SLICE_GDS) || { echo "top: no slice GDS $(SLICE_GDS)"; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT)/KLayout/asap7.lyt --output $(TOP_BUILD)/layout.lyt \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(KIT)/lef/fakeregfile_64x64.lef $(abspath $(SLICE_LEF)) \
	  --reference-dir $(TOP_BUILD) > $(TOP_BUILD)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=wcb_top \
	  -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(SLICE_GDS)" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(TOP_BUILD)/layout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; rm -f $(@:.gds=.new.gds); exit 1; }
	mv $(@:.gds=.new.gds) $@
	@ls -l $@

# Static IR drop at the typical corner, where sign-off judges it
top-ir: $(TOP_BUILD)/ir_VSS.csv

# The sources that sign-off uses must be those of the placed grid
$(TOP_BUILD)/ir_VSS.csv: $(TOP_BUILD)/ir.inputs
	$(call top_run,TOP_CORNER=TT SLICE_LIB=$(SLICE_VIEWS)/wcb_slice_TT.lib $(OPENROAD) flow/top/ir.tcl,$(TOP_BUILD)/ir.log)
	sed -n '/^# Begin bump sources/,/^# End bump sources/p' signoff/wcb_top.toml | sed '1d;$$d' > $(TOP_BUILD)/committed_sources.toml
	grep '^sources\.\|^    \[\|^\]' $(TOP_BUILD)/power_sources.toml | diff -q - $(TOP_BUILD)/committed_sources.toml \
	  || { echo "top: the committed bump sources differ from $(TOP_BUILD)/power_sources.toml"; rm -f $@; exit 1; }

# Placed and stitched top and settings against the floorplan targets
check-floorplan-top: $(TOP_BUILD)/scan.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/top/settings.tcl CHECK_TARGETS=flow/top/targets.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/check_floorplan.log

# -----------------------------------------------------------------------------
# Slice views
# -----------------------------------------------------------------------------
# The abstract comes from the slice's grid database (its floorplan before
# that), the timing models from the routed slice and its extraction (the
# placed slice before that), one corner a session. The session that writes
# the abstract also writes the route view. The timing models are always
# among the views: their stamp stops on a slice that is not yet placed.
SLICE_VIEW_FILES := $(SLICE_LEF) $(SLICE_ROUTE) \
	$(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/wcb_slice_$(corner).lib)

slice-views: $(SLICE_VIEW_FILES)

$(SLICE_VIEWS)/wcb_slice.lef $(SLICE_ROUTE) &: $(SLICE_VIEWS)/lef.inputs
	$(call top_run,VIEW=lef $(OPENROAD) flow/top/slice_views.tcl,$(SLICE_VIEWS)/lef.log)

$(SLICE_VIEWS)/wcb_slice_%.lib: $(SLICE_VIEWS)/lib.inputs
	$(call top_run,VIEW=lib VIEW_CORNER=$* $(OPENROAD) flow/top/slice_views.tcl,$(SLICE_VIEWS)/lib_$*.log)
