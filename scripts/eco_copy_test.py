#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_copy_test.py    The ECO's copy step in both layouts of build/
# ----------------------------------------------------------------------
# make eco writes a copy of the project to build/eco/NAME/src and applies
# the ECO's patches to it. This test makes a checkout of its own from the
# project's tracked files, a git repository with one commit, once with
# build/ an ordinary folder of that checkout and once with build/ a link
# to a folder outside it, runs the copy step of make eco there (prepare()
# of scripts/eco_flow.py, the checkout's own), and checks that each file
# that the patches name differs in the copy from the checkout's committed
# file: a changed file is not as committed, a new file is there and a
# deleted file is gone. Any layout that fails fails the test.
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PREFIX = "eco-copy-test"
GIT = ["git", "-c", "user.name=eco-copy-test", "-c", "user.email=eco-copy-test@localhost",
       "-c", "init.defaultBranch=main", "-c", "commit.gpgsign=false"]


class Failure(Exception):
    pass


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def git(arguments, cwd):
    result = subprocess.run(GIT + arguments, cwd=cwd, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)} failed in {cwd}: {result.stderr.strip()[:300]}")
    return result.stdout


def patch_files(path):
    """(old, new) of each file that a patch names, without a/ and b/."""
    files = []
    old = None
    for line in open(path, errors="replace"):
        if line.startswith("--- "):
            old = line[4:].rstrip("\n").split("\t")[0]
        elif line.startswith("+++ "):
            if old is None:
                raise Failure(f"{path}: unparsed line {line.rstrip()!r}")
            new = line[4:].rstrip("\n").split("\t")[0]
            files.append(tuple(name if name == "/dev/null" else name.split("/", 1)[-1] for name in (old, new)))
            old = None
    if not files:
        raise Failure(f"{path} names no file")
    return files


def checkout(work, layout):
    """A checkout of the project's tracked files, committed, with build/
    laid as the layout says."""
    root = os.path.join(work, layout, "mhe")
    os.makedirs(root)
    names = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    for name in names.decode().split("\0"):
        if not name or name.startswith("build/"):
            continue
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    git(["init", "-q"], root)
    git(["add", "-A"], root)
    git(["commit", "-q", "-m", "checkout for the copy test"], root)
    if layout == "folder":
        os.makedirs(os.path.join(root, "build"))
    else:
        outside = os.path.join(work, layout, "outside")
        os.makedirs(outside)
        os.symlink(outside, os.path.join(root, "build"))
    return root


def copy_step(root, eco, log_path):
    """prepare() of the checkout's own eco_flow.py, alone."""
    code = ("import sys, types\n"
            f"sys.path.insert(0, {os.path.join(root, 'scripts')!r})\n"
            "import eco_flow\n"
            f"paths = eco_flow.Paths(types.SimpleNamespace(eco={eco!r}))\n"
            "try:\n"
            "    eco_flow.prepare(paths)\n"
            "except eco_flow.Failure as error:\n"
            "    print(f'eco: FAIL {error}')\n"
            "    sys.exit(1)\n"
            "print('eco: copy step done')\n")
    with open(log_path, "w") as log:
        result = subprocess.run([sys.executable, "-c", code], cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                timeout=600)
    text = open(log_path).read()
    if result.returncode != 0 or "eco: copy step done" not in text:
        raise Failure(f"the copy step failed (exit code {result.returncode}): "
                      f"{' | '.join(text.strip().splitlines()[-3:])}")


def check_layout(work, layout, eco):
    root = checkout(work, layout)
    copy_step(root, eco, os.path.join(work, f"{layout}.log"))
    src = os.path.join(root, "build", "eco", eco, "src")
    checked = 0
    problems = []
    for patch in ("rtl.patch", "test.patch"):
        for old, new in patch_files(os.path.join(root, "eco", eco, patch)):
            committed_name = new if old == "/dev/null" else old
            committed = subprocess.run(GIT + ["show", f"HEAD:{committed_name}"], cwd=root, capture_output=True)
            if new == "/dev/null":
                if os.path.exists(os.path.join(src, old)):
                    problems.append(f"{patch}: {old} is deleted by the patch but still in the copy")
            elif not os.path.exists(os.path.join(src, new)):
                problems.append(f"{patch}: {new} is not in the copy")
            elif old == "/dev/null":
                if committed.returncode == 0:
                    problems.append(f"{patch}: {new} is added by the patch but already committed")
            elif committed.returncode != 0:
                problems.append(f"{patch}: {old} is not committed in the checkout")
            elif open(os.path.join(src, new), "rb").read() == committed.stdout:
                problems.append(f"{patch}: {new} in the copy is the committed file")
            checked += 1
    if problems:
        raise Failure(f"{len(problems)} of {checked} files named by the patches not patched in the copy: "
                      + "; ".join(problems))
    say(f"{layout}: {checked} of {checked} files named by the patches differ from the committed ones")


def main():
    parser = argparse.ArgumentParser(description="The ECO's copy step with build/ a folder and a link")
    parser.add_argument("--eco", default="trial")
    parser.add_argument("--work", help="folder for the checkouts, emptied first; by default a new "
                        "folder in the temporary directory, outside this checkout, removed after a pass")
    args = parser.parse_args()
    if not os.path.isdir(os.path.join(ROOT, "eco", args.eco)):
        say(f"FAIL no ECO folder eco/{args.eco}")
        return 1
    if args.work:
        work = os.path.abspath(args.work)
        if os.path.exists(work):
            shutil.rmtree(work)
        os.makedirs(work)
    else:
        work = tempfile.mkdtemp(prefix="mhe-eco-copy-")
    say(f"checkouts in {work}")
    failed = 0
    for layout in ("folder", "link"):
        try:
            check_layout(work, layout, args.eco)
        except (Failure, OSError, subprocess.SubprocessError) as error:
            say(f"FAIL {layout}: {error}")
            failed += 1
    if failed:
        say(f"FAIL {failed} of 2 layouts of build/ (checkouts and logs kept in {work})")
        return 1
    if not args.work:
        shutil.rmtree(work)
    say("PASS 2 of 2 layouts of build/")
    return 0


if __name__ == "__main__":
    sys.exit(main())
