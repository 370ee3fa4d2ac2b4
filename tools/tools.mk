# synthesis
SYNTHESIZER := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = $(SYNTHESIZER) --run-record $(1).run.json $(SYNTH_SCRIPT)
SYNTH_REFERENCE = $(SYNTHESIZER) ref --top $(1) --names slang $(foreach port,$(2),--remove-port $(port)) -o $(3)

# place and route; it takes OpenROAD's commands
PNR := laypnr
PNR_COMMAND = $(PNR) -exit -no_init $(1)

# simulation
SIMULATOR := poppy
SIMULATE = $(SIMULATOR) sim --seed $(2) --top $(1)

# equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/equivalence.tcl
EQUIVALENCE_COMMAND = $(EQUIVALENCE) --config $(1)

TOOL_VERSIONS = $(SYNTHESIZER) --version; $(PNR) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
