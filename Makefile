# ----------------------------------------------------------------------------
# Makefile
# Tests, models, flow stages, views and sign-off
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG   = signoff/pewaukee_rtwt.toml

.PHONY: all test bench model check signoff views clean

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

# The flow ends at detailed placement for now, so the layout, timing and deck
# checks fail until the clock tree, routing and GDS stages exist
signoff: place
	signoff run $(CONFIG) --out build/signoff/full
	scripts/xcheck.sh build/flow/1_synth.v

clean:
	rm -rf build/flow build/bench build/signoff
