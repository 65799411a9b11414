#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_test.py    Directed test of the trial ECO on RTL or netlist
# ----------------------------------------------------------------------

import argparse
import ast
import json
import os
import re
import signal
import subprocess
import sys
import time
import types

ROOT    = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PREFIX  = "eco_test"
BENCH   = os.path.join("tb", "eco_trial_tb.sv")
TOP     = "eco_trial_tb"
TEST    = "+test=count_sof"
MODELS  = [os.path.join("tb", "models", name)
           for name in ("ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v", "fakeram7_64x256.v")]

# The base raises SOF without COUNT on a pt_sof inside the count beats,
# and the bench then fails on those checks and on no other
FAILURE = re.compile(r"^BENCH FAIL at [\d.]+ ns, core cycle \d+: (?P<message>.*)$")
MISSED  = re.compile(r"^after a pt_sof on beat (?P<beat>\d+) of the frame: "
                     r"ERRORS reads (?P<seen>[0-9a-f]{2}), expected (?P<known>[0-9a-f]{2}) with 00 allowed$")
COUNT   = 0x08


class Failure(Exception):
    pass


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def run(command, log_path, timeout, what, cwd=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"{what}: {command[0]} is not installed")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Verilator leaves make and the compilers behind, so the whole
            # group is stopped
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{what} timed out after {timeout} s (log {log_path})")
    seconds = time.time() - start
    say(f"{what} took {seconds:.0f} s")
    return code, seconds


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def design_of(root):
    path = os.path.join(root, "design.json")
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    try:
        design = json.load(open(path))
        return design, float(design["clocks"][0]["period_ns"])
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise Failure(f"{path} cannot be read: {error}")


def existing(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"source {path} does not exist")
    return paths


def load_shift_sim():
    """The scan shift run's cell models and netlist copy: kit cells bound
    to the RVT models, flop outputs 1 ps late.

    scan_shift_sim.py calls main() when it is loaded, so that one
    top-level call is left out here."""
    path = os.path.join(ROOT, "scripts", "scan_shift_sim.py")
    tree = ast.parse(open(path).read(), path)
    tree.body = [node for node in tree.body
                 if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call)
                         and getattr(node.value.func, "id", None) == "main")]
    module = types.ModuleType("scan_shift_sim")
    module.__file__ = path
    exec(compile(tree, path, "exec"), module.__dict__)
    return module


def rtl_sources(rtl_root):
    design, _ = design_of(rtl_root)
    return existing([os.path.join(rtl_root, name) for name in design["files"]])


def netlist_sources(netlist, work):
    if not os.path.isfile(netlist):
        raise Failure(f"netlist {netlist} does not exist")
    shift = load_shift_sim()
    try:
        models, platform, project = shift.find_models()
        simulated = os.path.join(work, "mhe_netlist.v")
        stamp = time.time()
        flops = shift.prepare_netlist(netlist, simulated, platform, project, None)
    except shift.Failure as error:
        raise Failure(str(error))
    say(f"netlist {netlist} prepared in {time.time() - stamp:.0f} s, {len(flops)} flops")

    # The project's own models come from the bench root, as in an RTL run
    kit = [path for path in models if not path.startswith(os.path.join(ROOT, "tb", "models"))]
    return [simulated] + kit


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def outcome(log_path, code):
    """pass, fail (COUNT missed on the count beats, nothing else) or the reason for neither."""
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else ""
    failed = any("BENCH FAIL" in line for line in lines)
    errors = any("%Error" in line for line in lines)
    if code == 0 and last == "BENCH PASS" and not failed and not errors:
        return "pass", "BENCH PASS"

    messages = [FAILURE.match(line).group("message") for line in lines if FAILURE.match(line)]
    if not failed or not messages:
        return "error", f"no verdict (exit code {code}, last line '{last[:120]}')"
    beats = []
    for message in messages:
        missed = MISSED.match(message)
        if not missed or int(missed.group("seen"), 16) & COUNT or not int(missed.group("known"), 16) & COUNT:
            return "other", f"a check other than COUNT on a count beat failed: {message[:160]}"
        beats.append(int(missed.group("beat")))
    return "fail", f"COUNT missed after a pt_sof on beats {', '.join(map(str, beats))}"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl-root", help="project copy whose design.json RTL is simulated")
    design.add_argument("--netlist", help="flat Verilog netlist of mhe, simulated with the kit's cell models")
    parser.add_argument("--bench-root", help="project copy with the trial's bench and the test cases "
                                             "(default: the --rtl-root)")
    parser.add_argument("--expect", required=True, choices=("pass", "fail"))
    parser.add_argument("--work", help="folder for the build and logs (default: build/eco_test/rtl or netlist)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    args = parser.parse_args()

    start = time.time()
    build_seconds = run_seconds = 0.0
    kind = "rtl" if args.rtl_root else "netlist"
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "eco_test", kind))
    try:
        bench_root = args.bench_root or args.rtl_root
        if not bench_root:
            raise Failure("--bench-root is needed with --netlist")
        bench_root = os.path.abspath(bench_root)
        _, period = design_of(bench_root)
        os.makedirs(work, exist_ok=True)

        if args.rtl_root:
            design_files = rtl_sources(os.path.abspath(args.rtl_root))
        else:
            design_files = netlist_sources(os.path.abspath(args.netlist), work)
        bench_files = existing([os.path.join(bench_root, name) for name in MODELS + [BENCH]])

        binary = os.path.join(work, "obj", TOP)
        if os.path.exists(binary):
            os.unlink(binary)
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                 "--top-module", TOP, "-j", str(args.threads), "--build-jobs", str(args.threads),
                 "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", os.path.join(work, "obj"), "-o", TOP]
        build_log = os.path.join(work, "build.log")
        code, build_seconds = run(build + design_files + bench_files, build_log, args.timeout, "build")
        if code != 0 or not os.path.isfile(binary):
            tail = open(build_log, errors="replace").read().splitlines()[-5:]
            raise Failure(f"build failed, exit code {code} (log {build_log}): " + " | ".join(tail))

        run_log = os.path.join(work, "run.log")
        code, run_seconds = run([binary, "+verilator+seed+1", TEST, f"+period_ns={period}"],
                                run_log, args.timeout, "run", cwd=bench_root)
        seen, detail = outcome(run_log, code)
    except Failure as error:
        seen, detail = "error", str(error)

    source = args.rtl_root or args.netlist
    verdict = "PASS" if seen == args.expect else "FAIL"
    say(f"{verdict} {kind} {source}: expected {args.expect}, seen {seen} ({detail}); "
        f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, {time.time() - start:.0f} s in all")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
