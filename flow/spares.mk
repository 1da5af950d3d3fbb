# Spare cells of each level against the spare stage's record, with the
# largest distance from a placed cell to a complete cluster
SPARE_REACH_TILE := 30
SPARE_REACH_UNIT := 40

.PHONY: check-spares-tile check-spares-unit check-spares-fault

check-spares-tile: $(TILE)/$(CHECK_STAGE).odb
	scripts/spare_report -def $(TILE)/$(CHECK_STAGE).def -record $(TILE)/spares.tsv -reach $(SPARE_REACH_TILE) \
	  $(addprefix -lef ,$(CELL_LEFS)) -out $(CHECKS)/spares_tile.txt

check-spares-unit: $(UNIT)/$(CHECK_STAGE).odb
	scripts/spare_report -def $(UNIT)/$(CHECK_STAGE).def -record $(UNIT)/spares.tsv -reach $(SPARE_REACH_UNIT) \
	  $(addprefix -lef ,$(CELL_LEFS) $(UNIT_MACRO_LEFS)) -out $(CHECKS)/spares_unit.txt

# The report must fail on a copy of the tile's layout without one cluster.
# The copy drops that cluster's components from the record's instance names
# and lowers the COMPONENTS count to match, and the report must name the
# cluster as incomplete, its spares as missing and the reach as over.
SPARE_FAULT := $(CHECKS)/spares_fault
SPARE_FAULT_CLUSTER := c03

check-spares-fault: $(TILE)/$(CHECK_STAGE).odb
	@mkdir -p $(SPARE_FAULT) && rm -f $(SPARE_FAULT)/report.txt
	awk -v cluster=$(SPARE_FAULT_CLUSTER) ' \
	  FNR == NR { split($$0, field, "\t"); if (field[1] == cluster) { drop[field[4]] = 1; listed++ } next } \
	  /^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 - listed, ";"; next } \
	  $$1 == "-" && ($$2 in drop) { removed++; next } \
	  { print } \
	  END { if (listed != 14 || removed != listed) { print cluster ": " removed+0 " of " listed+0 " components removed" > "/dev/stderr"; exit 1 } }' \
	  $(TILE)/spares.tsv $(TILE)/$(CHECK_STAGE).def > $(SPARE_FAULT)/lra_tile.def
	! scripts/spare_report -def $(SPARE_FAULT)/lra_tile.def -record $(TILE)/spares.tsv -reach $(SPARE_REACH_TILE) \
	  $(addprefix -lef ,$(CELL_LEFS)) -out $(SPARE_FAULT)/report.txt > /dev/null
	@last=$$(tail -1 $(SPARE_FAULT)/report.txt); echo "$$last"; \
	  for reason in 'incomplete cluster $(SPARE_FAULT_CLUSTER)[,)]' '14 spares missing' 'reach [0-9.]* um over'; do \
	    echo "$$last" | grep -Eq "^spare report lra_tile: FAIL \(.*$$reason" || { echo "not found: $$reason"; exit 1; }; \
	  done
	@test $$(grep -c '^  missing spare_$(SPARE_FAULT_CLUSTER)_' $(SPARE_FAULT)/report.txt) -eq 14
	@echo "spare fault: the report fails on the layout without $(SPARE_FAULT_CLUSTER)"

# Reference netlist of the equivalence check: the synthesis netlist with the
# spare stage's cells, which the RTL lacks, connected as the stage left them.
# The spare flops hold in functional mode behind their gate, so without a
# partner of the same name their next state is undecided.
spare_reference = awk -v spares=$(2) ' \
  { line[NR] = $$0 } $$0 == "endmodule" { last = NR } \
  END { if (!last) { print "no endmodule" > "/dev/stderr"; exit 1 } \
    for (i = 1; i < last; i++) print line[i]; \
    print "  // spare cells of the layout, from " spares; \
    while ((getline spare < spares) > 0) { print spare; count++ } \
    if (!count) { print "no spare cells in " spares > "/dev/stderr"; exit 1 } \
    for (i = last; i <= NR; i++) print line[i] }' $(1) > $(3)

$(TILE)/synth_spares.v: $(TILE)/synth.v $(TILE)/place.odb
	$(call spare_reference,$(TILE)/synth.v,$(TILE)/spares.v,$@)

$(UNIT)/synth_spares.v: $(UNIT)/synth.v $(UNIT)/place.odb
	$(call spare_reference,$(UNIT)/synth.v,$(UNIT)/spares.v,$@)

finish-tile: $(TILE)/synth_spares.v
finish-unit: $(UNIT)/synth_spares.v
signoff-tile: $(TILE)/synth_spares.v
signoff-unit: $(UNIT)/synth_spares.v
