# Pasodoble-SCA build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/pasodoble_sca.toml
FLOW := $(PYTHON) flow/scripts/run_flow.py
RESULTS := build/flow/results/asap7/pasodoble_sca/base
THREADS ?= 8

.PHONY: all ci bench mutants coverage function model model-test synth floorplan place cts \
        checks check-hooks check-placed check-revb early signoff clean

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

# Protocol models, outside CI (apt package rumur)
model:
	$(MAKE) -C model/murphi model

# Flow stages, rerun when their inputs' content changes
synth floorplan place cts:
	$(FLOW) --to $@

# Checks on the synthesized and placed design
check-hooks: synth
	$(PYTHON) flow/checks/check_hooks.py $(RESULTS)/1_2_yosys.v

check-placed: place
	$(MAKE) -f flow/flow.mk flow-check

check-revb: place
	$(MAKE) -f flow/flow.mk flow-revb

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

checks: check-hooks check-placed check-revb

# What CI runs on every landing
ci:
	bash .ci/steps

# Whole sign-off run on what the flow has built so far
signoff:
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/flow build/signoff
