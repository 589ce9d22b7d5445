"""The CI steps of the Makefile, one test each, in the two lanes that make ci-lanes gives.

The lanes run side by side from the first test on, each step after the one before it in
its lane, whatever that gave. Each step writes build/ci/STEP.log, which its test prints
when the step ends, with the step's own wall time, so that a failing step's log stands
in CI's output. make ci runs this file.
"""
import subprocess
import threading
import time
from pathlib import Path

import pytest

LOG_DIR = Path("build/ci")


def ci_lanes():
    result = subprocess.run(["make", "--no-print-directory", "-s", "ci-lanes"],
                            capture_output=True, text=True, check=True)
    lanes = [line.split() for line in result.stdout.splitlines() if line.split()]
    if not lanes:
        raise RuntimeError("the Makefile names no CI step")
    return lanes


LANES = ci_lanes()
STEPS = [step for lane in LANES for step in lane]
ended = {step: threading.Event() for step in STEPS}
outcome = {}


def run_lane(steps):
    for step in steps:
        start = time.monotonic()
        try:
            with open(LOG_DIR / f"{step}.log", "w") as log:
                code = subprocess.run(["make", "--no-print-directory", step],
                                      stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            code = f"not started: {error}"
        outcome[step] = (code, time.monotonic() - start)
        ended[step].set()


@pytest.fixture(scope="session")
def lanes_running():
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    threads = [threading.Thread(target=run_lane, args=(lane,), daemon=True) for lane in LANES]
    for thread in threads:
        thread.start()
    yield
    for thread in threads:
        thread.join()


@pytest.mark.parametrize("step", STEPS)
def test_step(step, lanes_running):
    ended[step].wait()
    code, seconds = outcome[step]
    log = LOG_DIR / f"{step}.log"
    print(f"\n----- {step} -----")
    print(log.read_text(errors="replace") if log.exists() else f"no log at {log}")
    print(f"----- {step}: exit {code} after {seconds:.0f} s -----")
    assert code == 0, f"make {step} exited with {code}"
