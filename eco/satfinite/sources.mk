SATFINITE_SOURCE_DIR := $(BUILD)/satfinite/src
SATFINITE_CASE_DIR := $(BUILD)/satfinite/cases
SATFINITE_PATCHES := eco/satfinite/rtl.patch eco/satfinite/model.patch
SATFINITE_COPIED := $(sort $(wildcard rtl/*.v rtl/macros/*.v model/*.py))
SATFINITE_CASES_READ := $(sort $(wildcard tests/cases/*/*/*.hex))

.PHONY: satfinite-sources satfinite-cases satfinite-bench satfinite-model-check

satfinite-sources: $(SATFINITE_SOURCE_DIR)/patched
satfinite-cases: $(SATFINITE_CASE_DIR)/report.txt

# release 1.3's rtl/ and model/ copied, then patched
$(BUILD)/satfinite/sources.sum: FORCE
	$(call content_sum,$(SATFINITE_COPIED) $(SATFINITE_PATCHES))

# The copy is made beside the old one and then swapped in, so that a run
# that reads the old one meanwhile never finds it half written.
$(SATFINITE_SOURCE_DIR)/patched: $(BUILD)/satfinite/sources.sum
	rm -rf $(SATFINITE_SOURCE_DIR).new
	mkdir -p $(SATFINITE_SOURCE_DIR).new
	cp --parents $(SATFINITE_COPIED) $(SATFINITE_SOURCE_DIR).new/
	for patch in $(SATFINITE_PATCHES); do \
	  patch -d $(SATFINITE_SOURCE_DIR).new -p1 --batch --forward --fuzz=0 --reject-file=- < $$patch || exit 1; \
	done
	touch $(SATFINITE_SOURCE_DIR).new/patched
	rm -rf $(SATFINITE_SOURCE_DIR)
	mv $(SATFINITE_SOURCE_DIR).new $(SATFINITE_SOURCE_DIR)

# every case of both levels from the patched model, with the directed overflow jobs
$(BUILD)/satfinite/cases.sum: FORCE | $(SATFINITE_SOURCE_DIR)/patched
	$(call content_sum,$(addprefix $(SATFINITE_SOURCE_DIR)/model/,lra_model.py gen_cases.py test_model.py) \
	  model/lra_model.py eco/satfinite/gen_cases.py $(SATFINITE_CASES_READ))

$(SATFINITE_CASE_DIR)/report.txt: $(BUILD)/satfinite/cases.sum
	rm -rf $(SATFINITE_CASE_DIR).new
	mkdir -p $(SATFINITE_CASE_DIR).new
	$(PYTHON) eco/satfinite/gen_cases.py --model $(SATFINITE_SOURCE_DIR)/model --out $(SATFINITE_CASE_DIR).new \
	  > $(SATFINITE_CASE_DIR).new/report.txt
	rm -rf $(SATFINITE_CASE_DIR)
	mv $(SATFINITE_CASE_DIR).new $(SATFINITE_CASE_DIR)
	@head -20 $@

satfinite-model-check: satfinite-sources
	$(PYTHON) $(SATFINITE_SOURCE_DIR)/model/test_model.py

# the locked testbenches on the patched RTL with the ECO's cases
satfinite-bench: satfinite-sources satfinite-cases
	@status=0; \
	for level in lra_tile lra_unit; do \
	  signoff run signoff/$${level}_satfinite.toml --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD)/signoff/$${level}_satfinite.bench || status=1; \
	done; \
	exit $$status
