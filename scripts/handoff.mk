# =============================================================================
# handoff.mk
# Hand-off views of each signed-off state, gathered into build/handoff
# =============================================================================
# Each state gets GDS, netlist, SPEF for each corner, the slice's LEF
# abstract and Liberty timing model for each corner, and the SDC of each
# mode. A missing view stops the target: nothing is skipped.

HANDOFF         ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_KIT     ?= build/kit_update
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -exit
HANDOFF_THREADS ?= 4

.PHONY: handoff handoff-slice handoff-slice-eco handoff-top

handoff: handoff-slice handoff-slice-eco handoff-top

# copy_views: state folder, database folder, views folder, level
define copy_views
	@mkdir -p $(HANDOFF)/$(1)
	@for file in $(2)/final.gds $(2)/final.v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(2)/final_$(corner).spef) \
	    $(if $(3),$(3)/$(4).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(4)_$(corner).lib)) \
	    $(foreach mode,$(HANDOFF_MODES),flow/sdc/$(4).$(mode).sdc); do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(4).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(4).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/final_$(corner).spef $(HANDOFF)/$(1)/$(4)_$(corner).spef;)
	$(if $(3),cp $(3)/$(4).lef $(HANDOFF)/$(1)/$(4).lef)
	$(if $(3),$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/$(4)_$(corner).lib $(HANDOFF)/$(1)/$(4)_$(corner).lib;))
	$(foreach mode,$(HANDOFF_MODES),cp flow/sdc/$(4).$(mode).sdc $(HANDOFF)/$(1)/$(4).$(mode).sdc;)
	@ls $(HANDOFF)/$(1)
endef

# The signed-off slice, with the views that the top is built on
handoff-slice:
	$(MAKE) -f flow/Makefile slice-views
	$(call copy_views,wcb_slice,build/wcb_slice,build/wcb_slice_views,wcb_slice)

# The slice after the kit-update ECO, with views written from its database
# on the updated kit, one corner a session
SLICE_ECO_VIEWS ?= build/wcb_slice_eco_views
HANDOFF_ECO_ENV = NUM_THREADS=$(HANDOFF_THREADS) SLICE_BUILD=build/wcb_slice_eco SLICE_VIEWS=$(SLICE_ECO_VIEWS) KIT_UPDATE_DIR=$(HANDOFF_KIT)

handoff-slice-eco:
	@test -f build/wcb_slice_eco/final.odb || { echo "handoff: no build/wcb_slice_eco/final.odb: make slice-kit-eco first"; exit 1; }
	@mkdir -p $(SLICE_ECO_VIEWS)
	set -o pipefail; $(HANDOFF_ECO_ENV) VIEW=lef $(HANDOFF_OPENROAD) flow/eco/slice_views.tcl 2>&1 | tee $(SLICE_ECO_VIEWS)/lef.log > /dev/null
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ECO_ENV) VIEW=lib VIEW_CORNER=$$corner $(HANDOFF_OPENROAD) flow/eco/slice_views.tcl 2>&1 \
	    | tee $(SLICE_ECO_VIEWS)/lib_$$corner.log > /dev/null || exit 1; \
	done
	$(call copy_views,wcb_slice_eco,build/wcb_slice_eco,$(SLICE_ECO_VIEWS),wcb_slice)

# The top's views need its final database, which only a routed top has
handoff-top:
	$(call copy_views,wcb_top,build/wcb_top,,wcb_top)
