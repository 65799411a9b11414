#!/usr/bin/env python3
"""Launch-to-capture clock skew on the worst setup or hold paths.

    path_skew.py --odb DB --spef SPEF --corner slow|fast --delay max|min
                 [--count 20] --work DIR

Runs scripts/path_skew.tcl (one corner loaded, the functional SDC) and
reads its full-clock report: for each path, the start and end points,
the slack, the clock's network delay at the launching and at the
capturing register, and their difference (capture minus launch, which
helps setup and hurts hold). Bounds of clock crossings (set_max_delay
-ignore_clock_latency) are left out, since they have no clock delays; a
report with fewer register paths than asked, or another path without
both clock delays, is an error.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def fail(message):
    print(f"path_skew: FAIL {message}")
    sys.exit(1)


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
        delays = re.findall(r"^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)", block, re.M)
        if not end or not slack:
            fail(f"unparsed path from {start}")
        if len(delays) != 2:
            # A bound from set_max_delay -ignore_clock_latency (a clock
            # crossing) has no clock delays: it is not a register pair.
            if "max_delay" in block or "min_delay" in block:
                continue
            # A port's path has one register: it is not a register pair.
            if "input external delay" in block or "output external delay" in block:
                continue
            fail(f"no launch and capture clock delay on the path from {start} to {end.group(1)}")
        crpr = re.search(r"^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism", block, re.M)
        paths.append(dict(start=start, end=end.group(1), slack=float(slack.group(1)),
                          launch=float(delays[0]), capture=float(delays[1]),
                          crpr=float(crpr.group(1)) if crpr else 0.0))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--delay", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, f"paths_{args.delay}_{args.corner}.rpt")
    if not (args.reuse and os.path.exists(report)):
        env = dict(os.environ, MHE_ODB=os.path.abspath(args.odb), MHE_SPEF=os.path.abspath(args.spef),
                   MHE_CORNER=args.corner, MHE_DELAY=args.delay, MHE_COUNT=str(args.count),
                   MHE_REPORT=report, MHE_ROOT=ROOT)
        log = os.path.join(args.work, f"paths_{args.delay}_{args.corner}.log")
        with open(log, "w") as stream:
            code = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit",
                                    os.path.join(HERE, "path_skew.tcl")], env=env, stdout=stream,
                                   stderr=subprocess.STDOUT)
        if code != 0 or "MHE-PATHS done" not in open(log).read():
            fail(f"the timer's session did not finish (see {log})")
    paths = sorted(parse(open(report).read()), key=lambda p: p["slack"])[:args.count]
    if len(paths) < args.count:
        fail(f"{len(paths)} paths in the report, {args.count} asked")
    kind = "setup" if args.delay == "max" else "hold"
    print(f"{kind} at {args.corner}: {len(paths)} worst paths, one per endpoint (ps)")
    print("launch and capture: clock network delay with the SDC's derates; crpr: the common path's")
    print("pessimism as added to the required time; skew = capture - launch + crpr")
    print(f"{'slack':>7s} {'launch':>7s} {'capture':>7s} {'crpr':>6s} {'skew':>6s}  startpoint -> endpoint")
    for p in paths:
        p["skew"] = p["capture"] - p["launch"] + p["crpr"]
        print(f"{p['slack']:7.1f} {p['launch']:7.1f} {p['capture']:7.1f} {p['crpr']:6.1f} {p['skew']:6.1f}  "
              f"{p['start']} -> {p['end']}")
    skews = [p["skew"] for p in paths]
    print(f"skew: mean {sum(skews) / len(skews):.1f} ps, min {min(skews):.1f}, max {max(skews):.1f}")


if __name__ == "__main__":
    main()
