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
    call=$(grep -c "eco_slew.tcl" "$build/calls.txt")
    line=$(sed -n "${call}p" "$build/scenario.txt")
    status=${line%%|*}
    printf '%s\\n' "${status% }" > "$build/${ECO_PREFIX}_slew.txt"
    slack=5.00
    hold=4.00
    if [[ $line == *"|"* ]]; then
      read -r slack hold <<< "${line#*|}"
    fi
    mkdir -p "$build/reports"
    printf 'worst slack max %s\\ntns max 0.00\\nworst slack min %s\\ntns min 0.00\\n' \\
      "$slack" "$hold" > "$build/reports/${ECO_PREFIX}_before.rpt"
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


# The third round's own report of its input's extraction, as eco_skew.tcl
# writes it
BEFORE = "worst slack max {}\ntns max 0.00\nworst slack min {}\ntns min 0.00\n"
PREVIOUS = ["reports/6_eco3_before.rpt", "6_eco2", "reports/6_eco2_fix_drc.rpt", "6_eco2_fix.guide"]


def run(tmp_path, scenario, before=None, missing_before=False):
    """Runs the script on 6_eco3; a scenario line is a pass's status, with
    its input's setup and hold slack after a '|'. With before, a text or a
    (setup, hold) pair, the script also gets the third round's report and
    6_eco2; with missing_before, it gets them without the report."""
    build = tmp_path / "build"
    (build / "logs").mkdir(parents=True)
    (build / "reports").mkdir()
    for name in ("6_eco3", "6_eco2"):
        for ext in ("odb", "def", "v"):
            (build / f"{name}.{ext}").write_text(f"{name}\n")
    (build / "scenario.txt").write_text("\n".join(scenario) + "\n")
    arguments = ["6_eco3", "reports/6_eco3_fix_drc.rpt", "6_eco3_fix.guide"]
    if before is not None or missing_before:
        if before is not None:
            text = before if isinstance(before, str) else BEFORE.format(*before)
            (build / "reports" / "6_eco3_before.rpt").write_text(text)
        arguments += PREVIOUS
    stand_in = tmp_path / "openroad"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(0o755)
    env = dict(os.environ, FLOW_BUILD=str(build), OPENROAD=str(stand_in), ROUTE_ENV="")
    result = subprocess.run(
        [str(SCRIPT)] + arguments,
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


def inputs(calls):
    return [call.split()[1] for call in calls if "eco_slew.tcl" in call]


def test_round_worse_on_setup_is_dropped(tmp_path):
    # run33: the third round's repeaters took a path from +7.07 ps to -32.92 ps
    result, calls, final = run(tmp_path, ["over 0 worst 0.0 splits 0 | -32.92 3.97",
                                          "over 0 worst 0.0 splits 0 | 7.07 3.97"],
                               before=(7.07, 3.97))
    assert result.returncode == 0, result.stderr
    assert final == "6_eco2"
    assert inputs(calls) == ["6_eco3.odb", "6_eco2.odb"]
    assert "dropped" in result.stdout


def test_round_worse_on_hold_below_zero_is_dropped(tmp_path):
    result, calls, final = run(tmp_path, ["over 0 worst 0.0 splits 0 | 9.00 -1.20",
                                          "over 0 worst 0.0 splits 0 | 7.07 3.97"],
                               before=(7.07, 3.97))
    assert result.returncode == 0, result.stderr
    assert final == "6_eco2"


def test_round_better_on_setup_is_kept(tmp_path):
    # run31: the third round took setup from -22.60 ps to +5.22 ps
    result, calls, final = run(tmp_path, ["over 0 worst 0.0 splits 0 | 5.22 4.40"],
                               before=(-22.60, 4.69))
    assert result.returncode == 0, result.stderr
    assert final == "6_eco3"
    assert inputs(calls) == ["6_eco3.odb"]


def test_hold_lower_but_positive_is_kept(tmp_path):
    result, calls, final = run(tmp_path, ["over 0 worst 0.0 splits 0 | 7.50 2.10"],
                               before=(7.07, 3.97))
    assert result.returncode == 0, result.stderr
    assert final == "6_eco3"


def test_dropped_round_splits_route_from_the_previous_database(tmp_path):
    result, calls, final = run(tmp_path, ["over 0 worst 0.0 splits 0 | -32.92 3.97",
                                          "over 2 worst 324.0 splits 1 | 7.07 3.97",
                                          "over 0 worst 0.0 splits 0 | 7.00 3.90"],
                               before=(7.07, 3.97))
    assert result.returncode == 0, result.stderr
    assert final == "6_slew1"
    apply = [call for call in calls if "eco_apply.tcl" in call]
    assert len(apply) == 1
    assert apply[0].split()[1:] == ["6_eco2.odb", "6_slew1", "6_slew1",
                                    "reports/6_eco2_fix_drc.rpt", "6_eco2_fix.guide"]
    # the passes after the drop judge only slew, not the round again
    assert inputs(calls) == ["6_eco3.odb", "6_eco2.odb", "6_slew1.odb"]


@pytest.mark.parametrize("text", [None, "", "worst slack max\nworst slack min 3.97\n",
                                  "worst slack max 7.07\n"])
def test_round_report_missing_or_not_understood_fails(tmp_path, text):
    # None: the arguments name the report, but the round did not write it
    result, calls, final = run(tmp_path, ["over 0 worst 0.0 splits 0 | 7.07 3.97"] * 2,
                               before=text, missing_before=text is None)
    assert result.returncode != 0
    assert "slack report" in result.stderr
    assert final is None
