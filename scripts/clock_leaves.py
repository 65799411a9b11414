#!/usr/bin/env python3
"""Clock tree leaves of a placed or routed mhe database.

Runs scripts/clock_report.tcl on a database (arrival at every register
clock pin at SS and FF, the port interfaces of each register, and the
leaf net, driver and span of each sink) and prints:

  - per clock, mean and spread (standard deviation, min to max) of the
    insertion at the registers and SRAMs;
  - the leaf nets: how many, their span (half perimeter of the pins'
    locations), the largest, and those over the span limit;
  - for each port interface, its leaves, the arrival at each leaf's
    driver input (the tree above the leaf) and at its registers;
  - for each register named with --register, its leaf.

    clock_leaves.py --odb DB --work DIR [--spef slow=F fast=F] [--register NAME ...]

The tables are kept in DIR (arrivals.tsv, leaves.tsv, clock.log); with
--reuse, existing tables are read again instead of rerunning the timer.
A table that is missing or has an unparsed line ends the script with an
error, never with an empty result.
"""

import argparse
import math
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SPAN_LIMIT_UM = 40.0


def fail(message):
    print(f"clock_leaves: FAIL {message}")
    sys.exit(1)


def run_timer(args):
    os.makedirs(args.work, exist_ok=True)
    env = dict(os.environ)
    env.update(MHE_ODB=os.path.abspath(args.odb), MHE_FLOW=os.path.join(ROOT, "flow"),
               MHE_ARRIVALS=os.path.join(args.work, "arrivals.tsv"),
               MHE_LEAVES=os.path.join(args.work, "leaves.tsv"),
               MHE_SPEF=" ".join(args.spef or []))
    env.pop("MHE_INJECT", None)
    with open(os.path.join(args.work, "clock.log"), "w") as log:
        code = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit",
                                os.path.join(HERE, "clock_report.tcl")], env=env, stdout=log,
                               stderr=subprocess.STDOUT)
    text = open(os.path.join(args.work, "clock.log")).read()
    if code != 0 or "MHE-CLOCK done" not in text or "MHE-CLOCK leaves written" not in text:
        fail(f"the timer's session did not finish (see {args.work}/clock.log)")


def read_tables(work):
    arrivals, sinks, nets = {}, {}, {}
    for name in ("arrivals.tsv", "leaves.tsv"):
        if not os.path.exists(os.path.join(work, name)):
            fail(f"no {name} in {work}")
    for line in open(os.path.join(work, "arrivals.tsv")):
        f = line.split()
        if len(f) != 8 or f[0] != "sink":
            fail("unparsed arrival line: " + line.strip()[:80])
        kind, clock, slow, fast, gate, interfaces, pin = f[1:]
        if "none" in (slow, fast):
            fail(f"no arrival at {pin}")
        arrivals[pin] = dict(kind=kind, clock=clock, slow=float(slow), fast=float(fast), gate=gate,
                             interfaces=[] if interfaces == "-" else interfaces.split(","))
    for line in open(os.path.join(work, "leaves.tsv")):
        f = line.split()
        if f and f[0] == "sink" and len(f) == 5:
            sinks[f[1]] = dict(net=f[2], x=float(f[3]), y=float(f[4]))
        elif f and f[0] == "net" and len(f) == 10:
            nets[f[1]] = dict(driver=f[2], master=f[3], x=float(f[4]), y=float(f[5]), pins=int(f[6]),
                              span=float(f[7]),
                              input_slow=None if f[8] == "none" else float(f[8]),
                              input_fast=None if f[9] == "none" else float(f[9]))
        else:
            fail("unparsed leaf line: " + line.strip()[:80])
    if not arrivals or not nets:
        fail("empty tables")
    return arrivals, sinks, nets


def stats(values):
    mean = sum(values) / len(values)
    sd = math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))
    return mean, sd, min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spef", nargs="*")
    parser.add_argument("--register", nargs="*", default=[])
    parser.add_argument("--reuse", action="store_true")
    args = parser.parse_args()
    if not (args.reuse and os.path.exists(os.path.join(args.work, "leaves.tsv"))):
        run_timer(args)
    arrivals, sinks, nets = read_tables(args.work)

    print(f"clock_leaves: {args.odb}")
    for clock in ("core_clk", "cfg_clk"):
        members = [p for p, a in arrivals.items() if a["clock"] == clock and a["kind"] != "gate"]
        if not members:
            fail(f"no register on {clock}")
        for corner in ("slow", "fast"):
            mean, sd, low, high = stats([arrivals[p][corner] for p in members])
            print(f"insertion {clock} {corner}: {len(members)} sinks, mean {mean:.1f} ps, "
                  f"sd {sd:.1f} ps, min {low:.1f}, max {high:.1f}, skew {high - low:.1f} ps")

    # Leaves: nets that clock at least one flop
    leaf_sinks = {}
    for pin, a in arrivals.items():
        if a["kind"] == "flop" and pin in sinks:
            leaf_sinks.setdefault(sinks[pin]["net"], []).append(pin)
    for clock in ("core_clk", "cfg_clk"):
        leaves = [n for n, pins in leaf_sinks.items() if arrivals[pins[0]]["clock"] == clock and n in nets]
        spans = sorted(((nets[n]["span"], n) for n in leaves), reverse=True)
        over = [s for s in spans if s[0] > SPAN_LIMIT_UM]
        print(f"leaves {clock}: {len(leaves)}, span mean {sum(s for s, _ in spans) / len(spans):.1f} um, "
              f"largest {spans[0][0]:.1f} um ({spans[0][1]}, driver {nets[spans[0][1]]['driver']} "
              f"{nets[spans[0][1]]['master']}), {len(over)} over {SPAN_LIMIT_UM:.0f} um")
        for span, name in over[:12]:
            pins = leaf_sinks[name]
            spare = sum(1 for p in pins if p.startswith("spare_"))
            print(f"  over: {name} {span:.1f} um, {len(pins)} flops ({spare} spare), driver "
                  f"{nets[name]['driver']} at {nets[name]['x']:.1f} {nets[name]['y']:.1f}")

    # Spare flops' leaves
    spare_leaves = sorted({sinks[p]["net"] for p in arrivals if p.startswith("spare_") and p in sinks})
    if spare_leaves:
        spans = [nets[n]["span"] for n in spare_leaves if n in nets]
        print(f"spare flops on {len(spare_leaves)} leaves, span max {max(spans):.1f} um, "
              f"mean {sum(spans) / len(spans):.1f} um")

    # Port interfaces: the tree above each leaf, and the leaf itself
    interfaces = sorted({i for a in arrivals.values() for i in a["interfaces"]})
    for interface in interfaces:
        for clock in ("core_clk", "cfg_clk"):
            pins = [p for p, a in arrivals.items() if interface in a["interfaces"] and a["clock"] == clock]
            if not pins:
                continue
            by_leaf = {}
            for p in pins:
                by_leaf.setdefault(sinks[p]["net"] if p in sinks else "-", []).append(p)
            values = [arrivals[p]["slow"] for p in pins]
            print(f"interface {interface} {clock}: {len(pins)} registers on {len(by_leaf)} leaves, "
                  f"SS {min(values):.1f} to {max(values):.1f} ps (spread {max(values) - min(values):.1f})")
            rows = []
            for net, members in by_leaf.items():
                info = nets.get(net, {})
                arr = [arrivals[p]["slow"] for p in members]
                rows.append((sum(arr) / len(arr), net, info, members, arr))
            for mean, net, info, members, arr in sorted(rows):
                top = info.get("input_slow")
                print(f"  {net:40s} {info.get('driver', '-'):28s} {info.get('master', '-'):20s} "
                      f"in {top if top is not None else float('nan'):6.1f} leaf "
                      f"{(mean - top) if top is not None else float('nan'):5.1f} at "
                      f"{min(arr):6.1f}-{max(arr):6.1f} ps, {len(members)} of {len(leaf_sinks.get(net, []))} "
                      f"flops, span {info.get('span', float('nan')):.1f} um")

    for name in args.register:
        pins = [p for p in arrivals if name in p]
        if not pins:
            print(f"register {name}: not found")
            continue
        for p in pins:
            net = sinks.get(p, {}).get("net", "-")
            info = nets.get(net, {})
            print(f"register {p}: SS {arrivals[p]['slow']:.1f} FF {arrivals[p]['fast']:.1f} ps, leaf {net} "
                  f"driver {info.get('driver', '-')} {info.get('master', '-')} input SS "
                  f"{info.get('input_slow')} ps, span {info.get('span')} um, "
                  f"{len(leaf_sinks.get(net, []))} flops")


if __name__ == "__main__":
    main()
