# Pasodoble-SCA build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/pasodoble_sca.toml
FLOW := $(PYTHON) flow/scripts/run_flow.py
RESULTS := build/flow/results/asap7/pasodoble_sca/base
THREADS ?= 8
# Jobs of the whole sign-off runs. A job of its routing check took up to about 9 GB on the fifth
# closure pass, so 6 jobs fit in 47 GB with nothing else running
SIGNOFF_JOBS ?= 6

# Extra flags for every whole sign-off run: --release or --record, never both, since a release
# compares its figures with the record that a run of its own wrote
SIGNOFF_FLAGS ?=

# Database of the placed-design checks. PLACED=3_3_place_gp.odb stops at global placement, where
# --early and the layout checks can run, but the floorplan check needs legal cells.
PLACED ?= 3_place.odb
PLACED_STAGE = $(if $(filter 3_3_place_gp.odb,$(PLACED)),gplace,place)

.PHONY: all ci bench mutants coverage function model model-test four-state synth floorplan gplace place cts \
        grt route eco final checks check-hooks check-placed check-revb check-scan early signoff \
        signoff-run signoff-checks handoff clean

all: place

# Function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider .

# Four-state reset simulation in Icarus (apt package iverilog)
four-state:
	tb/four_state/run.sh

# Protocol models, outside CI (apt package rumur)
model:
	$(MAKE) -C model/murphi model

# Flow stages, rerun when their inputs' content changes
synth floorplan gplace place cts grt route eco final:
	$(FLOW) --to $@

# Checks on the synthesized and placed design
check-hooks: synth
	$(PYTHON) flow/checks/check_hooks.py $(RESULTS)/1_2_yosys.v

check-placed: $(PLACED_STAGE)
	$(MAKE) -f flow/flow.mk flow-check
	$(MAKE) -f flow/flow.mk flow-layout

check-revb: $(PLACED_STAGE)
	$(MAKE) -f flow/flow.mk flow-revb

early: $(PLACED_STAGE)
	signoff run $(CONFIG) --early $(RESULTS)/$(PLACED) --out build/signoff/early

# Shift a pattern through every scan chain
check-scan: place
	$(PYTHON) flow/checks/scan_shift/scan_shift.py $(RESULTS)/3_place.odb --build build/scan_shift/placed

checks: check-hooks check-placed check-revb

# What CI runs on every landing
ci:
	bash .ci/steps

# Build through GDS, then run the whole sign-off and the project's own checks. Each check runs
# even when another fails, and make fails if any did.
signoff: final
	$(MAKE) -k signoff-run signoff-checks four-state revb-signoff revb-checks

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-checks:
	$(MAKE) -k -f flow/flow.mk flow-final-checks flow-revb

# Hand-off views of both revisions, each read back by its own check
handoff:
	$(MAKE) -f flow/handoff.mk handoff

clean:
	rm -rf build/flow build/signoff

# Revision B: the metal-only ECO on the final layout, its checks and its sign-off
include flow/revb.mk
