# Protocol models: make -C model

OUT ?= $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16
THREADS ?= 2
LIMIT ?= 300

# Wide derivative's bank: three bits a row, without the drain property, whose pass at this
# width takes hours (runs/models.rst). The safety run takes about 40 minutes.
WIDE_BITS ?= 3
WIDE_LIMIT ?= 3600

# weakened variants, each expected to fail
FOLD_VARIANTS := COUNT_PIPELINE_SETS GUARD_COVERS_INVALIDATIONS
BANK_VARIANTS := FORWARD_QUEUED HOLD_ON_FULL_REPORTS SQUASH_AT_OPEN MERGE_AT_READ FOLD_WAITS_FOR_BIT KILL_QUEUED SCAN_MASK_AT_READ SCAN_MASK_REGISTERED

RUMUR_FLAGS := --threads $(THREADS) --pack-state off
fold_FLAGS := --deadlock-detection stuck
bank_FLAGS := --deadlock-detection off
bank_wide_FLAGS := $(bank_FLAGS)

PASS := $(OUT)/fold.pass $(OUT)/bank.pass
FAIL := $(FOLD_VARIANTS:%=$(OUT)/fold-%.fail) $(BANK_VARIANTS:%=$(OUT)/bank-%.fail)
WIDE_FAIL := $(BANK_VARIANTS:%=$(OUT)/bank_wide-%.fail)

.PHONY: all wide clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(PASS) $(FAIL)
	@echo "models: $(words $(PASS)) passed, $(words $(FAIL)) variants failed as expected"

wide: $(OUT)/bank_wide.pass $(WIDE_FAIL)
	@echo "wide bank model: passed, $(words $(WIDE_FAIL)) variants failed as expected"

$(OUT):
	mkdir -p $@

# Verifiers
$(OUT)/%: $(OUT)/%.m | $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) $($(firstword $(subst -, ,$*))_FLAGS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(OUT)/fold.m $(OUT)/bank.m: $(OUT)/%.m: %.m | $(OUT)
	cp $< $@

# A variant turns one switch off; the copy must differ from the model
$(OUT)/fold-%.m: fold.m | $(OUT)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(OUT)/bank-%.m: bank.m | $(OUT)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# The wide configuration widens the row and leaves the drain property out
$(OUT)/bank_wide.m: bank.m | $(OUT)
	sed -e 's/^  BITS: 2;/  BITS: $(WIDE_BITS);/' -e 's/^  CHECK_DRAIN: true;/  CHECK_DRAIN: false;/' $< > $@
	grep -q '^  BITS: $(WIDE_BITS);' $@
	grep -q '^  CHECK_DRAIN: false;' $@

$(OUT)/bank_wide-%.m: $(OUT)/bank_wide.m
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# Runs
$(OUT)/bank_wide.pass: LIMIT := $(WIDE_LIMIT)

$(OUT)/%.pass: $(OUT)/%
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1 || { tail -40 $(OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(OUT)/$*.log
	grep -A2 'State Space Explored' $(OUT)/$*.log | tail -1 | tee $@

$(OUT)/%.fail: $(OUT)/%
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; test $$? -eq 1 || { echo "$*: expected a counterexample"; exit 1; }
	grep -E -m1 'Assertion failed|invariant .* failed|deadlock|liveness' $(OUT)/$*.log | tee $@

clean:
	rm -rf $(OUT)
