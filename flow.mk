# Flow stages from synthesis to placement, with the project's own checks

# The requirements' and compact outlines place one netlist of design.json, synthesized in the
# first one's folder. The wide derivative has its own design file, netlist and folder.
DESIGN_FILE_full := design.json
DESIGN_FILE_compact := design.json
DESIGN_FILE_wide := design_wide.json
DESIGN_FILE := $(DESIGN_FILE_$(OUTLINE))
FLOW_full := $(BUILD)/flow
FLOW_compact := $(BUILD)/flow_compact
FLOW_wide := $(BUILD)/flow_wide
FLOW := $(FLOW_$(OUTLINE))
SYNTH_DIR := $(if $(filter wide,$(OUTLINE)),$(FLOW_wide),$(FLOW_full))
export FLOW_DIR := $(FLOW)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# SRAM masters of the design, the bitmap bank's first, for synthesis and every stage
SRAM_MASTERS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')
export SCF_SRAM_MASTERS := $(SRAM_MASTERS)
# Every constraint file, the SRAM checks included, since synthesis and layout.sdc read them too
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
STAGE_SCRIPTS := flow/open.tcl flow/settings.tcl tools/stage_checks.tcl

.PHONY: synth floorplan place equivalence early check-floorplan check-slvt FORCE

# Checksums of a stage's inputs
# A stage runs again when the content of its inputs changes, not their dates: it depends on a
# checksum file that is rewritten only when a checksum differs.
INPUTS_synth := $(DESIGN_FILE) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(RTL_FILES)
INPUTS_floorplan := flow/floorplan.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(FLOW)/synth.v
INPUTS_pins := flow/pins.tcl runs/abstract_v1.2.1.tsv $(STAGE_SCRIPTS) $(FLOW)/floorplan.odb
INPUTS_power := flow/power.tcl flow/grid.tcl $(STAGE_SCRIPTS) $(FLOW)/pins.odb
INPUTS_scan_swap := flow/scan_swap.tcl $(STAGE_SCRIPTS) $(FLOW)/power.odb
INPUTS_place := flow/place.tcl $(STAGE_SCRIPTS) $(FLOW)/scan_swap.odb
INPUTS_spares := flow/spares.tcl $(STAGE_SCRIPTS) $(FLOW)/place.odb
INPUTS_scan_stitch := flow/scan_stitch.tcl $(STAGE_SCRIPTS) $(FLOW)/spares.odb
INPUTS_placed := flow/replace.tcl $(STAGE_SCRIPTS) $(FLOW)/scan_stitch.odb
INPUTS_timing := flow/timing.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(FLOW)/placed.odb

# The grade's period and margin count as an input of every stage. Each make writes its own
# temporary file, since both outlines' builds check the synthesis inputs side by side.
$(FLOW)/sums/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(INPUTS_$*); echo "grade $(CORE_PERIOD_PS) $(CORE_SETUP_MARGIN_PS)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# A stage's log is shown only when it fails.
define run_stage
	@echo "flow: $(1)"
	@rm -f $@
	@$(LAYOUT) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -40 $(FLOW)/$(1).log; exit 1; }
endef

# Synthesis, once for the requirements' and compact outlines
synth: $(FLOW)/synth.v

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/sums/synth.sha256
	@echo "flow: synthesis"
	@rm -rf $@ $(SYNTH_DIR)/stages
	@$(call SYNTHESIZE,$(SYNTH_DIR)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

# The compact flow takes the netlist, its stage records and results as they are.
ifneq ($(FLOW),$(SYNTH_DIR))
$(SYNTH_DIR)/sums/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(INPUTS_$*); echo "grade $(CORE_PERIOD_PS) $(CORE_SETUP_MARGIN_PS)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW)/synth.v: $(SYNTH_DIR)/synth.v
	@echo "flow: netlist from $(SYNTH_DIR)"
	@mkdir -p $(FLOW)
	@rm -rf $(FLOW)/stages
	@cp -r $(SYNTH_DIR)/stages $(FLOW)/stages
	@cp $(SYNTH_DIR)/results.txt $(FLOW)/results.txt
	@cp $(SYNTH_DIR)/synth.v $@
endif

# Floorplan, pins, power grid, scan flops, spare cells and two global placements around the
# stitching
floorplan: $(FLOW)/power.odb

$(FLOW)/sums/floorplan.sha256: $(FLOW)/synth.v
$(FLOW)/floorplan.odb: $(FLOW)/sums/floorplan.sha256
	$(call run_stage,floorplan)

$(FLOW)/sums/pins.sha256: $(FLOW)/floorplan.odb
$(FLOW)/pins.odb: $(FLOW)/sums/pins.sha256
	$(call run_stage,pins)

$(FLOW)/sums/power.sha256: $(FLOW)/pins.odb
$(FLOW)/power.odb: $(FLOW)/sums/power.sha256
	$(call run_stage,power)

$(FLOW)/sums/scan_swap.sha256: $(FLOW)/power.odb
$(FLOW)/scan_swap.odb: $(FLOW)/sums/scan_swap.sha256
	$(call run_stage,scan_swap)

$(FLOW)/sums/place.sha256: $(FLOW)/scan_swap.odb
$(FLOW)/place.odb: $(FLOW)/sums/place.sha256
	$(call run_stage,place)

$(FLOW)/sums/spares.sha256: $(FLOW)/place.odb
$(FLOW)/spares.odb: $(FLOW)/sums/spares.sha256
	$(call run_stage,spares)

$(FLOW)/sums/scan_stitch.sha256: $(FLOW)/spares.odb
$(FLOW)/scan_stitch.odb: $(FLOW)/sums/scan_stitch.sha256
	$(call run_stage,scan_stitch)

$(FLOW)/sums/placed.sha256: $(FLOW)/scan_stitch.odb
$(FLOW)/placed.odb $(FLOW)/placed.def $(FLOW)/placed.v &: $(FLOW)/sums/placed.sha256
	$(call run_stage,replace)

# Placed timing in the functional and BIST modes
$(FLOW)/sums/timing.sha256: $(FLOW)/placed.odb
$(FLOW)/timing_func.txt $(FLOW)/timing_bist.txt &: $(FLOW)/sums/timing.sha256
	@echo "flow: placed timing"
	@rm -f $(FLOW)/timing_func.txt $(FLOW)/timing_bist.txt
	@for mode in func bist; do \
	  SCF_MODE=$$mode $(LAYOUT) flow/timing.tcl > $(FLOW)/timing_$$mode.log 2>&1 \
	    || { tail -40 $(FLOW)/timing_$$mode.log; exit 1; }; \
	  echo "$$mode: $$(grep -E '^(worst slack|tns)' $(FLOW)/timing_$$mode.txt | tr '\n' ' ')"; \
	done

place: $(FLOW)/placed.def $(FLOW)/timing_func.txt $(FLOW)/timing_bist.txt

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_DIR := $(FLOW)/equivalence

equivalence: $(FLOW)/placed.v $(FLOW)/synth.v
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@$(call EQUIVALENCE_REFERENCE,$(EQUIVALENCE_DIR)) $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@python3 scripts/drop_scan_outputs.py $(FLOW)/placed.v $(EQUIVALENCE_DIR)/in/net.v
	@cp -r $(FLOW)/stages $(EQUIVALENCE_DIR)/in/stages
	@$(call EQUIVALENCE_JOB,$(EQUIVALENCE_DIR))
	@($(call EQUIVALENCE,$(EQUIVALENCE_DIR))); status=$$?; \
	  tail -5 $(EQUIVALENCE_DIR)/run.log; exit $$status

# Early sign-off on the placed layout
EARLY_CONFIG_full := scf_$(GRADE)
EARLY_CONFIG_compact := scf_compact
EARLY_CONFIG_wide := scf_wide

early: $(FLOW)/placed.def
	signoff run signoff/$(EARLY_CONFIG_$(OUTLINE)).toml -D flow=$(FLOW) --early $(FLOW)/placed.def \
	  --out $(BUILD)/signoff/early_$(OUTLINE)

# The project's own checks on the placed layout
check-floorplan: $(FLOW)/placed.def
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-slvt: $(FLOW)/placed.def
	python3 scripts/slvt_share.py $(FLOW)/placed.def

# Clock tree, routing, ECO and the final layout, with the slow and fast corners loaded
CORNER_SCRIPTS := flow/corners.tcl flow/settings.tcl tools/net_routing.tcl

INPUTS_cts := flow/cts.tcl $(CORNER_SCRIPTS) $(CONSTRAINTS) $(FLOW)/placed.odb
INPUTS_groute := flow/groute.tcl $(CORNER_SCRIPTS) $(CONSTRAINTS) $(FLOW)/cts.odb
INPUTS_route := flow/route.tcl $(CORNER_SCRIPTS) $(CONSTRAINTS) $(FLOW)/groute.odb
INPUTS_eco := flow/eco.tcl $(CORNER_SCRIPTS) $(CONSTRAINTS) $(FLOW)/routed.odb
INPUTS_final := flow/final.tcl $(CORNER_SCRIPTS) $(FLOW)/eco.odb

define run_corner_stage
	@echo "flow: $(1)"
	@rm -f $@
	@$(LAYOUT_CORNERS) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -40 $(FLOW)/$(1).log; exit 1; }
endef

.PHONY: cts groute route eco final gds views picture backend-checks signoff-run

cts: $(FLOW)/cts.odb
groute: $(FLOW)/groute.odb
route: $(FLOW)/routed.odb
eco: $(FLOW)/eco.odb
final: $(FLOW)/final.def

$(FLOW)/sums/cts.sha256: $(FLOW)/placed.odb
$(FLOW)/cts.odb: $(FLOW)/sums/cts.sha256
	$(call run_corner_stage,cts)

$(FLOW)/sums/groute.sha256: $(FLOW)/cts.odb
$(FLOW)/groute.odb: $(FLOW)/sums/groute.sha256
	$(call run_corner_stage,groute)

$(FLOW)/sums/route.sha256: $(FLOW)/groute.odb
$(FLOW)/routed.odb: $(FLOW)/sums/route.sha256
	$(call run_corner_stage,route)
	@grep -E '^(setup wns|hold wns|router)' $(FLOW)/route.txt

# The ECO runs in the layout constraints first and then in shift mode.
$(FLOW)/sums/eco.sha256: $(FLOW)/routed.odb
$(FLOW)/eco.odb: $(FLOW)/sums/eco.sha256
	@rm -f $@
	@for mode in layout shift; do \
	  echo "flow: eco in $$mode mode"; \
	  SCF_MODE=$$mode $(LAYOUT_CORNERS) flow/eco.tcl > $(FLOW)/eco_$$mode.log 2>&1 \
	    || { tail -40 $(FLOW)/eco_$$mode.log; exit 1; }; \
	  grep '^eco:' $(FLOW)/eco_$$mode.log; \
	done

$(FLOW)/sums/final.sha256: $(FLOW)/eco.odb
$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v &: $(FLOW)/sums/final.sha256
	$(call run_corner_stage,final)

# GDS: the final DEF merged with the cell layouts by the platform's KLayout script and layer
# map, which puts pins on datatype 251 as sign-off reads them. The SRAMs have no layout in
# the kit and stay as empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW)/final.gds

$(FLOW)/final.gds: $(FLOW)/final.def
	@echo "flow: gds"
	@rm -f $@
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW) > $(FLOW)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=scf -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; rm -f $@; exit 1; }

# Hand-off views: LEF abstract, timing models and SPEF at three corners at the flow's grade, the
# SDC of each mode at both grades, the netlist and the GDS, each view kind in a session of its own
VIEWS := $(FLOW)/views

views: $(FLOW)/views/scf.lef

$(FLOW)/views/scf.lef: $(FLOW)/final.odb $(FLOW)/final.gds flow/views.tcl tools/timer.tcl $(CONSTRAINTS) \
  constraints/sram_checks.sdc
	@echo "flow: views"
	@mkdir -p $(VIEWS)
	@rm -f $@
	@for corner in slow typical fast; do \
	  SCF_VIEW=lib SCF_CORNER=$$corner $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS)/lib_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/lib_$$corner.log; exit 1; }; \
	done
	@for mode in func bist shift; do \
	  SCF_VIEW=sdc SCF_MODE=$$mode $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	@for mode in func bist; do \
	  SCF_VIEW=sdc SCF_MODE=$$mode SCF_SDC_SUFFIX=_900mhz CORE_PERIOD_PS=$(GRADE_PERIOD_PS_900mhz) \
	    CORE_SETUP_MARGIN_PS=$(GRADE_MARGIN_PS_900mhz) $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS)/sdc_$${mode}_900mhz.log 2>&1 \
	    || { tail -20 $(VIEWS)/sdc_$${mode}_900mhz.log; exit 1; }; \
	done
	@cp $(FLOW)/final.v $(VIEWS)/scf.v
	@cp $(FLOW)/final.gds $(VIEWS)/scf.gds
	@SCF_VIEW=abstract $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@for view in scf.lef scf.gds scf.v $(foreach corner,slow typical fast,scf_$(corner).lib scf_$(corner).spef) \
	    $(foreach mode,func bist shift,scf_$(mode).sdc) scf_func_900mhz.sdc scf_bist_900mhz.sdc; do \
	  test -s $(VIEWS)/$$view || { echo "views: $$view was not written"; rm -f $@; exit 1; }; \
	done
	@ls $(VIEWS)

# Layout picture, committed as doc/layout.png
picture: $(FLOW)/layout.png

$(FLOW)/layout.png: $(FLOW)/final.def flow/picture.py
	@echo "flow: picture"
	@klayout -zz -r flow/picture.py > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }

# The project's own checks on the final layout: clock tree, density in the bank pair
# channels, scan shift through every chain, the reach of the spare cells, and no unknown
# control output after reset
CHECKS := $(FLOW)/checks

backend-checks: $(FLOW)/final.def $(FLOW)/final.v
	@mkdir -p $(CHECKS)
	@python3 scripts/cell_models.py $(CHECKS)/cells.v
	@echo "check: clock tree"
	@openroad -no_init -no_splash -exit scripts/clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1; status=$$?; \
	  grep -E '^(clk|ring_clk|clock_tree)' $(CHECKS)/clock_tree.log; exit $$status
	@echo "check: bank pair channels"
	@openroad -no_init -no_splash -exit scripts/channel_density.tcl > $(CHECKS)/channel_density.log 2>&1; status=$$?; \
	  grep -E '^(pair|congestion|channel_density)' $(CHECKS)/channel_density.log; exit $$status
	@echo "check: scan shift"
	@$(SIMULATE_NETLIST) --top scan_shift_tb scripts/scan_shift_tb.sv $(FLOW)/final.v $(CHECKS)/cells.v \
	  $(wildcard tb/models/*.v) +chains=$(FLOW)/scan_chains.txt > $(CHECKS)/scan_shift.log 2>&1; status=$$?; \
	  grep -E 'scan_shift_tb|wrong, [1-9]|unknown$$' $(CHECKS)/scan_shift.log | grep -v ' 0 wrong, 0 unknown'; exit $$status
	@echo "check: spare distance"
	@python3 scripts/spare_distance.py $(FLOW)/final.def --out $(CHECKS)/spare_distance.txt > $(CHECKS)/spare_distance.log 2>&1; \
	  status=$$?; grep -E '^spare_distance' $(CHECKS)/spare_distance.log; exit $$status
	@echo "check: control outputs after reset"
	@$(SIMULATE_NETLIST) --top reset_x_tb scripts/reset_x_tb.sv $(FLOW)/final.v $(CHECKS)/cells.v \
	  $(wildcard tb/models/*.v) > $(CHECKS)/reset_x.log 2>&1; status=$$?; \
	  grep -E 'reset_x_tb|unknown in' $(CHECKS)/reset_x.log; exit $$status

# The whole sign-off on the final layout: the requirements' outline at 1 GHz and at 900 MHz
# (side by side with make -j 2), the compact and wide derivatives at 1 GHz
SIGNOFF_CONFIGS_full := scf_1ghz scf
SIGNOFF_CONFIGS_compact := scf_compact
SIGNOFF_CONFIGS_wide := scf_wide
SIGNOFF_OUT_scf_1ghz := full
SIGNOFF_OUT_scf := full_900mhz
SIGNOFF_OUT_scf_compact := compact
SIGNOFF_OUT_scf_wide := wide
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIGS_$(OUTLINE))
SIGNOFF_FIRST := $(BUILD)/signoff/$(SIGNOFF_OUT_$(firstword $(SIGNOFF_CONFIGS)))

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
signoff-run: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

# At most two sign-off runs go at once, since three side by side ran out of memory (the
# compact run's routing check was killed): each configuration takes one of two slots, and the
# 900 MHz run waits for the compact derivative's. SIGNOFF_JOBS sets each run's processes.
SIGNOFF_SLOT_scf_1ghz := 1
SIGNOFF_SLOT_scf_compact := 2
SIGNOFF_SLOT_scf := 2
SIGNOFF_SLOT_scf_wide := 1

$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%: $(FLOW)/final.def $(FLOW)/final.gds
	@mkdir -p $(BUILD)/signoff
	flock $(BUILD)/signoff/slot$(SIGNOFF_SLOT_$*).lock \
	  signoff run signoff/$*.toml -D flow=$(FLOW) --out $(BUILD)/signoff/$(SIGNOFF_OUT_$*) -j $(SIGNOFF_JOBS)

# Worst paths of the final layout by mode and by the specification's risk classes, against the
# sign-off run's parasitics and slacks
.PHONY: critical-paths
critical-paths: $(FLOW)/final.def $(FLOW)/final.v
	@mkdir -p $(CHECKS)
	@echo "check: critical paths"
	@THREADS=2 SIGNOFF_DIR=$(SIGNOFF_FIRST) openroad -no_init -no_splash -exit scripts/critical_paths.tcl \
	  > $(CHECKS)/critical_paths.log 2>&1; status=$$?; tail -1 $(CHECKS)/critical_paths.log; [ $$status -eq 0 ] || exit $$status

# SRAM check derates against the macro pin slews of the three layouts (after critical-paths on
# each) and of release 2.0's layout, the largest factor taken. Both 3.0 layouts give less than
# 2.0's, and the factor stays at 2.0's, so that no check is milder than the one signed off
# before.
SLEWS_TABLES := $(foreach outline,full compact wide,$(FLOW_$(outline))/checks/critical_paths/func_slow/macro_pin_slews.tsv) \
  runs/macro_pin_slews_2.0.tsv

.PHONY: check-derates
check-derates:
	@echo "check: SRAM check derates against the macro pin slews of the layouts"
	@python3 scripts/sram_derates.py $(addprefix --slews ,$(SLEWS_TABLES)) constraints/clocks.sdc \
	  constraints/sram_checks.sdc > $(BUILD)/sram_derates.log 2>&1; status=$$?; \
	  grep -E '^(slews|sram_derates)' $(BUILD)/sram_derates.log; exit $$status

# Own estimate of the supply drop on the final layout, for the grid's design between sign-off
# runs, with the instance powers of the last sign-off run and the specification's macro powers
IR_POWERS ?= $(SIGNOFF_FIRST)/power/instances.tsv
IR_LIMITS := signoff/$(if $(filter wide,$(OUTLINE)),scf_wide,scf_1ghz).limits.toml
IR_MACRO_MW = $(shell python3 -c 'import tomllib; print(" ".join(f"{k}={v}" for k, v in tomllib.load(open("$(IR_LIMITS)", "rb"))["power"]["macro_mw"].items()))')

.PHONY: ir-estimate
ir-estimate: $(FLOW)/final.odb
	@test -f $(IR_POWERS) || { echo "ir-estimate: $(IR_POWERS) is missing"; exit 1; }
	@IR_POWERS=$(IR_POWERS) IR_MACRO_MW="$(IR_MACRO_MW)" $(LAYOUT) flow/ir_estimate.tcl > $(FLOW)/ir_estimate.log 2>&1 \
	  || { tail -20 $(FLOW)/ir_estimate.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(FLOW)/ir_estimate.log

# Hand-off checks on the views: the timing model against flat timing of the final netlist at
# each corner, and the abstract against the final DEF, the pin plan and the reserved bands
HANDOFF_CHECKS ?= $(FLOW)/handoff
TIMING_CORNERS := slow typical fast

.PHONY: handoff-checks handoff-timing handoff-abstract handoff-top

handoff-checks: handoff-timing handoff-abstract handoff-top

handoff-timing: $(VIEWS)/scf.lef $(FLOW)/final.v
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "check: timing model against flat timing"
	@status=0; for corner in $(TIMING_CORNERS); do \
	  for side in model flat; do \
	    TIMING_SIDE=$$side TIMING_CORNER=$$corner TIMING_TABLE=$(HANDOFF_CHECKS)/timing_$${corner}_$$side.txt \
	      openroad -no_init -no_splash -exit scripts/model_timing.tcl > $(HANDOFF_CHECKS)/timing_$${corner}_$$side.log 2>&1 \
	      || { tail -5 $(HANDOFF_CHECKS)/timing_$${corner}_$$side.log; exit 1; }; \
	  done; \
	  python3 scripts/compare_timing.py $(HANDOFF_CHECKS)/timing_$${corner}_model.txt \
	    $(HANDOFF_CHECKS)/timing_$${corner}_flat.txt || status=1; \
	done; exit $$status

handoff-abstract: $(VIEWS)/scf.lef $(FLOW)/final.def
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "check: abstract"
	@python3 scripts/check_abstract.py > $(HANDOFF_CHECKS)/abstract.log 2>&1; status=$$?; \
	  cat $(HANDOFF_CHECKS)/abstract.log; exit $$status
ifneq ($(filter $(OUTLINE),full wide),)
	@echo "check: abstract against release 1.2.1's outline, pins, bands and straps"
	@python3 scripts/abstract_table.py check $(VIEWS)/scf.lef runs/abstract_v1.2.1.tsv
endif

# Trial top that routes to every pin of an abstract and across its bands, by default the
# abstract of this build (TOP_ABSTRACT=FILE for another one)
TOP_ABSTRACT ?= $(VIEWS)/scf.lef

handoff-top: $(TOP_ABSTRACT)
	@mkdir -p $(HANDOFF_CHECKS)/top
	@rm -f $(HANDOFF_CHECKS)/top/results.txt
	@echo "check: trial top on $(TOP_ABSTRACT)"
	@TOP_ABSTRACT=$(TOP_ABSTRACT) TOP_DIR=$(HANDOFF_CHECKS)/top $(LAYOUT_TOP) flow/trial_top.tcl \
	  > $(HANDOFF_CHECKS)/top/top.log 2>&1; status=$$?; \
	  if [ -f $(HANDOFF_CHECKS)/top/results.txt ]; then cat $(HANDOFF_CHECKS)/top/results.txt; \
	  else tail -20 $(HANDOFF_CHECKS)/top/top.log; status=1; fi; \
	  grep -qx 'trial top: 0 failed' $(HANDOFF_CHECKS)/top/results.txt 2>/dev/null || status=1; exit $$status

# Constraints in the placement stages' checksums
# These stages read layout.sdc, and their lists above name only the previous database, which
# need not change when the constraints do.
$(foreach stage,pins power scan_swap place spares scan_stitch placed,$(eval INPUTS_$(stage) += $(CONSTRAINTS)))

# Constraint files of every stage and every sign-off mode, and the check on its bad inputs
# (tests/cases/constraints/expected.tsv), each of which must fail for its own cause alone
.PHONY: check-constraints check-constraints-bad

check-constraints:
	@mkdir -p $(BUILD)
	@python3 scripts/check_constraints.py > $(BUILD)/check_constraints.txt 2>&1; status=$$?; \
	  grep '^check_constraints' $(BUILD)/check_constraints.txt; exit $$status

CONSTRAINTS_BAD := tests/cases/constraints/expected.tsv

check-constraints-bad:
	@test -s $(CONSTRAINTS_BAD) || { echo "check-constraints-bad: $(CONSTRAINTS_BAD) is missing"; exit 1; }
	@status=0; cases=0; \
	while IFS=$$'\t' read -r stage cause; do \
	  case "$$stage" in '#'*|stage|'') continue;; esac; \
	  cases=$$((cases + 1)); \
	  output=$$(python3 scripts/check_constraints.py --stage $$stage 2>&1); code=$$?; \
	  failures=$$(grep '^check_constraints: FAIL: ' <<< "$$output"); \
	  if [ $$code -ne 1 ]; then \
	    echo "check-constraints-bad: $$stage ended with $$code, not 1"; status=1; \
	  elif ! grep -qF -- "$$stage: $$cause" <<< "$$failures"; then \
	    echo "check-constraints-bad: $$stage did not fail for '$$cause'"; status=1; \
	  elif grep -vF -- "$$stage: " <<< "$$failures" | grep -q .; then \
	    echo "check-constraints-bad: $$stage also failed elsewhere:"; grep -vF -- "$$stage: " <<< "$$failures"; status=1; \
	  else \
	    echo "check-constraints-bad: $$stage fails for '$$cause'"; \
	  fi; \
	done < $(CONSTRAINTS_BAD); \
	[ $$cases -gt 0 ] || { echo "check-constraints-bad: no case in $(CONSTRAINTS_BAD)"; status=1; }; \
	exit $$status

# Release 3.0's netlist of design.json and its two final DEFs, which release 4.0 rebuilt
# unchanged (run at commit 28e830c), and the check on a bad table, which must fail on the
# netlist's row alone. Release 4.1 changes the RTL and lays the block out again, so neither
# runs in make signoff or CI.
BASE_SUMS := runs/release_3.0.sha256
BASE_SUMS_BAD := tests/cases/base_sums/wrong_netlist.sha256
BASE_SUMS_ONLY ?=

.PHONY: check-base-sums check-base-sums-bad
check-base-sums:
	@echo "check: release 3.0's netlist and final DEFs"
	@python3 scripts/check_base_sums.py $(BASE_SUMS) --build $(BUILD) $(addprefix --only ,$(BASE_SUMS_ONLY))

check-base-sums-bad:
	@output=$$(python3 scripts/check_base_sums.py $(BASE_SUMS_BAD) --build $(BUILD) --only flow/synth.v 2>&1); code=$$?; \
	  if [ $$code -eq 1 ] && grep -q '^check_base_sums: FAIL: flow/synth.v is ' <<< "$$output"; then \
	    echo "check-base-sums-bad: $(BASE_SUMS_BAD) fails on the netlist as expected"; \
	  else \
	    echo "check-base-sums-bad: expected a failure on flow/synth.v, got status $$code:"; echo "$$output"; exit 1; \
	  fi
