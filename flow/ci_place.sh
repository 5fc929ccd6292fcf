#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_place.sh
# Flow to global placement, early sign-off and floorplan check
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The stages stop on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro and a supply that does not reach every macro
# and tap. The global target ends with the scan chains stitched.
make global

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

signoff run signoff/pewaukee_rtwt.toml --early build/flow/3_stitch.odb --out build/signoff-early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

openroad -python -exit scripts/check_floorplan.py build/flow/3_stitch.odb
