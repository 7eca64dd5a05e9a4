# A metal-only ECO on the final database, for a request in eco/: its patches to the sources
# (NN-NAME.patch, applied in order), the request (NAME.json), its patch logic (NAME.v) and the
# start checksum of the final DEF (base_final_def.sha256). The patches go on a copy of the
# sources under $(ECO)/src; rtl/, tb/ and the base flow, the requirements' outline at 1 GHz,
# stay as they are. Release 3.0 has no request, and every ECO target stops at eco-request
# until one is committed; release 1.2.1's ECO rebuilds from its tag.

ECO := $(BUILD)/eco
ECO_FLOW := $(ECO)/flow
ECO_REQUEST := $(firstword $(wildcard eco/*.json))
ECO_LOGIC := $(ECO_REQUEST:.json=.v)
ECO_BASE_SUM := eco/base_final_def.sha256
SPARE_MASTERS = $(shell awk '/^set spare_group/,/^}/' flow/settings.tcl | awk 'NF == 3 {print $$2}')

.PHONY: eco-request
eco-request:
	@test -n "$(ECO_REQUEST)" -a -f "$(ECO_LOGIC)" -a -f "$(ECO_BASE_SUM)" -a -n "$(wildcard eco/*.patch)" \
	  || { echo "eco: eco/ holds no request (NAME.json, NAME.v, NN-NAME.patch and base_final_def.sha256)"; exit 1; }

.PHONY: eco-copy eco-synth eco-layout eco-gds eco-views eco-checks eco-handoff-checks eco-signoff \
  eco-mask eco-bench eco

INPUTS_eco_copy := scripts/eco_copy.py $(sort $(wildcard eco/*.patch)) design.json $(RTL_FILES) \
  $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.v)) doc/registers.rst doc/interface.rst
INPUTS_eco_synth := tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(ECO)/design.json
INPUTS_eco_patch := tools/eco_synth.tcl tools/tools.mk flow/settings.tcl $(ECO_LOGIC)
INPUTS_eco_cone := scripts/eco_cone.py $(ECO_REQUEST) $(FLOW)/synth.v $(ECO)/synth/synth.v $(ECO_FLOW)/patch.v
INPUTS_eco_layout := flow/metal_eco.tcl $(CORNER_SCRIPTS) $(CONSTRAINTS) $(ECO_BASE_SUM) $(FLOW)/final.odb \
  $(ECO_FLOW)/patch.tcl

ifneq ($(FLOW),$(ECO_FLOW))
$(ECO)/sums/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy and its design file
eco-copy: $(ECO)/design.json

$(ECO)/design.json: $(ECO)/sums/eco_copy.sha256 | eco-request
	@echo "eco: patched copy"
	@rm -f $@
	@python3 scripts/eco_copy.py $(ECO) > $(ECO)/copy.log 2>&1 || { cat $(ECO)/copy.log; exit 1; }

# Synthesis of the patched RTL, the sign-off's netlist of the ECO
eco-synth: $(ECO)/synth/synth.v

$(ECO)/sums/eco_synth.sha256: $(ECO)/design.json
$(ECO)/synth/synth.v: $(ECO)/sums/eco_synth.sha256
	@echo "eco: synthesis of the patched RTL"
	@mkdir -p $(@D)
	@rm -f $@
	@$(call SYNTHESIZE,$(ECO)/synth) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))') \
	  > $(ECO)/synth/synth.log 2>&1 || { tail -40 $(ECO)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(ECO)/synth/results.txt

# Patch logic on the spare types, and the changed cone checked against the request
$(ECO)/sums/eco_patch.sha256: $(ECO_LOGIC)
$(ECO_FLOW)/patch.v: $(ECO)/sums/eco_patch.sha256 | eco-request
	@echo "eco: patch logic on the spare types"
	@mkdir -p $(@D)
	@rm -f $@
	@$(call SYNTHESIZE_PATCH,$@,$$(python3 -c 'import json; print(json.load(open("$(ECO_REQUEST)"))["module"])'),$(SPARE_MASTERS)) \
	  $(ECO_LOGIC) > $(ECO_FLOW)/patch.log 2>&1 || { tail -40 $(ECO_FLOW)/patch.log; exit 1; }

$(ECO)/sums/eco_cone.sha256: $(ECO)/synth/synth.v $(ECO_FLOW)/patch.v
$(ECO_FLOW)/patch.tcl: $(ECO)/sums/eco_cone.sha256
	@echo "eco: changed cone"
	@rm -f $@
	@python3 scripts/eco_cone.py $(ECO_REQUEST) $(FLOW)/synth.v $(ECO)/synth/synth.v $(ECO_FLOW)/patch.v $@ \
	  > $(ECO_FLOW)/cone.log 2>&1; status=$$?; cat $(ECO_FLOW)/cone.log; exit $$status

# The ECO stage, after the base's final stage. It starts only from the final database whose
# DEF checksum the request records.
eco-layout: $(ECO_FLOW)/final.def

$(ECO)/sums/eco_layout.sha256: $(FLOW)/final.odb $(ECO_FLOW)/patch.tcl
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v &: $(ECO)/sums/eco_layout.sha256 | eco-request
	@echo "eco: start checksum"
	@echo "$$(cat $(ECO_BASE_SUM))  $(FLOW)/final.def" | sha256sum --check --quiet \
	  || { echo "eco: $(FLOW)/final.def is not the recorded start of the ECO"; exit 1; }
	@echo "flow: metal eco"
	@rm -f $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.gds
	@ECO_DIR=$(ECO_FLOW) ECO_START=$(FLOW)/final.odb $(LAYOUT_ECO) flow/metal_eco.tcl > $(ECO_FLOW)/metal_eco.log 2>&1 \
	  || { tail -40 $(ECO_FLOW)/metal_eco.log; exit 1; }
	@grep '^metal eco:' $(ECO_FLOW)/metal_eco.log
	@cat $(ECO_FLOW)/eco.txt
	@cp $(FLOW)/scan_chains.txt $(FLOW)/congestion_repair.rpt $(ECO_FLOW)/

endif

# Views and own checks of the ECO layout, by the base's rules on the ECO folder
ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def \
  -o $(ECO_FLOW)/final.v

eco-gds: $(ECO_FLOW)/final.def
	@$(ECO_MAKE) $(ECO_FLOW)/final.gds

eco-views: eco-gds
	@$(ECO_MAKE) -o $(ECO_FLOW)/final.gds views

eco-checks: eco-gds
	@$(ECO_MAKE) -o $(ECO_FLOW)/final.gds backend-checks

eco-handoff-checks: eco-views
	@$(ECO_MAKE) -o $(ECO_FLOW)/final.gds handoff-checks

# Layers of the ECO's GDS against the base's: only the routing layers may differ.
eco-mask: eco-gds
	@echo "check: mask layers"
	@mkdir -p $(ECO)/checks
	@$(PYTHON_EXE) scripts/mask_compare.py $(FLOW)/final.gds $(ECO_FLOW)/final.gds > $(ECO)/checks/mask.log 2>&1; \
	  status=$$?; cat $(ECO)/checks/mask.log; exit $$status

eco-signoff: eco-gds $(ECO)/synth/synth.v
	signoff run signoff/scf_eco.toml -D flow=$(FLOW) -D eco=$(ECO) --out $(BUILD)/signoff/eco -j 8

# Bench, coverage and mutants on the patched copy
eco-bench: eco-request $(ECO)/design.json
	signoff run signoff/scf_eco.toml -D eco=$(ECO) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/eco_bench

eco: eco-request eco-layout eco-gds eco-views eco-checks eco-handoff-checks eco-mask eco-signoff
