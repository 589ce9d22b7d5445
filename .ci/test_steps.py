"""The CI steps of the Makefile (ci_steps), one test each, in their order.

Each test runs its make target with the output streamed (pytest -s), so that the
log of a failing step stands in CI's output. make ci runs this file.
"""
import subprocess

import pytest


def ci_steps():
    result = subprocess.run(["make", "--no-print-directory", "-s", "ci-steps"],
                            capture_output=True, text=True, check=True)
    steps = result.stdout.split()
    if not steps:
        raise RuntimeError("the Makefile names no CI step")
    return steps


@pytest.mark.parametrize("step", ci_steps())
def test_step(step):
    result = subprocess.run(["make", "--no-print-directory", step])
    assert result.returncode == 0, f"make {step} exited with {result.returncode}"
