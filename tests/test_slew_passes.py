"""Tests of flow/scripts/slew_passes.sh with a stand-in for openroad.

The stand-in plays eco_slew.tcl by writing the status line that the
scenario gives for each pass, and eco_apply.tcl and eco_fix.tcl by writing
the round's database, DEF and netlist. The tests read what the script
copies to the final database, which stages it runs, and its exit status.
"""

import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "slew_passes.sh"

STAND_IN = """#!/usr/bin/env bash
# Stand-in for openroad: -no_init -exit -log LOG SCRIPT
script=${@: -1}
build=$FLOW_BUILD
echo "$script $ECO_INPUT $ECO_PREFIX ${ECO_OUTPUT:-} ${ECO_VIOLATIONS:-} ${ECO_GUIDE:-}" >> "$build/calls.txt"
case "$script" in
  */eco_slew.tcl)
    pass=${ECO_PREFIX#6_slew}
    line=$(sed -n "${pass}p" "$build/scenario.txt")
    printf '%s\\n' "$line" > "$build/${ECO_PREFIX}_slew.txt"
    ;;
  */eco_apply.tcl)
    for ext in odb def v; do echo "$ECO_OUTPUT" > "$build/$ECO_OUTPUT.$ext"; done
    ;;
  */eco_fix.tcl)
    ;;
  *)
    exit 3
    ;;
esac
"""


def run(tmp_path, scenario):
    build = tmp_path / "build"
    (build / "logs").mkdir(parents=True)
    for ext in ("odb", "def", "v"):
        (build / f"6_eco3.{ext}").write_text("6_eco3\n")
    (build / "scenario.txt").write_text("\n".join(scenario) + "\n")
    stand_in = tmp_path / "openroad"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(0o755)
    env = dict(os.environ, FLOW_BUILD=str(build), OPENROAD=str(stand_in), ROUTE_ENV="")
    result = subprocess.run(
        [str(SCRIPT), "6_eco3", "reports/6_eco3_fix_drc.rpt", "6_eco3_fix.guide"],
        cwd=ROOT, env=env, capture_output=True, text=True, timeout=60)
    calls = (build / "calls.txt").read_text().splitlines() if (build / "calls.txt").exists() else []
    final = (build / "final.odb").read_text().strip() if (build / "final.odb").exists() else None
    return result, calls, final


def test_clean_input_becomes_final(tmp_path):
    result, calls, final = run(tmp_path, ["over 0 worst 0.0 splits 0"])
    assert result.returncode == 0, result.stderr
    assert final == "6_eco3"
    assert len(calls) == 1 and "eco_slew.tcl" in calls[0]


def test_split_is_routed_and_judged_again(tmp_path):
    result, calls, final = run(tmp_path, ["over 3 worst 330.1 splits 1",
                                          "over 0 worst 0.0 splits 0"])
    assert result.returncode == 0, result.stderr
    assert final == "6_slew1"
    scripts = [call.split()[0].rsplit("/", 1)[-1] for call in calls]
    assert scripts == ["eco_slew.tcl", "eco_apply.tcl", "eco_fix.tcl", "eco_slew.tcl"]
    assert calls[1].split()[1:] == ["6_eco3.odb", "6_slew1", "6_slew1",
                                    "reports/6_eco3_fix_drc.rpt", "6_eco3_fix.guide"]
    assert calls[3].split()[1:3] == ["6_slew1.odb", "6_slew2"]


def test_pins_within_margin_are_kept_after_the_last_pass(tmp_path):
    result, calls, final = run(tmp_path, ["over 1 worst 321.0 splits 1"] * 3
                               + ["over 0 worst 0.0 splits 2"])
    assert result.returncode == 0, result.stderr
    assert final == "6_slew3"
    assert sum("eco_apply.tcl" in call for call in calls) == 3


def test_pin_over_limit_without_split_fails(tmp_path):
    result, calls, final = run(tmp_path, ["over 2 worst 324.0 splits 0"])
    assert result.returncode != 0
    assert "over the limit" in result.stderr
    assert final is None


def test_pin_over_limit_after_last_pass_fails(tmp_path):
    result, calls, final = run(tmp_path, ["over 1 worst 325.0 splits 1"] * 4)
    assert result.returncode != 0
    assert final is None
    assert sum("eco_apply.tcl" in call for call in calls) == 3


@pytest.mark.parametrize("line", ["", "over 1 worst splits 0", "over -1 worst 3.0 splits 0",
                                  "over 0 worst 0.0 splits 0 extra"])
def test_status_not_understood_fails(tmp_path, line):
    result, calls, final = run(tmp_path, [line])
    assert result.returncode != 0
    assert final is None
