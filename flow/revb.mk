# Revision B, run from the project's root

PYTHON ?= python3
PYTHON_EXE ?= python3
DESIGN := pasodoble_sca

# Revision A's final layout, and the sources that the patch is made against
REVB_BASE ?= build/flow/results/asap7/$(DESIGN)/base
REVB_RTL_SOURCE ?= rtl
REVB_BENCH_PATCH ?= eco/tb_revb.patch

# Outputs, each in a work folder of its own
REVB_DIR ?= build/revb
REVB_WORK := $(abspath $(REVB_DIR))/flow
REVB_RESULTS := $(REVB_WORK)/results/asap7/$(DESIGN)/revb
REVB_LOGS := $(REVB_WORK)/logs/asap7/$(DESIGN)/revb
REVB_SYNTH := $(abspath $(REVB_DIR))/synth
REVB_NETLIST := $(REVB_SYNTH)/results/asap7/$(DESIGN)/base/1_2_yosys.v
REVB_CONFIG ?= signoff/$(DESIGN)_revb.toml
REVB_REROUTE := $(REVB_RESULTS)/6_0_revb_reroute.txt
REVB_ROUTE_ALL ?= 0

# Detailed routing takes a shared lock, since only one may run on this machine at a time,
# and every openroad session waits for 12 GB of free memory once it holds the lock
REVB_ROUTE_LOCK ?= build/route.lock
REVB_THREADS ?= 14
SIGNOFF_JOBS ?= 6
REVB_FREE_GB ?= 12
WAIT_FOR_MEMORY = until [ $$(free -g | awk '/^Mem:/ { print $$7 }') -ge $(REVB_FREE_GB) ]; do \
  echo "revb: waiting for $(REVB_FREE_GB) GB of free memory"; sleep 60; done
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_VARIANT=revb WORK_HOME=$(REVB_WORK) NUM_CORES=$(REVB_THREADS)

.PHONY: revb revb-rtl revb-patch revb-check-patch revb-bench revb-synth revb-eco-session revb-xor \
        revb-spares revb-macro-skew revb-clock-slew revb-scan revb-checks revb-signoff

revb: $(REVB_RESULTS)/6_final.gds

# Write the patch again from its edits, for when rtl/ has moved under it
revb-patch:
	$(PYTHON) eco/revb_rtl.py

revb-check-patch:
	$(PYTHON) eco/revb_rtl.py --check

# Patched copy of the RTL
revb-rtl: $(REVB_DIR)/rtl/patched

$(REVB_DIR)/rtl/patched: eco/revb_rtl.patch $(wildcard $(REVB_RTL_SOURCE)/*.sv)
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)
	cp -r $(REVB_RTL_SOURCE) $(REVB_DIR)/rtl
	patch -p1 --batch --forward -d $(REVB_DIR) -i $(abspath eco/revb_rtl.patch)
	touch $@

# Patched copy of the bench, and the design description that points at both copies
revb-bench: $(REVB_DIR)/tb/patched

$(REVB_DIR)/tb/patched: $(wildcard $(REVB_BENCH_PATCH)) $(wildcard tb/*.sv tb/*.svh)
	@test -f $(REVB_BENCH_PATCH) || { echo "revb: no bench patch at $(REVB_BENCH_PATCH)"; exit 1; }
	rm -rf $(REVB_DIR)/tb
	mkdir -p $(REVB_DIR)
	cp -r tb $(REVB_DIR)/tb
	patch -p1 --batch --forward -d $(REVB_DIR) -i $(abspath $(REVB_BENCH_PATCH))
	touch $@

$(REVB_DIR)/design.json: design.json $(REVB_DIR)/rtl/patched
	$(PYTHON) eco/revb_design.py design.json $(REVB_DIR) > $@

# Synthesize the patched RTL with the project's settings
revb-synth: $(REVB_NETLIST)

$(REVB_NETLIST): $(REVB_DIR)/rtl/patched
	$(WAIT_FOR_MEMORY)
	$(PYTHON) flow/scripts/run_flow.py --to synth WORK_HOME=$(REVB_SYNTH) NUM_CORES=$(REVB_THREADS) \
	  VERILOG_FILES="$(addprefix $(abspath $(REVB_DIR))/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

# Spare-cell ECO on revision A's final database, written as the fill stage of the revb variant.
# The final report and the GDS then come from the flow's own steps. Before the first attempt,
# eco_pin_contacts.py lists the nets whose wires meet a scan flop's strip pin across a routing-cell
# line from its access point, as the timing ECO does, and their wires come off too: on the seventh
# closure pass's final database the first attempt without that list stopped on DRT-1231 at a scan
# enable pin. A detailed routing that stops on pins without access is run again with their nets'
# wires taken off too, and the third attempt takes every net's wires off and routes the whole
# layout again from its guides.
$(REVB_RESULTS)/6_1_fill.odb: $(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.sdc flow/scripts/revb_eco.tcl \
                              flow/scripts/eco_pin_contacts.py
	mkdir -p $(REVB_RESULTS) $(REVB_LOGS)
	cp $(REVB_BASE)/6_final.sdc $(REVB_RESULTS)/6_1_fill.sdc
	cp $(REVB_BASE)/6_final.sdc $(REVB_RESULTS)/6_final.sdc
	if [ $(REVB_BASE)/6_final.odb -nt $(REVB_REROUTE) ]; then rm -f $(REVB_REROUTE); fi
	if [ ! -f $(REVB_REROUTE) ]; then \
	  openroad -python -exit flow/scripts/eco_pin_contacts.py $(REVB_BASE)/6_final.odb --append $(REVB_REROUTE); fi
	for attempt in 1 2 3; do \
	  flock $(REVB_ROUTE_LOCK) $(MAKE) --no-print-directory -f flow/revb.mk revb-eco-session \
	    REVB_ATTEMPT=$$attempt REVB_ROUTE_ALL=$$([ $$attempt = 3 ] && echo 1 || echo 0); \
	  log=$(REVB_LOGS)/6_0_revb_eco_$$attempt.log; \
	  if grep -q "^revb_eco: done" $$log; then exit 0; fi; \
	  grep -o "Pin [^ ]* does not have access point" $$log | cut -d" " -f2 >> $(REVB_REROUTE); \
	  grep -q "does not have access point" $$log || exit 1; \
	  echo "revb: attempt $$attempt stopped on pins without access, routing again"; \
	done; exit 1

# One ECO session, run under the routing lock
revb-eco-session:
	$(WAIT_FOR_MEMORY)
	REVB_START=$(abspath $(REVB_BASE))/6_final.odb REVB_ROUTE_ALL=$(REVB_ROUTE_ALL) $(REVB_ORFS) run \
	  RUN_SCRIPT=$(abspath flow/scripts/revb_eco.tcl) RUN_LOG_NAME_STEM=6_0_revb_eco_$(REVB_ATTEMPT)

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_1_fill.odb
	$(WAIT_FOR_MEMORY)
	$(REVB_ORFS) do-6_report do-gds

# Layer comparison with revision A below M1, and the spare-cell report
revb-xor: $(REVB_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/checks/layer_xor.py $(REVB_BASE)/6_final.gds $< --work $(REVB_DIR)/xor

revb-spares: $(REVB_RESULTS)/6_final.gds
	$(PYTHON) flow/checks/spare_clocks.py $(REVB_RESULTS)/6_final.odb --report $(REVB_DIR)/spare_clocks.txt
	openroad -python -exit flow/checks/spare_report.py $(REVB_BASE)/6_final.odb --revb $(REVB_RESULTS)/6_final.odb \
	  --clocks $(REVB_DIR)/spare_clocks.txt --report $(REVB_DIR)/spare_report.txt

# The project's own clock checks and a scan shift on revision B's final layout. Revision B
# cannot change a cell, but its routing is new, so the SRAM clock offset and the clock-tree
# slew are read again on its own extraction.
revb-macro-skew: $(REVB_RESULTS)/6_final.gds
	openroad -python -exit flow/checks/check_macro_skew.py $(REVB_RESULTS)/6_final.odb

revb-clock-slew: $(REVB_RESULTS)/6_final.gds
	openroad -python -exit flow/checks/check_clock_slew.py $(REVB_RESULTS)/6_final.odb

revb-scan: $(REVB_RESULTS)/6_final.gds
	$(PYTHON) flow/checks/scan_shift/scan_shift.py $(REVB_RESULTS)/6_final.odb --build $(REVB_DIR)/scan_shift

revb-checks: revb-check-patch revb-xor revb-spares revb-macro-skew revb-clock-slew revb-scan

# Sign-off of revision B, with the same limits as revision A. Without the bench patch, the
# design and bench checks fail on the missing bench.
revb-signoff: revb $(REVB_NETLIST) $(REVB_DIR)/design.json $(if $(wildcard $(REVB_BENCH_PATCH)),$(REVB_DIR)/tb/patched)
	signoff run $(REVB_CONFIG) -D revb=$(REVB_DIR) -D base=$(REVB_BASE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
