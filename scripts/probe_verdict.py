#!/usr/bin/env python3
"""Verdict of the top bench's crossings run with the crossing probes bound in.

The probes (tb/lanier_fec_tb_probes.sv) check held crossing data over the
whole capture period, which the bench's ports cannot show; see the bench
notes, Crossing probes.

    probe_verdict.py --probes N LOG              the run must pass
    probe_verdict.py --probes N --fails PROBE LOG a bad input: the run must fail
                                                 and PROBE must report it

A run passes when the bench's verdict is BENCH PASS, the crossings run
reports N probes, at least one capture edge checked and no violation, and no
line reports an error. A bad input is seen to fail when the verdict is
BENCH FAIL and the probe instance named PROBE reports an error. A missing
log, verdict or probe line fails either way.
"""

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"crossings: (\d+) probes checked (\d+) capture edges, (\d+) violations$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
PROBE_ERROR = re.compile(r"^ERROR \[[ 0-9.]+ ns\] probe (\S+): ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probes", type=int, required=True, help="probe instances that the build must hold")
    parser.add_argument("--fails", metavar="PROBE", help="instance name of the probe that must report")
    parser.add_argument("log")
    args = parser.parse_args()

    path = pathlib.Path(args.log)
    if not path.is_file():
        return stop(f"missing log {path}")
    lines = path.read_text(errors="replace").splitlines()

    verdicts = [m.group(1) for m in (VERDICT.match(line) for line in lines) if m]
    summaries = [m for m in (SUMMARY.search(line) for line in lines) if m]
    reporting = [m.group(1) for m in (PROBE_ERROR.match(line) for line in lines) if m]
    errors = [line for line in lines if line.startswith("ERROR")]

    if len(verdicts) != 1:
        return stop(f"{len(verdicts)} bench verdicts in {path}, expected one")
    if len(summaries) != 1:
        return stop(f"{len(summaries)} probe summaries in {path}, expected one")
    instances, edges, violations = (int(x) for x in summaries[0].groups())
    if instances != args.probes:
        return stop(f"{instances} probes in the build, expected {args.probes}")
    if edges == 0:
        return stop("the probes checked no capture edge")

    if args.fails:
        # A bad input: the named probe must see it
        named = sorted({p for p in reporting if p.split(".")[-1] == args.fails})
        if verdicts[0] != "FAIL":
            return stop(f"the bad input {path} passed")
        if not named:
            return stop(f"the bad input failed, but probe {args.fails} reported nothing")
        print(f"crossing probes: bad input failed as it should, {violations} violations, "
              f"{args.fails} reported at {', '.join(named)}")
        return 0

    if verdicts[0] != "PASS" or violations or errors:
        for line in errors[:10]:
            print(line)
        return stop(f"bench {verdicts[0]}, {violations} probe violations, {len(errors)} error lines")
    print(f"crossing probes: PASS, {instances} probes checked {edges} capture edges, 0 violations")
    return 0


def stop(text):
    print(f"crossing probes: FAIL, {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
