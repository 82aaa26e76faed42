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

COMMON_FLOW := flow/common.cfg.tcl flow/setup.tcl

# stage name, level, key
stamp = $(FLOW_BUILD)/$(2)/$(1).$(3).done

define level_keys
$(1)_SYNTH_KEY     := $$(call chain_key,$(2),$$($(1)_RTL) $$(wildcard constraints/$(1)*.sdc) \
                        tools/synth.tcl flow/common.cfg.tcl flow/$(1).cfg.tcl)
$(1)_FLOORPLAN_KEY := $$(call chain_key,$$($(1)_SYNTH_KEY),$(COMMON_FLOW) flow/floorplan.tcl \
                        flow/$(1).floorplan.tcl flow/$(1).cfg.tcl)
$(1)_SCAN_KEY      := $$(call chain_key,$$($(1)_FLOORPLAN_KEY),$(COMMON_FLOW) flow/scan_replace.tcl)
$(1)_PDN_KEY       := $$(call chain_key,$$($(1)_SCAN_KEY),$(COMMON_FLOW) flow/pdn.tcl flow/$(1).pdn.tcl)
$(1)_PLACE_KEY     := $$(call chain_key,$$($(1)_PDN_KEY),$(COMMON_FLOW) flow/place.tcl flow/scan_stitch.tcl)
$(1)_ABSTRACT_KEY  := $$(call chain_key,$$($(1)_PLACE_KEY),$(COMMON_FLOW) flow/abstract.tcl)
endef

$(eval $(call level_keys,mkc_slice,slice))
$(eval $(call level_keys,mkc_top,$(mkc_slice_ABSTRACT_KEY)))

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

layout_step = FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) $(PNR_RUN) flow/$(2).tcl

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
$(eval $(call level_rules,mkc_top,$(call stamp,abstract,mkc_slice,$(mkc_slice_ABSTRACT_KEY))))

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

flow-keys:
	@$(foreach level,mkc_slice mkc_top,$(foreach stage,SYNTH FLOORPLAN SCAN PDN PLACE ABSTRACT,\
	  echo "$(level) $(stage) $($(level)_$(stage)_KEY)";))
.PHONY: flow-keys
