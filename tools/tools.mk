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
LAYOUT_HOOKS := $(HOOK_before_repair)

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
