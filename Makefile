SHELL := /bin/bash
JOBS ?= 6

include flow/flow.mk
include formal/formal.mk
include eco/eco.mk

.PHONY: all ci bench mutants coverage four-state reset-split latency-retire early early-bank early-top model clean \
  check-floorplan check-floorplan-top scan-shift scan-shift-bank scan-shift-top

all: bank-place

# FUNCTION
bench:
	signoff run signoff/sbuf.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/sbuf.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run signoff/sbuf.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/coverage

four-state:
	bash scripts/four_state/run.sh

reset-split:
	env JOBS=$(JOBS) bash scripts/reset_split/run.sh

latency-retire:
	env JOBS=$(JOBS) bash scripts/latency_retire/run.sh

# PROTOCOL MODELS
model:
	$(MAKE) -C model model

# CONSTRAINTS BEFORE ROUTING
early: early-bank early-top

early-bank: bank-place
	signoff run signoff/sbuf_bank.toml -j $(JOBS) --early $(BANK)/place.odb --out build/signoff/early-sbuf_bank

early-top: top-synth
	signoff run signoff/sbuf.toml -j $(JOBS) --early $(FLOW_BUILD)/sbuf/synth.v --out build/signoff/early-sbuf

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# FLOORPLAN AND SCAN TARGETS
check-floorplan: bank-place
	env LEVEL=sbuf_bank DATABASE=$(BANK)/place.odb FLOW_SETTINGS=flow/flow.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: top-place
	env LEVEL=sbuf DATABASE=$(TOP)/place.odb FLOW_SETTINGS=flow/flow.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# OWN CHECKS
# Every script runs even after another has failed, and the target fails if
# any of them did. Inputs default to the sign-off runs of both levels.
CHECKS_STA = flat_timing clock_skew clock_slew vt_mix
CHECKS_OPENROAD = partition_floorplan

.PHONY: checks

checks:
	@mkdir -p build/checks; failed=""; \
	for check in $(CHECKS_STA) $(CHECKS_OPENROAD); do \
	  tool=sta; \
	  if [[ " $(CHECKS_OPENROAD) " == *" $$check "* ]]; then tool=openroad; fi; \
	  echo "== $$check"; \
	  env CHECK_THREADS=$(JOBS) $$tool -no_init -no_splash -exit scripts/checks/$$check.tcl 2>&1 \
	    | tee build/checks/$$check.log; \
	  if [ $${PIPESTATUS[0]} -ne 0 ]; then failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# METAL SPACING AT EVERY EDGE
# The least M1 to M3 gap on the whole layout of each level, short edges
# included, which the sign-off deck leaves out (scripts/checks/metal_space.py).
# metal-space-cases shows that the check fails on a gap beside a via pad's
# short side and passes on the same pad at the least gap.
PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: metal-space metal-space-bank metal-space-top metal-space-eco metal-space-cases

metal-space: metal-space-bank metal-space-top metal-space-eco

metal-space-bank: bank-finish
	$(PYTHON) scripts/checks/metal_space.py build/metal_space/sbuf_bank $(BANK)/final.gds

metal-space-top: top-finish
	$(PYTHON) scripts/checks/metal_space.py build/metal_space/sbuf $(TOP)/final.gds

metal-space-eco: eco-finish
	$(PYTHON) scripts/checks/metal_space.py build/metal_space/sbuf_eco $(ECO)/final.gds

metal-space-cases:
	@rm -rf build/metal_space/cases && mkdir -p build/metal_space/cases && \
	for case in pad_gap pad_clear; do \
	  $(PYTHON) scripts/checks/metal_space_case.py tests/cases/metal_space_$$case.txt \
	    build/metal_space/cases/$$case.gds || exit 1; \
	done; \
	$(PYTHON) scripts/checks/metal_space.py build/metal_space/cases build/metal_space/cases/pad_gap.gds \
	  > build/metal_space/cases/pad_gap.log; rc=$$?; cat build/metal_space/cases/pad_gap.log; \
	if [ $$rc -ne 1 ] || ! grep -q '^metal_space_pad_gap M3.S.1 least gap 18 nm: 1 markers' build/metal_space/cases/pad_gap.log; then \
	  echo "metal-space-cases: the gap case did not fail with its one M3.S.1 marker"; exit 1; \
	fi; \
	$(PYTHON) scripts/checks/metal_space.py build/metal_space/cases build/metal_space/cases/pad_clear.gds || \
	  { echo "metal-space-cases: the clear case failed"; exit 1; }; \
	echo "metal-space-cases passed"

# SUPPLY SHAPES AGAINST THE ROUTING TRACKS
# Track pieces on M3 and M4 that come within the least gap of a supply shape
# of the partition's grid without overlapping it (a count, not a check).
.PHONY: supply-tracks-bank
supply-tracks-bank: bank-pdn
	mkdir -p build/supply_tracks && \
	env ODB=$(BANK)/pdn.odb OUT=build/supply_tracks/sbuf_bank.txt \
	  openroad -no_init -exit scripts/supply_tracks/dump.tcl && \
	$(PYTHON) scripts/supply_tracks/count.py build/supply_tracks/sbuf_bank.txt

# SCAN SHIFT
# On the final netlists, since the tree stage groups each chain by clock leaf.
# The chain lengths come from the stitch reports and do not change. The top's
# chains 0 to 15 run through the partition's netlist. Both levels can run side
# by side with -j 2.
scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: bank-finish
	env FLOW_HOME=$(FLOW_HOME) LEVEL=sbuf_bank NETLIST=$(BANK)/final.v \
	  CHAIN_REPORT=$(BANK)/reports/scan_chains.rpt WORK=build/scan_shift/sbuf_bank \
	  tclsh scripts/scan_shift/scan_shift.tcl

scan-shift-top: bank-finish top-finish
	env FLOW_HOME=$(FLOW_HOME) LEVEL=sbuf NETLIST=$(TOP)/final.v \
	  CHAIN_REPORT=$(TOP)/reports/scan_chains.rpt \
	  PARTITION_NETLIST=$(BANK)/final.v PARTITION_REPORT=$(BANK)/reports/scan_chains.rpt \
	  WORK=build/scan_shift/sbuf tclsh scripts/scan_shift/scan_shift.tcl

# SIGN-OFF
# Outside CI. Both levels are built to GDS, the sign-off command judges each,
# and the own scripts run on its outputs. Every step runs even after another
# has failed, and the target fails if any did.
.PHONY: signoff signoff-bank signoff-top

signoff-bank: bank-views
	signoff run signoff/sbuf_bank.toml -j $(JOBS) --out build/signoff/sbuf_bank

signoff-top: top-finish
	signoff run signoff/sbuf.toml -j $(JOBS) --out build/signoff/sbuf

signoff:
	@failed=""; \
	for step in signoff-bank signoff-top checks metal-space scan-shift four-state signoff-eco; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# HAND-OFF VIEWS
include flow/handoff.mk
