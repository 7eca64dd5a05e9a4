# Command lines of the synthesis, layout, equivalence and simulation tools

# Threads, pinned: synthesis and the layout stages repeat exactly only at the same count.
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS), \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# Synthesis: $(call SYNTHESIZE,output folder) RTL files
SYNTHESIZE = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(THREADS)

# Layout, one stage a run. --no-guess ends a stage at a constraint that matches nothing and at
# anything else the tool would drop or guess.
LAYOUT = laypnr --no-guess -threads $(THREADS) -exit

# Layout from the clock tree on, with the slow and fast corners loaded. These messages pass:
# STA-1122, the fast RVT SIMPLE view (a newer release) has an unconditional XOR/XNOR arc
# beside the conditional ones that the slow view has, and the timer drops it; STA-9760 and
# STA-9764, the layout SDC leaves scan_en and test_mode without delay so that shift paths
# get repaired, which leaves the scan enable pins unconstrained; STA-1556, timing reports
# without a corner name the slow one; DRT-9890, the technology LEF's M5 and pad density
# rules, which no layout step fills for; STA-3451, the ECO drops the layout constraints on
# purpose when it turns to shift mode.
LAYOUT_CORNERS = $(LAYOUT) --allow STA-1122,STA-9760,STA-9764,STA-1556,DRT-9890,STA-3451

# Hand-off views. LPN-0006 passes: the timing model cannot hold the crossing bounds between
# the two clocks (set_max_delay -to a clock), which leaves it stricter than the block.
LAYOUT_VIEWS = $(LAYOUT) --allow LPN-0006

# Trial top round the abstract. These messages pass: GRT-0300 and GRT-0301, the top has no
# timing model, so the global router works without timing; DRT-9890, as for LAYOUT_CORNERS.
LAYOUT_TOP = $(LAYOUT) --allow GRT-0300,GRT-0301,DRT-9890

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

# Lint of the RTL under the chip rules, which refuse among other things an undriven signal, a
# second driver and a loop. Cells and macros are read as port-only declarations, the clock
# gate cell as the gate whose inputs must be connected:
# $(call LINT,top,declarations,clock gate cell) FILES
LINT = gatesyn lint --top $(1) --rules chip --empty-blackboxes --ours $(2) --gate $(3)
# The lint's line on an undriven signal, as a pattern for grep: $(call LINT_UNDRIVEN,scope.signal)
LINT_UNDRIVEN = Wire $(1) is used but has no driver

# RTL unit runs of the project's own tests: $(call SIMULATE_UNIT,top module) FILES
SIMULATE_UNIT = $(SIMULATE) --top $(1)

# Testbench runs on a patched copy, from the copy's root, one thread each so that four can go
# side by side: $(call SIMULATE_BENCH,top,timescale,include folders) FILES +PLUSARGS, and the
# same build alone, with no run, as SIMULATE_BENCH_BUILD
SIMULATE_BENCH = $(SIMULATE) --threads 1 --build-threads 1 --top $(1) --timescale $(2) $(addprefix -I ,$(3))
SIMULATE_BENCH_BUILD = $(call SIMULATE_BENCH,$(1),$(2),$(3)) --lint-only

# Gate-level runs of the final netlist, with the cells' behaviour and no timing
SIMULATE_NETLIST = $(SIMULATE) -nospecify --threads 2

.PHONY: eqcheck
eqcheck: equivalence

# Patch logic of a metal ECO onto the spare types: $(call SYNTHESIZE_PATCH,netlist,top,masters) files
SYNTHESIZE_PATCH = gatesyn --run-record $(1).run.json tools/eco_synth.tcl $(1) $(2) "$(3)"

# The metal ECO stage. These messages pass, as for LAYOUT_CORNERS: STA-1122, STA-9760,
# STA-9764, STA-1556 and DRT-9890.
LAYOUT_ECO = $(LAYOUT) --allow STA-1122,STA-9760,STA-9764,STA-1556,DRT-9890
