# ----------------------------------------------------------------------------
# flow.mk
# Synthesis and layout stages of both levels
# ----------------------------------------------------------------------------

FLOW_BUILD   := build/flow
FLOW_THREADS := 4
RTL_SOURCES  := $(sort $(shell find rtl -name '*.sv' -o -name '*.v'))

# The slice is keyed on its own sources only, so a change at the top does
# not rebuild the hardened slice.
mkc_slice_RTL := $(sort rtl/mkc_pkg.sv $(shell find rtl/common rtl/slice rtl/models -name '*.sv' -o -name '*.v'))
mkc_top_RTL   := $(RTL_SOURCES)

# ============================================================================
# Content keys
# ============================================================================

# A stage is keyed on the content of its inputs and on the key of the stage
# before it, never on file dates, so a fresh checkout redoes nothing that a
# cached build already holds.
content_key = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
chain_key   = $(shell printf '%s %s' '$(1)' '$(call content_key,$(2))' | sha256sum | cut -c1-16)

COMMON_FLOW := flow/common.cfg.tcl flow/setup.tcl flow/hooks.tcl $(PNR_HOOKS)

# stage name, level, key
stamp = $(FLOW_BUILD)/$(2)/$(1).$(3).done

define level_keys
$(1)_SYNTH_KEY     := $$(call chain_key,$(2),$$($(1)_RTL) $$(wildcard constraints/$(1)*.sdc) \
                        tools/synth.tcl flow/common.cfg.tcl flow/$(1).cfg.tcl)
$(1)_FLOORPLAN_KEY := $$(call chain_key,$$($(1)_SYNTH_KEY),$(COMMON_FLOW) flow/floorplan.tcl \
                        flow/$(1).floorplan.tcl flow/$(1).cfg.tcl)
$(1)_SCAN_KEY      := $$(call chain_key,$$($(1)_FLOORPLAN_KEY),$(COMMON_FLOW) flow/scan_replace.tcl)
$(1)_PDN_KEY       := $$(call chain_key,$$($(1)_SCAN_KEY),$(COMMON_FLOW) flow/pdn.tcl flow/$(1).pdn.tcl)
$(1)_PLACE_KEY     := $$(call chain_key,$$($(1)_PDN_KEY),$(COMMON_FLOW) flow/place.tcl flow/scan_stitch.tcl $$(wildcard flow/$(1).place.tcl))
$(1)_ABSTRACT_KEY  := $$(call chain_key,$$($(1)_PLACE_KEY),$(COMMON_FLOW) flow/abstract.tcl)
endef

$(eval $(call level_keys,mkc_slice,slice))

# The slice goes on from its placement to routing, fill, views and GDS. The
# top keeps reading the placed abstract, so these stages never key it.
define route_keys
$(1)_ROUTE_FLOW := $(COMMON_FLOW) flow/corners.tcl flow/$(1).layout.cfg.tcl $(PNR_HOOKS)
$(1)_CTS_KEY    := $$(call chain_key,$$($(1)_PLACE_KEY),$$($(1)_ROUTE_FLOW) flow/cts.tcl)
$(1)_GRT_KEY    := $$(call chain_key,$$($(1)_CTS_KEY),$$($(1)_ROUTE_FLOW) flow/grt.tcl)
$(1)_ROUTE_KEY  := $$(call chain_key,$$($(1)_GRT_KEY),$$($(1)_ROUTE_FLOW) flow/route.tcl)
$(1)_FINAL_KEY  := $$(call chain_key,$$($(1)_ROUTE_KEY),$$($(1)_ROUTE_FLOW) flow/final.tcl)
$(1)_VIEWS_KEY  := $$(call chain_key,$$($(1)_FINAL_KEY),$$($(1)_ROUTE_FLOW) flow/views.tcl)
$(1)_GDS_KEY    := $$(call chain_key,$$($(1)_FINAL_KEY),flow/gds.py)
endef

$(eval $(call route_keys,mkc_slice))

# Both levels repair timing and limits on their routed layout (eco) before fill.
mkc_slice_ECO_KEY   := $(call chain_key,$(mkc_slice_ROUTE_KEY),$(mkc_slice_ROUTE_FLOW) flow/eco.tcl)
mkc_slice_FINAL_KEY := $(call chain_key,$(mkc_slice_ECO_KEY),$(mkc_slice_ROUTE_FLOW) flow/final.tcl)
mkc_slice_VIEWS_KEY := $(call chain_key,$(mkc_slice_FINAL_KEY),$(mkc_slice_ROUTE_FLOW) flow/views.tcl)
mkc_slice_GDS_KEY   := $(call chain_key,$(mkc_slice_FINAL_KEY),flow/gds.py)

mkc_top_GDS_DEPS := $(call stamp,gds,mkc_slice,$(mkc_slice_GDS_KEY))

# The top reads the routed slice's abstract and timing views.
$(eval $(call level_keys,mkc_top,$(mkc_slice_VIEWS_KEY)))
$(eval $(call route_keys,mkc_top))

mkc_top_ECO_KEY   := $(call chain_key,$(mkc_top_ROUTE_KEY),$(mkc_top_ROUTE_FLOW) flow/eco.tcl)
mkc_top_FINAL_KEY := $(call chain_key,$(mkc_top_ECO_KEY),$(mkc_top_ROUTE_FLOW) flow/final.tcl)
mkc_top_VIEWS_KEY := $(call chain_key,$(mkc_top_FINAL_KEY),$(mkc_top_ROUTE_FLOW) flow/views.tcl)
mkc_top_GDS_KEY   := $(call chain_key,$(mkc_top_FINAL_KEY),flow/gds.py)

# ============================================================================
# Stage rules
# ============================================================================

# level, stage, key, stage before, command
define stage_rule
$(call stamp,$(2),$(1),$(3)): $(4)
	@mkdir -p $(FLOW_BUILD)/$(1)
	rm -f $(FLOW_BUILD)/$(1)/$(2).*.done
	$(5) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1)
	touch $$@
endef

layout_step = FLOW_HOOKS=$(PNR_HOOKS) FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) $(PNR_RUN) flow/$(2).tcl

define level_rules
$(call stage_rule,$(1),synth,$($(1)_SYNTH_KEY),$(2),\
  $(SYNTH_RUN) tools/synth.tcl flow/$(1).cfg.tcl $(FLOW_BUILD)/$(1))
$(call stage_rule,$(1),floorplan,$($(1)_FLOORPLAN_KEY),$(call stamp,synth,$(1),$($(1)_SYNTH_KEY)),\
  $(call layout_step,$(1),floorplan))
$(call stage_rule,$(1),scan,$($(1)_SCAN_KEY),$(call stamp,floorplan,$(1),$($(1)_FLOORPLAN_KEY)),\
  $(call layout_step,$(1),scan_replace))
$(call stage_rule,$(1),pdn,$($(1)_PDN_KEY),$(call stamp,scan,$(1),$($(1)_SCAN_KEY)),\
  $(call layout_step,$(1),pdn))
$(call stage_rule,$(1),place,$($(1)_PLACE_KEY),$(call stamp,pdn,$(1),$($(1)_PDN_KEY)),\
  $(call layout_step,$(1),place))
$(call stage_rule,$(1),abstract,$($(1)_ABSTRACT_KEY),$(call stamp,place,$(1),$($(1)_PLACE_KEY)),\
  $(call layout_step,$(1),abstract))
endef

$(eval $(call level_rules,mkc_slice,))
$(eval $(call level_rules,mkc_top,$(call stamp,views,mkc_slice,$(mkc_slice_VIEWS_KEY))))

route_step  = $(call layout_step,$(1),$(2))
corner_step = FLOW_CORNER=$(3) $(call route_step,$(1),$(2))

# The cell layouts and the lists that the GDS merge reads
KIT_DIR       := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LYT       := $(KIT_DIR)/KLayout/asap7.lyt
KIT_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS       := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
mkc_slice_MACRO_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
mkc_top_MACRO_LEFS   := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x256.lef \
                        $(FLOW_BUILD)/mkc_slice/views/mkc_slice.lef
mkc_top_BLOCK_GDS    := $(FLOW_BUILD)/mkc_slice/final.gds

# Final reads the repaired layout where a level has an eco stage.
final_input = $(if $($(1)_ECO_KEY),$(call stamp,eco,$(1),$($(1)_ECO_KEY)),$(call stamp,route,$(1),$($(1)_ROUTE_KEY)))

define route_rules
$(call stage_rule,$(1),cts,$($(1)_CTS_KEY),$(call stamp,place,$(1),$($(1)_PLACE_KEY)),\
  $(call route_step,$(1),cts))
$(call stage_rule,$(1),grt,$($(1)_GRT_KEY),$(call stamp,cts,$(1),$($(1)_CTS_KEY)),\
  $(call route_step,$(1),grt))
$(call stage_rule,$(1),route,$($(1)_ROUTE_KEY),$(call stamp,grt,$(1),$($(1)_GRT_KEY)),\
  $(call route_step,$(1),route))
$(call stage_rule,$(1),final,$($(1)_FINAL_KEY),$(call final_input,$(1)),\
  $(call route_step,$(1),final))
$(call stage_rule,$(1),views,$($(1)_VIEWS_KEY),$(call stamp,final,$(1),$($(1)_FINAL_KEY)),\
  ($(call corner_step,$(1),views,slow) && $(call corner_step,$(1),views,typical) && \
  $(call corner_step,$(1),views,fast)))
$(call stage_rule,$(1),gds,$($(1)_GDS_KEY),$(call stamp,final,$(1),$($(1)_FINAL_KEY)) $($(1)_GDS_DEPS),\
  klayout -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(FLOW_BUILD)/$(1)/final.def \
    -rd gds_file=$(FLOW_BUILD)/$(1)/final.gds -rd tech_file=$(KIT_LYT) \
    -rd lef_files="$(KIT_LEFS) $($(1)_MACRO_LEFS)" -rd cell_gds="$(KIT_GDS)" \
    -rd block_gds="$($(1)_BLOCK_GDS)" -rd allow_empty="fake.*")
endef

$(eval $(call route_rules,mkc_slice))
$(eval $(call route_rules,mkc_top))
$(foreach level,mkc_slice mkc_top,$(eval $(call stage_rule,$(level),eco,$($(level)_ECO_KEY),\
  $(call stamp,route,$(level),$($(level)_ROUTE_KEY)),$(call route_step,$(level),eco))))

# ============================================================================
# Targets
# ============================================================================

define level_targets
synth-$(2):     $(call stamp,synth,$(1),$($(1)_SYNTH_KEY))
floorplan-$(2): $(call stamp,floorplan,$(1),$($(1)_FLOORPLAN_KEY))
scan-$(2):      $(call stamp,scan,$(1),$($(1)_SCAN_KEY))
pdn-$(2):       $(call stamp,pdn,$(1),$($(1)_PDN_KEY))
place-$(2):     $(call stamp,place,$(1),$($(1)_PLACE_KEY))
abstract-$(2):  $(call stamp,abstract,$(1),$($(1)_ABSTRACT_KEY))
timing-$(2):    place-$(2)
	$(call layout_step,$(1),timing_report) > $(FLOW_BUILD)/$(1)/timing.log 2>&1
units-$(2):
	$(SYNTH_RUN) tools/synth.tcl flow/$(1).cfg.tcl $(FLOW_BUILD)/$(1) units > $(FLOW_BUILD)/$(1)/units.log 2>&1
	python3 tools/unit_counts.py $(FLOW_BUILD)/$(1)/units/synth_units.rpt $(1)
picture-$(2):   place-$(2)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1
.PHONY: synth-$(2) floorplan-$(2) scan-$(2) pdn-$(2) place-$(2) abstract-$(2) timing-$(2) units-$(2) picture-$(2)
endef

$(eval $(call level_targets,mkc_slice,slice))
$(eval $(call level_targets,mkc_top,top))

define route_targets
cts-$(2):   $(call stamp,cts,$(1),$($(1)_CTS_KEY))
grt-$(2):   $(call stamp,grt,$(1),$($(1)_GRT_KEY))
route-$(2): $(call stamp,route,$(1),$($(1)_ROUTE_KEY))
eco-$(2):   $(if $($(1)_ECO_KEY),$(call stamp,eco,$(1),$($(1)_ECO_KEY)),route-$(2))
final-$(2): $(call stamp,final,$(1),$($(1)_FINAL_KEY))
views-$(2): $(call stamp,views,$(1),$($(1)_VIEWS_KEY))
gds-$(2):   $(call stamp,gds,$(1),$($(1)_GDS_KEY))
routed-picture-$(2): final-$(2)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) \
	  openroad -no_splash -exit flow/routed_picture.tcl > $(FLOW_BUILD)/$(1)/routed_picture.log 2>&1
.PHONY: cts-$(2) grt-$(2) route-$(2) eco-$(2) final-$(2) views-$(2) gds-$(2) routed-picture-$(2)
endef

$(eval $(call route_targets,mkc_slice,slice))
$(eval $(call route_targets,mkc_top,top))

flow-keys:
	@$(foreach level,mkc_slice mkc_top,$(foreach stage,SYNTH FLOORPLAN SCAN PDN PLACE ABSTRACT,\
	  echo "$(level) $(stage) $($(level)_$(stage)_KEY)";))
	@$(foreach level,mkc_slice mkc_top,$(foreach stage,CTS GRT ROUTE ECO FINAL VIEWS GDS,\
	  $(if $($(level)_$(stage)_KEY),echo "$(level) $(stage) $($(level)_$(stage)_KEY)";)))
.PHONY: flow-keys
