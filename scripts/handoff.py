#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff.py    Hand-off package of the mhe block with manifest
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT    = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
VERSION = "1.3"

# Package file, source folder key, source name and description
FILES = [
    ("mhe.gds",          "views",  "mhe.gds",          "layout, streamed from the final database"),
    ("mhe.lef",          "views",  "mhe.lef",          "abstract with pins, obstructions and the open M7 columns"),
    ("mhe_ss.lib",       "views",  "mhe_ss.lib",       "timing model, SS corner, 0.63 V, 100 C"),
    ("mhe_ff.lib",       "views",  "mhe_ff.lib",       "timing model, FF corner, 0.77 V, 0 C"),
    ("mhe.v",            "views",  "mhe.v",            "final netlist, physical cells left out"),
    ("mhe.spef",         "views",  "mhe.spef",         "parasitics of the final database"),
    ("mhe_func.sdc",     "views",  "mhe_func.sdc",     "constraints of the func mode, propagated clocks"),
    ("mhe_shift.sdc",    "views",  "mhe_shift.sdc",    "constraints of the shift mode, propagated clocks"),
    ("views.rst",        "views",  "views.rst",        "checks of the views and their port figures"),
    ("triage.rst",       "triage", "triage.rst",       "stall-enable and broadcast timing triage"),
    ("scan_chains.json", "chains", "scan_chains.json", "order, length and inversion of the 16 scan chains"),
]

SCAN_CHAINS = 16


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"cannot read the commit of {root}: {error}")
    return head, bool(dirty)


# ----------------------------------------------------------------------
# Content checks
# ----------------------------------------------------------------------

def check_content(name, path):
    if name == "scan_chains.json":
        try:
            chains = json.load(open(path))["chains"]
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"{path} is not a chain list: {error}")
        if len(chains) != SCAN_CHAINS or any(len(chain.get("flops", [])) != chain.get("length")
                                             for chain in chains):
            raise Failure(f"{path} does not hold {SCAN_CHAINS} chains of their stated lengths")
    elif name == "triage.rst":
        text = open(path, errors="replace").read()
        for heading in ("stall", "broadcast"):
            if not re.search(heading, text, re.I):
                raise Failure(f"{path} has no {heading} section")
    elif name.endswith(".lib"):
        if not re.search(r"^\s*library\s*\(\s*mhe", open(path, errors="replace").read(4096), re.M):
            raise Failure(f"{path} is not a Liberty library of mhe")
    elif name == "mhe.lef":
        if "MACRO mhe" not in open(path, errors="replace").read():
            raise Failure(f"{path} holds no MACRO mhe")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--triage", required=True)
    parser.add_argument("--chains", required=True, help="folder of scan_chains.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the run that built the database")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"r\d+\w*", args.run):
            raise Failure(f"run name {args.run!r} is not of the form rNN")
        folders = {"views": args.views, "triage": args.triage, "chains": args.chains}
        sources = []
        for name, key, source, description in FILES:
            path = os.path.join(folders[key], source)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Failure(f"{path} is missing or empty")
            check_content(name, path)
            sources.append((name, path, description))
        head, dirty = commit_of(ROOT)

        if os.path.isdir(args.out):
            shutil.rmtree(args.out)
        os.makedirs(args.out)
        rows = []
        for name, path, description in sources:
            target = os.path.join(args.out, name)
            shutil.copyfile(path, target)
            rows.append((name, os.path.getsize(target), sha256(target), description))
    except Failure as failure:
        print(f"handoff: FAIL {failure}")
        sys.exit(1)

    commit = head + (" (with uncommitted changes)" if dirty else "")
    lines = [f"mhe hand-off package, version {VERSION}",
             f"commit   {commit}",
             f"run      {args.run}",
             f"written  {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}",
             "",
             f"{'file':18s} {'bytes':>11s}  sha256{' ' * 58}  content"]
    lines += [f"{name:18s} {size:11d}  {digest}  {description}" for name, size, digest, description in rows]
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"handoff: {line}")
    if dirty:
        print("handoff: note: the checkout has uncommitted changes")
    print(f"handoff: PASS, {len(rows)} files in {args.out}")


main()
