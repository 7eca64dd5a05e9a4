# Flow stages from synthesis to placement, with the project's own checks

FLOW := $(BUILD)/flow
export FLOW_DIR := $(FLOW)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
STAGE_SCRIPTS := flow/open.tcl flow/settings.tcl

.PHONY: synth floorplan place equivalence early check-floorplan check-slvt FORCE

# Checksums of a stage's inputs
# A stage runs again when the content of its inputs changes, not their dates: it depends on a
# checksum file that is rewritten only when a checksum differs.
INPUTS_synth := design.json tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(RTL_FILES)
INPUTS_floorplan := flow/floorplan.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(FLOW)/synth.v
INPUTS_pins := flow/pins.tcl $(STAGE_SCRIPTS) $(FLOW)/floorplan.odb
INPUTS_power := flow/power.tcl $(STAGE_SCRIPTS) $(FLOW)/pins.odb
INPUTS_scan_swap := flow/scan_swap.tcl $(STAGE_SCRIPTS) $(FLOW)/power.odb
INPUTS_place := flow/place.tcl $(STAGE_SCRIPTS) $(FLOW)/scan_swap.odb
INPUTS_scan_stitch := flow/scan_stitch.tcl $(STAGE_SCRIPTS) $(FLOW)/place.odb
INPUTS_placed := flow/replace.tcl $(STAGE_SCRIPTS) $(FLOW)/scan_stitch.odb
INPUTS_timing := flow/timing.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(FLOW)/placed.odb

$(FLOW)/sums/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's log is shown only when it fails.
define run_stage
	@echo "flow: $(1)"
	@rm -f $@
	@$(LAYOUT) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -40 $(FLOW)/$(1).log; exit 1; }
endef

# Synthesis
synth: $(FLOW)/synth.v

$(FLOW)/synth.v: $(FLOW)/sums/synth.sha256
	@echo "flow: synthesis"
	@rm -rf $@ $(FLOW)/stages
	@$(call SYNTHESIZE,$(FLOW)) $(RTL_FILES) > $(FLOW)/synth.log 2>&1 || { tail -40 $(FLOW)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW)/results.txt

# Floorplan, pins, power grid, scan flops and two global placements around the stitching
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

$(FLOW)/sums/scan_stitch.sha256: $(FLOW)/place.odb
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
early: $(FLOW)/placed.def
	signoff run signoff/scf.toml --early $(FLOW)/placed.def

# The project's own checks on the placed layout
check-floorplan: $(FLOW)/placed.def
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-slvt: $(FLOW)/placed.def
	python3 scripts/slvt_share.py $(FLOW)/placed.def
