GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

# synthesis of one level into folder $(1), settings from the environment
synthesize = $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1

# One layout session: $(call layout,SCRIPT,LOG). A constraint that names an
# object the design lacks is only a warning there, so the log is searched.
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 && \
  ! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(2)

# tool settings at the stage scripts' hook points
export HOOK_before_repair := tools/hooks/before_repair.tcl
export HOOK_hold_repair := tools/hooks/hold_repair.tcl
LAYOUT_HOOKS := $(HOOK_before_repair) $(HOOK_hold_repair)

EQUIVALENCE_JOB := tools/eqcheck.yml

comma := ,
space := $(subst x, ,x)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# Equivalence of a layout netlist with the RTL, in folder $(1), which must be
# a real path: the checker refuses links. $(2) top, $(3) netlist, $(4) the
# synthesis stages that guide it, $(5) clocks, $(6) Liberty, $(7) the top's
# source and $(8) the folder of the other modules.
# The scan outputs leave both sides, since the RTL ties them low.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(6)) -y $(8) -o $(1)/in/ref.v \
	  --remove-port scan_out --findings $(1)/in/findings.txt $(7) > $(1)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/output\s+(\[[^]]*\])\s*scan_out;/wire $$1 scan_out;/' \
	  $(3) > $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(call yaml_list,$(5))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(call yaml_list,$(foreach lib,$(6),'$(lib)'))|" \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|' $(EQUIVALENCE_JOB) > $(1)/job.yml
	cd $(1) && $(EQCHECK) --config job.yml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	tail -1 $(1)/eqcheck.log
endef
# Register-by-register equivalence of a top with an earlier release, in folder
# $(1), which must be a real path. $(2) top, $(3) the release's commit, $(4)
# the new RTL folder, $(5) black boxes, $(6) clocks, $(7) Liberty and $(8) the
# registers whose next state changed by design. Each side's gate form is first
# proved against its RTL. The registers of $(8) are cut into inputs for the
# proof, and a second run without the cuts must find exactly them different.
define equivalence_release
	rm -rf $(1) && mkdir -p $(1)/in/release $(1)/in/current
	git archive $(3) rtl | tar -x -C $(1)/in/release
	cp -r $(4) $(1)/in/current/rtl
	set -e; for side in release current; do \
	  $(GATESYN) ref --top $(2) $(addprefix --lib ,$(7)) $(addprefix --blackbox ,$(5)) -y $(1)/in/$$side/rtl \
	    -o $(1)/in/$$side.v --findings $(1)/in/$$side.findings.txt $(1)/in/$$side/rtl/$(2).v > $(1)/$$side.ref.log 2>&1; \
	  GATES_TOP=$(2) GATES_RTL=$(1)/in/$$side/rtl GATES_BLACKBOXES="$(5)" GATES_LIBS="$(7)" \
	    GATES_OUT=$(1)/in/$$side.gates.v $(GATESYN) tools/release_gates.tcl > $(1)/$$side.dump.log 2>&1; \
	  sed -e 's|@SIDE@|'$$side'|g' -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(call yaml_list,$(6))|' \
	    -e "s|@LIBS@|$(call yaml_list,$(foreach lib,$(7),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck_gates.yml > $(1)/$$side.gates.yml; \
	  (cd $(1) && $(EQCHECK) --config $$side.gates.yml > $$side.gates.log 2>&1) || { tail -5 $(1)/$$side.gates.log; exit 1; }; \
	done
	perl tools/release_netlist.pl --release-names $(1)/in/release.gates.v $(1)/in/release_named.gates.v
	perl tools/release_netlist.pl $(foreach register,$(8),--cut $(register)) --list $(1)/release.cut.txt \
	  $(1)/in/release_named.gates.v $(1)/in/release_cut.gates.v
	perl tools/release_netlist.pl $(foreach register,$(8),--cut $(register)) --list $(1)/current.cut.txt \
	  $(1)/in/current.gates.v $(1)/in/current_cut.gates.v
	cmp $(1)/release.cut.txt $(1)/current.cut.txt
	set -e; for job in registers:release_cut:current_cut differences:release_named:current; do \
	  set -- $$(echo $$job | tr : ' '); \
	  sed -e 's|@GOLDEN@|'$$2'.gates.v|' -e 's|@CANDIDATE@|'$$3'.gates.v|' -e 's|@REPORT@|'$$1'.json|' \
	    -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(call yaml_list,$(6))|' \
	    -e "s|@LIBS@|$(call yaml_list,$(foreach lib,$(7),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck_release.yml > $(1)/$$1.yml; \
	done
	cd $(1) && $(EQCHECK) --config registers.yml > registers.log 2>&1 || { tail -5 registers.log; exit 1; }
	cd $(1) && $(EQCHECK) --config differences.yml > differences.log 2>&1; \
	  test $$? -eq 1 || { tail -5 differences.log; exit 1; }
	grep -o 'Found difference for PO: [^ ]*' $(1)/differences.log | sed -e 's/.*: //' -e 's/\$$_DFF[A-Z0-9_]*:data$$//' \
	  | sort > $(1)/differences.txt
	sort $(1)/current.cut.txt | cmp - $(1)/differences.txt
	@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(1)/registers.log
	@echo "registers paired: $$(grep -c '^  \\\$$_DFF' $(1)/in/current_cut.gates.v), cut and different: $$(wc -l < $(1)/differences.txt)"
endef

# The spine arms' data registers run on the job clock from release 1.3 on and
# hold between jobs, where release 1.2 loaded them every cycle.
RELEASE_UNPROVED := $(foreach arm,west east,$(foreach register,act_data_q act_scale_q weight_data_q weight_scale_q,u_bcast_$(arm).$(register)))
EQUIVALENCE_RELEASE_RTL ?= rtl

.PHONY: equivalence-release-unit
equivalence-release-unit:
	mkdir -p $(BUILD)/lra_unit
	$(call equivalence_release,$$(realpath $(BUILD)/lra_unit)/equivalence_release,lra_unit,225ab58,$(EQUIVALENCE_RELEASE_RTL),lra_tile,core_clk ring_clk,$(LIBS_SS) $(UNIT_SRAM_LIBS),$(RELEASE_UNPROVED))
