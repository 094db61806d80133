# Team tools for the dme flow: commands, options and the versions the flow was brought up with

# Versions, as each tool prints them
GATESYN_VERSION := gatesyn 0.19.0 source=058d8684d804 build=rules
LAYPNR_VERSION := 0.25.0 laypnr source=a6fef608b6be
EQCHECK_VERSION := eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e
POPPY_VERSION := poppy 2026-12-14 3b6340a265dc

# Synthesis
SYNTH_FLAT = gatesyn tools/synth.tcl flat
SYNTH_UNITS = gatesyn tools/synth.tcl units

# Layout: OpenROAD scripts run in laypnr, with the options of its own in pnr_options.tcl
PNR = PNR_OPTIONS=tools/pnr_options.tcl laypnr -exit -no_splash -threads $(THREADS)

# Equivalence of the placed netlist with the RTL
EQUIV = tools/equiv.sh

# Equivalence from reset of the RTL against a netlist of the RTL with one mutant
MUTANT_EQUIV = tools/mutant_equiv.sh

# Simulation in four states, from X
# $(call SIM_RTL,top,sources,library files,plusargs). Modules of the library files are taken only
# where the sources use them. Gate-level runs leave out the cell models' specify blocks, whose
# delays and limits are all zero.
SIM_THREADS := 4
SIM_RTL = poppy sim --threads $(SIM_THREADS) --top $(1) $(2) $(addprefix -v ,$(3)) $(4)
SIM_GATES = $(SIM_RTL) -nospecify

# Tools that differ from the versions above still run, with a warning.
tools-versions:
	@for line in "$$(gatesyn --version 2>&1)|$(GATESYN_VERSION)" "$$(laypnr -version 2>&1)|$(LAYPNR_VERSION)" \
	    "$$(eqcheck --version 2>&1)|$(EQCHECK_VERSION)" "$$(poppy --version 2>&1)|$(POPPY_VERSION)"; do \
	  found=$${line%%|*}; expected=$${line#*|}; \
	  if [ "$$found" = "$$expected" ]; then echo "ok: $$found"; else echo "warning: $$found (flow brought up with $$expected)"; fi; \
	done

.PHONY: tools-versions

# Two-state model of a testbench, for runs of millions of cycles
# $(call FRAME_SIM,top,sources,library files,folder) builds the program $(4)/$(1), which takes the
# bench's plusargs.
FRAME_SIM = poppy verilate --binary --timing -O3 --build-jobs $(SIM_THREADS) --top-module $(1) -Mdir $(4) -o $(1) $(2) $(addprefix -v ,$(3))
