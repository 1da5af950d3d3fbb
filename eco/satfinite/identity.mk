SATFINITE_BUILD := $(BUILD)/satfinite
SATFINITE_BASE_REFERENCE := eco/satfinite/base_reference.txt
IDENTITY_CHECK := $(PYTHON) eco/satfinite/base_identity --reference $(SATFINITE_BASE_REFERENCE) --threads $(THREADS)

# IDENTITY_XOR_BUILD names a build folder of release 1.3 whose GDS files are
# at hand, and adds a layout XOR of each level against them.
IDENTITY_XOR_BUILD ?=
IDENTITY_XOR := $(if $(IDENTITY_XOR_BUILD),$(foreach level,lra_tile lra_unit,--xor $(level)=$(IDENTITY_XOR_BUILD)/$(level)/final.gds))

.PHONY: check-base-identity check-base-identity-fault

# base of the ECO against release 1.3
check-base-identity: $(TILE)/final.gds $(UNIT)/final.gds
	$(IDENTITY_CHECK) --report $(SATFINITE_BUILD)/base_identity.txt $(IDENTITY_XOR) $(BUILD)

# The copy holds the tile's DEF with its first logic cell one site to the
# right, and links to the other files. The check must find that difference
# (exit 1), not merely fail to run (exit 2).
IDENTITY_FAULT := $(SATFINITE_BUILD)/identity_fault

check-base-identity-fault: $(TILE)/final.gds $(UNIT)/final.gds
	rm -rf $(IDENTITY_FAULT)
	mkdir -p $(IDENTITY_FAULT)/lra_tile $(IDENTITY_FAULT)/lra_unit
	ln -s $(abspath $(TILE))/final.v $(abspath $(TILE))/final.gds $(IDENTITY_FAULT)/lra_tile/
	ln -s $(abspath $(UNIT))/final.v $(abspath $(UNIT))/final.def $(abspath $(UNIT))/final.gds $(IDENTITY_FAULT)/lra_unit/
	awk '/^ROW / && !step { step = $$12 } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ { \
	    for (i = 4; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += step; moved = $$2; break } } \
	  { print } \
	  END { if (!moved) exit 1; print "moved " moved " by " step > "/dev/stderr" }' \
	  $(TILE)/final.def > $(IDENTITY_FAULT)/lra_tile/final.def
	status=0; $(IDENTITY_CHECK) --report $(IDENTITY_FAULT)/base_identity.txt $(IDENTITY_FAULT) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "identity fault: check exited $$status, not 1"; exit 1; fi
	grep -q '^lra_tile/final.def sha256 DIFFERENT ' $(IDENTITY_FAULT)/base_identity.txt
	@echo "identity fault: PASS, the moved cell was found in lra_tile/final.def"
