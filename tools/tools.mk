# synthesis
SYNTHESIZER := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = $(SYNTHESIZER) --run-record $(1).run.json $(SYNTH_SCRIPT)

# place and route; it takes OpenROAD's commands
PNR := laypnr
PNR_RUN := $(PNR) -exit -no_init
PNR_COMMAND = $(PNR_RUN) $(1)

# simulation
SIMULATOR := poppy
SIMULATE = $(SIMULATOR) sim --seed $(2) --top $(1)

# equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_CHECK = tools/equivalence.sh $(1) $(2) $(3)
EQUIVALENCE_SPIN = tools/equivalence_spin.sh $(1) $(2) $(3)
MUTANT_EQUIVALENCE = tools/mutant_equivalence.sh $(1) "$(2)"

TOOLS := $(SYNTHESIZER) $(PNR) $(SIMULATOR) $(EQUIVALENCE)
TOOL_VERSIONS = $(SYNTHESIZER) --version; $(PNR) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
