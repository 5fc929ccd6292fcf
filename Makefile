# ----------------------------------------------------------------------------
# Makefile
# Tests, models, flow stages, views and sign-off
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG   = signoff/pewaukee_rtwt.toml
# Flags for the command in make signoff: SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the same run
SIGNOFF_FLAGS ?=

.PHONY: all test bench model check signoff clock-report clean

all: place

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

test:
	$(PYTHON) -m pytest -q tests

bench:
	tb/run.sh

include model/murphi/model.mk
include model/murphi/recon_pipe.mk

# Both pipeline models run under one target
model: model-recon

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every landing: model tests, lock, design rules, bench and mutants, then the
# flow through global placement with early sign-off and the floorplan check
check:
	scripts/check.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole flow to GDS and the views, then the command and the project's own
# scripts. Every step runs even when an earlier check fails, and the target
# fails if any of them did.
signoff: gds views build/flow/6_eco_final.spef
	mkdir -p build/flow/logs; status=0; \
	$(call timed,signoff) signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	CLOCK_SPEF_SLOW=build/flow/6_eco_final.spef CLOCK_SPEF_FAST=build/flow/6_eco_final.spef \
	    $(call timed,clock_report) scripts/clock_report.sh build/flow/final.odb || status=1; \
	$(call timed,check_floorplan) openroad -python -exit scripts/check_floorplan.py build/flow/final.odb || status=1; \
	$(call timed,scan_shift) scripts/scan_shift.sh build/flow/final.odb || status=1; \
	$(call timed,xcheck) scripts/xcheck.sh build/flow/1_synth.v || status=1; \
	exit $$status

# doc/clock_report.rst from the final database, for the run named by
# CLOCK_RUN (make clock-report CLOCK_RUN=run10). CLOCK_DB and CLOCK_SPEF take
# the database and its SPEF from another build. The document is written even
# when a limit is missed, and the target then fails.
CLOCK_DB        ?= build/flow/final.odb
CLOCK_SPEF      ?= build/flow/6_eco_final.spef
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)

clock-report:
	CLOCK_RUN='$(CLOCK_RUN)' CLOCK_RST=doc/clock_report.rst \
	CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	    scripts/clock_report.sh $(CLOCK_DB)

clean:
	rm -rf build/flow build/bench build/signoff
