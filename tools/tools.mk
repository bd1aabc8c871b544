# Tool commands, included by the Makefile

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# a metal-only patch, mapped onto the spare kinds
PATCH_SYNTHESIZE = gatesyn tools/metal_synth.tcl

# layout, one stage script a call
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# four-state simulation: $(call SIMULATE,FILE_LIST,TOP,PLUSARGS)
SIMULATE = poppy sim --threads 4 -f $(1) --top $(2) --seed 1 $(3)

# equivalence of a netlist with the RTL: $(call PROVE,NETLIST,FOLDER)
PROVE = tools/prove.sh $(1) $(2)

# the usual name of the equivalence target
.PHONY: eqcheck
eqcheck: equivalence
