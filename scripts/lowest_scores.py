#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lowest_scores.py: worst bench score of each check over draws
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# points that every score must keep from its limit unless it reached 100%
MARGIN = 5

SCORE = re.compile(r"^score: (?P<what>.*): (?P<count>\d+) elements, "
                   r"decisions (?P<decided>\d+)% \(at least (?P<decided_limit>\d+)%\), "
                   r"hypotheses (?P<hypotheses>\d+)% \(at least (?P<hypotheses_limit>\d+)%\)$")
POOR = re.compile(r"^score: (?P<what>.*): (?P<count>\d+) elements, "
                  r"decisions (?P<decided>\d+)% \(uncancelled, at most (?P<decided_limit>\d+)%\)$")
LOG_NAME = re.compile(r"^test=(?P<tests>.*),seed=(?P<draw>\d+)$")


class Check:

    def __init__(self, run, what, poor):
        self.run = run
        self.what = what
        self.poor = poor
        self.counts = set()
        self.draws = 0
        self.decided = []
        self.hypotheses = []
        self.decided_limit = None
        self.hypotheses_limit = None

    def add(self, match):
        self.counts.add(int(match["count"]))
        self.draws += 1
        self.decided.append(int(match["decided"]))
        self.decided_limit = int(match["decided_limit"])
        if not self.poor:
            self.hypotheses.append(int(match["hypotheses"]))
            self.hypotheses_limit = int(match["hypotheses_limit"])

    # Distance of the worst draw from the limit; a score that stayed at 100% has none
    def margin(self):
        if self.poor:
            return self.decided_limit - max(self.decided)
        margins = [min(scores) - limit
                   for scores, limit in ((self.decided, self.decided_limit),
                                         (self.hypotheses, self.hypotheses_limit))
                   if min(scores) < 100]
        return min(margins, default=None)

    def row(self):
        counts = "/".join(str(count) for count in sorted(self.counts))
        if self.poor:
            worst = f"decisions {max(self.decided):3d}% <= {self.decided_limit:3d}%"
        else:
            worst = (f"decisions {min(self.decided):3d}% >= {self.decided_limit:3d}%   "
                     f"hypotheses {min(self.hypotheses):3d}% >= {self.hypotheses_limit:3d}%")
        margin = self.margin()
        margin_text = "-" if margin is None else str(margin)
        return f"{self.run:22s} {self.what[:66]:66s} {counts:>14s} {self.draws:5d}   {worst:48s} {margin_text:>6s}"


def main():
    parser = argparse.ArgumentParser(description="Worst score of each bench check over the logs of a folder")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    logs = sorted(arguments.folder.glob("test=*.log"))
    if not logs:
        print(f"FAIL draws: no log in {arguments.folder}")
        sys.exit(1)

    checks = {}
    failed = []
    draws = set()
    for log in logs:
        name = LOG_NAME.match(log.stem)
        if not name:
            continue
        draws.add(int(name["draw"]))
        lines = log.read_text(errors="replace").splitlines()
        if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("ERROR") for line in lines):
            failed.append(log)
        for line in lines:
            match = SCORE.match(line) or POOR.match(line)
            if not match:
                continue
            poor = match.re is POOR
            key = (name["tests"], match["what"], poor)
            if key not in checks:
                checks[key] = Check(name["tests"], match["what"], poor)
            checks[key].add(match)

    # Table
    print(f"{'run':22s} {'check':66s} {'elements':>14s} {'draws':>5s}   {'worst draw and limit':48s} {'margin':>6s}")
    for check in checks.values():
        print(check.row())
    print(f"{len(logs)} logs, draws {min(draws)} to {max(draws)}, {len(checks)} checks")

    # Verdict
    close = [check for check in checks.values() if check.margin() is not None and check.margin() < MARGIN]
    for log in failed:
        print(f"FAIL draws: {log.name} did not pass")
    for check in close:
        print(f"FAIL draws: {check.run}: {check.what}: within {MARGIN} points of its limit")
    if not checks:
        print("FAIL draws: no score in the logs")
    if failed or close or not checks:
        sys.exit(1)
    print("PASS draws: every run passed, and every score kept its margin")


if __name__ == "__main__":
    main()
