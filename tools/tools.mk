# Command lines of the synthesis, layout, equivalence and simulation tools

THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS = $(foreach master,fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# Synthesis: $(call SYNTHESIZE,output folder) RTL files
SYNTHESIZE = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(THREADS)

# Layout, one stage a run. --no-guess ends a stage at a constraint that matches nothing and at
# anything else the tool would drop or guess.
LAYOUT = laypnr --no-guess -threads $(THREADS) -exit

# Equivalence of the placed netlist with the RTL: $(call EQUIVALENCE,folder)
# The tool refuses its inputs in its own folder and paths through a link, so it runs in the
# real folder with the inputs one level below.
EQUIVALENCE_REFERENCE = gatesyn ref --top scf $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) \
  --remove-port scan_out --findings $(1)/findings.txt -o $(1)/in/ref.v
EQUIVALENCE_JOB = sed "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),'$(lib)',)|; s|,\]|]|" \
  tools/eqcheck.yaml > $(1)/job.yaml
EQUIVALENCE = cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1

# Simulation (four-state, the project's own short runs)
SIMULATE = poppy sim

.PHONY: eqcheck
eqcheck: equivalence
