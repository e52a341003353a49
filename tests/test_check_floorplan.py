import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_pin_on_wrong_side_fails_the_floorplan_check():
    # The target builds the flow through the scan stitch if needed, moves
    # hit_valid to the east edge, and passes only if the check then fails
    # with that port named.
    run = subprocess.run(["make", "-s", "check-floorplan-fault"], cwd=ROOT, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "hit_valid lies on the east edge" in run.stdout


def test_cut_scan_chain_fails_the_floorplan_check():
    # The same target also cuts one scan link and passes only if the check
    # then reports a broken chain.
    run = subprocess.run(["make", "-s", "check-floorplan-fault"], cwd=ROOT, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "breaks after" in run.stdout
