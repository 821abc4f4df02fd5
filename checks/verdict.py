# ===========================================================================
# verdict.py
# Pass and fail lines and tool runs of the own checks
# ===========================================================================

import subprocess
import sys


class Verdict:
    """Items of one check, ending in 'NAME: N passed, M failed'."""

    def __init__(self, name):
        self.name    = name
        self.results = []

    def report(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
        self.results.append(passed)

    def finish(self):
        failed = self.results.count(False)
        print(f"{self.name}: {len(self.results) - failed} passed, {failed} failed")
        sys.exit(1 if failed or not self.results else 0)

    def cannot_run(self, reason):
        self.report(False, "run", reason)
        self.finish()

    def run(self, command, log, timeout, environment=None):
        """Runs a tool into its log; a failure or time-out ends the check."""
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                        timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            self.cannot_run(f"{command[0]} did not finish in {timeout} s, see {log}")
        if status != 0:
            self.cannot_run(f"{command[0]} exited with {status}, see {log}")
