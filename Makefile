# SCF block build: RTL checks, flow stages, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
export BUILD ?= build

# Grade of the core clock that the flow builds and times: the 1 GHz grade of release 2.0, or
# GRADE=900mhz for the 1.x clocks. The mode SDCs read the period and its setup margin, in ps,
# from these two variables (constraints/grade.sdc).
GRADE ?= 1ghz
GRADE_PERIOD_PS_1ghz := 1000
GRADE_MARGIN_PS_1ghz := 30
GRADE_PERIOD_PS_900mhz := 1111
GRADE_MARGIN_PS_900mhz := 33.4
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS_$(GRADE))
export CORE_SETUP_MARGIN_PS := $(GRADE_MARGIN_PS_$(GRADE))
ifeq ($(CORE_PERIOD_PS),)
$(error GRADE=$(GRADE) is not 1ghz or 900mhz)
endif

# Outline of the layout: the requirements' outline (full), which carries both grades, the
# compact derivative (compact) at 1 GHz, or the wide derivative (wide), the requirements' outline
# with four 256x256 bitmap banks, at 1 GHz. The first two place the same synthesized netlist, and
# each layout has a flow folder of its own.
OUTLINE ?= full
export SCF_OUTLINE := $(OUTLINE)
ifeq ($(filter $(OUTLINE),full compact wide),)
$(error OUTLINE=$(OUTLINE) is not full, compact or wide)
endif
ifneq ($(filter $(OUTLINE)-$(GRADE),compact-900mhz wide-900mhz),)
$(error the $(OUTLINE) layout has the 1 GHz grade only)
endif

include tools/tools.mk
include flow.mk
include eco.mk

.PHONY: help model model-wide proof bench regs-test ci signoff handoff tags

help:
	@echo "make bench      testbench on the RTL through the sign-off command (OUTLINE=wide: the wide"
	@echo "                derivative's RTL)"
	@echo "make regs-test  own unit test of the registers: CLEAR against counter events"
	@echo "make rtl-ports-test  four-state run of the RTL's outputs: scan_out 0, no undriven output"
	@echo "make lint       lint of the RTL: refuses undriven signals, second drivers and loops"
	@echo "make place      synthesis, floorplan, scan and global placement"
	@echo "make ci         the checks that run on every landing"
	@echo "make wrong-versions  each wrong version in scripts/wrong/ fails its named bench run"
	@echo "make wrong-versions-bad  the wrong-version check fails on each of its bad inputs"
	@echo "make model      protocol models (outside CI)"
	@echo "make model-wide the bank model at the wide derivative's row, about 40 minutes (outside CI)"
	@echo "make proof      proof of the age list invariant behind the surviving mutant"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC views"
	@echo "make signoff    the three layouts to GDS, the own back-end and hand-off checks, and the"
	@echo "                whole sign-off of the requirements' outline at 1 GHz and at 900 MHz and of"
	@echo "                the compact and wide derivatives at 1 GHz, with make -j 3"
	@echo "OUTLINE=compact the compact derivative for any flow target (default OUTLINE=full), and"
	@echo "OUTLINE=wide    the wide derivative"
	@echo "make eco        a metal ECO on the final layout, once eco/ holds a request"
	@echo "make eco-bench  testbench, coverage and mutants on an ECO's patched copy"
	@echo "make tags       release tags from releases.tsv, which a clone of main does not carry"

# Protocol models
model:
	$(MAKE) -C model

model-wide:
	$(MAKE) -C model wide

# Proof that the one surviving mutant of the bench cannot change the age list's behaviour
proof:
	bash scripts/proof/run.sh

# Bench on the RTL, with its coverage and mutants
SIGNOFF_JOBS ?= 8

BENCH_CONFIG := $(if $(filter wide,$(OUTLINE)),scf_wide,scf_1ghz)

bench:
	signoff run signoff/$(BENCH_CONFIG).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# Own unit test of the register block, beside the locked bench: CLEAR against the counter
# events of its own cycle and the cycles round it, the scan maximum and the pool empty flag,
# with the expected values of the register map (runs/regs_clear.rst). The clock gate wrapper
# instantiates the kit's clock gate cell, whose behavioural model the kit holds.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REGS_TEST_FILES ?= scripts/regs_clear_tb.sv rtl/scf_regs.v rtl/scf_clock_gate.v $(KIT_SEQ_MODEL)

regs-test:
	@mkdir -p $(BUILD)/regs_test
	@$(call SIMULATE_UNIT,regs_clear_tb) $(REGS_TEST_FILES) > $(BUILD)/regs_test/run.log 2>&1; status=$$?; \
	  grep -E 'PASS regs_clear_tb|expected|no checks' $(BUILD)/regs_test/run.log | head -20; \
	  grep -q 'PASS regs_clear_tb: [1-9]' $(BUILD)/regs_test/run.log || status=1; exit $$status

# Wrong versions kept as patches (scripts/wrong/versions.tsv), each applied exactly to a copy of
# the index and expected to fail its named bench run (runs/wrong_versions.rst). The time-out
# holds for each build and each run, about three times the longest run seen (+test=full, 21 s
# with four runs side by side). The bad inputs in scripts/wrong/bad/ must each fail the check
# for the cause that expected.tsv gives, both files read from the index as the check reads its
# table.
WRONG_TIMEOUT := 60

# Top, timescale and include folders of the bench, read once when first used
BENCH_OPTIONS = $(eval BENCH_OPTIONS := $$(shell python3 -c 'import json; d = json.load(open("design.json")); \
  b = d["bench"]; print(b["top"], b["timescale"], *d["inc"], *b["inc"])'))$(BENCH_OPTIONS)
WRONG_CHECK = python3 scripts/wrong_versions.py --timeout $(WRONG_TIMEOUT) --kit-model $(KIT_SEQ_MODEL) \
  --build-command '$(call SIMULATE_BENCH_BUILD,$(word 1,$(BENCH_OPTIONS)),$(word 2,$(BENCH_OPTIONS)),$(wordlist 3,99,$(BENCH_OPTIONS)))' \
  --run-command '$(call SIMULATE_BENCH,$(word 1,$(BENCH_OPTIONS)),$(word 2,$(BENCH_OPTIONS)),$(wordlist 3,99,$(BENCH_OPTIONS)))'
WRONG_BAD := scripts/wrong/bad

.PHONY: wrong-versions wrong-versions-bad

wrong-versions:
	@$(WRONG_CHECK) --table scripts/wrong/versions.tsv --out $(BUILD)/wrong

wrong-versions-bad:
	@mkdir -p $(BUILD)/wrong_bad; status=0; \
	names=$$(git show :$(WRONG_BAD)/versions.tsv | tail -n +2 | cut -f1 | sort); \
	[ -n "$$names" ] && [ "$$names" = "$$(git show :$(WRONG_BAD)/expected.tsv | tail -n +2 | cut -f1 | sort)" ] \
	  || { echo "wrong-versions-bad: $(WRONG_BAD)/expected.tsv must name every bad row once"; exit 1; }; \
	while IFS=$$'\t' read -r name cause; do \
	  $(WRONG_CHECK) --table $(WRONG_BAD)/versions.tsv --only $$name --out $(BUILD)/wrong_bad \
	    > $(BUILD)/wrong_bad/$$name.log 2>&1; result=$$?; \
	  line=$$(grep "^wrong-versions: $$name: " $(BUILD)/wrong_bad/$$name.log); \
	  if [ $$result -ne 0 ] && [[ "$$line" == "wrong-versions: $$name: FAIL $$cause: "* ]]; then \
	    echo "bad input $$name failed as expected: $${line#wrong-versions: }"; \
	  else \
	    echo "bad input $$name: expected FAIL $$cause, got status $$result: $${line:-no row line}"; status=1; \
	  fi; \
	done < <(git show :$(WRONG_BAD)/expected.tsv | tail -n +2); \
	exit $$status

# Release tags from the committed release list
tags:
	python3 scripts/set_tags.py releases.tsv

# Landing checks
ci:
	bash scripts/ci.sh

# Hand-off views and the whole sign-off
handoff: gds views

# The three layouts side by side with make -j 3: the requirements' and compact outlines from one
# netlist, and the wide derivative from its own. Release 3.0's netlist and final DEFs are then
# compared with their checksums.
.PHONY: signoff-layout signoff-full signoff-compact signoff-wide
signoff:
	$(MAKE) synth
	$(MAKE) synth OUTLINE=wide
	$(MAKE) signoff-full signoff-compact signoff-wide
	$(MAKE) check-derates

signoff-full signoff-compact signoff-wide: signoff-%:
	$(MAKE) OUTLINE=$* signoff-layout

# One outline: its layout, views and own checks, then its sign-off runs (side by side with
# make -j 2), then its critical paths against the first run
signoff-layout:
	$(MAKE) gds views backend-checks handoff-checks
	$(MAKE) signoff-run
	$(MAKE) critical-paths

# The wide derivative's design file against the base's, and the check on its bad input, a
# stuck-bit run in the half of the word that a 256x128 bank also has
.PHONY: check-wide-design check-wide-design-bad
check-wide-design:
	@python3 scripts/check_wide_design.py design.json design_wide.json

check-wide-design-bad:
	@output=$$(python3 scripts/check_wide_design.py design.json tests/cases/design_files/narrow_stuck_bit.json 2>&1); \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "not a wide bank's bit above 127" <<< "$$output"; then \
	    echo "check-wide-design-bad: fails as expected: $$output"; \
	  else \
	    echo "check-wide-design-bad: expected a failure on the stuck bit, got status $$code: $$output"; exit 1; \
	  fi

# Own unit test of the wide BIST collar against the base collar at 256 bits, cycle by cycle, and
# its bad input, a collar whose fail comes a cycle late, which must fail it
COLLAR_TEST_FILES := scripts/collar_wide_tb.sv rtl/scf_bist_collar.v
# Own unit test of the scan wait bound against its rule, and the check on its bad input, the
# count with bit 2 of each increment inverted (a mutant that the bench does not catch)
.PHONY: scan-wait-test scan-wait-test-bad
scan-wait-test:
	@mkdir -p $(BUILD)/scan_wait_test
	@$(call SIMULATE_UNIT,scan_wait_tb) scripts/scan_wait_tb.sv rtl/scf_scan_wait.v \
	  > $(BUILD)/scan_wait_test/run.log 2>&1; status=$$?; \
	  grep -E '^scan_wait_tb|PASS|FAIL' $(BUILD)/scan_wait_test/run.log | head -8; \
	  grep -q '^PASS scan_wait_tb' $(BUILD)/scan_wait_test/run.log || status=1; exit $$status

scan-wait-test-bad:
	@mkdir -p $(BUILD)/scan_wait_test
	@cp rtl/scf_scan_wait.v $(BUILD)/scan_wait_test/count_bit2.v
	@patch -s $(BUILD)/scan_wait_test/count_bit2.v tests/cases/scan_wait/count_bit2.patch
	@$(call SIMULATE_UNIT,scan_wait_tb) scripts/scan_wait_tb.sv $(BUILD)/scan_wait_test/count_bit2.v \
	  > $(BUILD)/scan_wait_test/bad.log 2>&1; status=$$?; \
	  if grep -q '^FAIL scan_wait_tb' $(BUILD)/scan_wait_test/bad.log; then \
	    echo "scan-wait-test-bad: the bad count fails: $$(grep -m1 FAIL $(BUILD)/scan_wait_test/bad.log)"; \
	  else \
	    echo "scan-wait-test-bad: the bad count was not caught (status $$status)"; exit 1; \
	  fi

.PHONY: collar-test collar-test-bad
collar-test:
	@mkdir -p $(BUILD)/collar_test
	@$(call SIMULATE_UNIT,collar_wide_tb) $(COLLAR_TEST_FILES) rtl/scf_bist_collar_wide.v \
	  > $(BUILD)/collar_test/run.log 2>&1; status=$$?; \
	  grep -E '^collar_wide_tb|PASS|FAIL' $(BUILD)/collar_test/run.log | head -8; \
	  grep -q '^PASS collar_wide_tb' $(BUILD)/collar_test/run.log || status=1; exit $$status

collar-test-bad:
	@mkdir -p $(BUILD)/collar_test
	@cp rtl/scf_bist_collar_wide.v $(BUILD)/collar_test/late_compare.v
	@patch -s $(BUILD)/collar_test/late_compare.v tests/cases/collar/late_compare.patch
	@$(call SIMULATE_UNIT,collar_wide_tb) $(COLLAR_TEST_FILES) $(BUILD)/collar_test/late_compare.v \
	  > $(BUILD)/collar_test/bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'FAIL collar_wide_tb' $(BUILD)/collar_test/bad.log; then \
	    echo "collar-test-bad: the late collar fails: $$(grep -m1 differences $(BUILD)/collar_test/bad.log)"; \
	  else \
	    echo "collar-test-bad: the late collar was not caught (status $$status)"; exit 1; \
	  fi

# Own checks of the RTL's outputs, on the files of the base and of the wide derivative (both
# take rtl/scf.v as their top). A four-state run (scripts/rtl_ports_tb.sv) holds scan_out at 0
# in every sample, as the interface specification gives for the RTL, and finds no output bit
# that nothing drives (z); the lint's chip rules refuse any undriven signal. The locked bench
# cannot see an undriven scan_out: it runs in two states, where such an output reads 0, and on
# the netlists scan_out carries the chains. Each check is seen to fail on its bad input, the
# top with scan_out's tie removed (tests/cases/rtl_ports/scan_out_untied.patch).
DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
MACRO_MODELS := $(wildcard tb/models/fake*.v)
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
RTL_PORTS := $(BUILD)/rtl_ports
RTL_LINT := $(BUILD)/lint
UNTIED_PATCH := tests/cases/rtl_ports/scan_out_untied.patch

# $(call RTL_PORTS_RUN,name,RTL files): one run into $(RTL_PORTS)/name.log, passed by its PASS line
RTL_PORTS_RUN = $(call SIMULATE_UNIT,rtl_ports_tb) scripts/rtl_ports_tb.sv $(2) $(wildcard tb/models/*.v) \
  $(KIT_SEQ_MODEL) > $(RTL_PORTS)/$(1).log 2>&1; \
  grep -E '^(PASS |FAIL )?rtl_ports_tb' $(RTL_PORTS)/$(1).log | head -8 | sed 's/^/$(1): /'; \
  grep -q '^PASS rtl_ports_tb' $(RTL_PORTS)/$(1).log

# $(call RTL_LINT_RUN,name,RTL files): the lint into $(RTL_LINT)/name.log, passed by its status
RTL_LINT_RUN = $(call LINT,scf,$(RTL_LINT)/ports.v,$(CLOCK_GATE_CELL)) $(2) > $(RTL_LINT)/$(1).log 2>&1; \
  status=$$?; tail -n 8 $(RTL_LINT)/$(1).log | sed 's/^/$(1): /'; \
  echo "lint $(1): status $$status"; exit $$status

# The top with scan_out's tie removed, patched into $(RTL_PORTS)/scf.v; the patch must apply
# exactly and change the file
UNTIED_COPY = cp rtl/scf.v $(RTL_PORTS)/scf.v && patch -s --fuzz=0 $(RTL_PORTS)/scf.v $(UNTIED_PATCH) && \
  ! cmp -s rtl/scf.v $(RTL_PORTS)/scf.v
UNTIED_FILES = $(patsubst rtl/scf.v,$(RTL_PORTS)/scf.v,$(call DESIGN_FILES,design.json))

.PHONY: rtl-ports-test rtl-ports-test-bad lint lint-bad
rtl-ports-test:
	@mkdir -p $(RTL_PORTS)
	@$(call RTL_PORTS_RUN,base,$(call DESIGN_FILES,design.json))
	@$(call RTL_PORTS_RUN,wide,$(call DESIGN_FILES,design_wide.json))

rtl-ports-test-bad:
	@mkdir -p $(RTL_PORTS)
	@$(UNTIED_COPY) || { echo "rtl-ports-test-bad: $(UNTIED_PATCH) does not apply exactly"; exit 1; }
	@$(call SIMULATE_UNIT,rtl_ports_tb) scripts/rtl_ports_tb.sv $(UNTIED_FILES) $(wildcard tb/models/*.v) \
	  $(KIT_SEQ_MODEL) > $(RTL_PORTS)/untied.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^rtl_ports_tb: scan_out has a z bit' $(RTL_PORTS)/untied.log \
	    && grep -q '^FAIL rtl_ports_tb' $(RTL_PORTS)/untied.log; then \
	    echo "rtl-ports-test-bad: the untied scan_out fails: $$(grep -m1 '^FAIL' $(RTL_PORTS)/untied.log)"; \
	  else \
	    echo "rtl-ports-test-bad: the untied scan_out was not caught (status $$status)"; exit 1; \
	  fi

$(RTL_LINT)/ports.v: scripts/port_stubs.py $(MACRO_MODELS) $(KIT_SEQ_MODEL)
	@mkdir -p $(RTL_LINT)
	@python3 scripts/port_stubs.py $@ --module $(CLOCK_GATE_CELL) $(basename $(notdir $(MACRO_MODELS))) \
	  --from $(KIT_SEQ_MODEL) $(MACRO_MODELS)

lint: $(RTL_LINT)/ports.v
	@$(call RTL_LINT_RUN,base,$(call DESIGN_FILES,design.json))
	@$(call RTL_LINT_RUN,wide,$(call DESIGN_FILES,design_wide.json))

lint-bad: $(RTL_LINT)/ports.v
	@mkdir -p $(RTL_PORTS)
	@$(UNTIED_COPY) || { echo "lint-bad: $(UNTIED_PATCH) does not apply exactly"; exit 1; }
	@$(call LINT,scf,$(RTL_LINT)/ports.v,$(CLOCK_GATE_CELL)) $(UNTIED_FILES) > $(RTL_LINT)/untied.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '$(call LINT_UNDRIVEN,scf.scan_out\[15:0\])' $(RTL_LINT)/untied.log; then \
	    echo "lint-bad: the untied scan_out fails: $$(grep -m1 '$(call LINT_UNDRIVEN,scf.scan_out\[15:0\])' $(RTL_LINT)/untied.log)"; \
	  else \
	    echo "lint-bad: the untied scan_out was not caught (status $$status)"; exit 1; \
	  fi
