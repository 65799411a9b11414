#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_flow.py    Metal-only ECO on the released base
# ----------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PREFIX = "eco"


class Failure(Exception):
    pass


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, what, env=None, log=None):
    say(f"{what}: {command if isinstance(command, str) else shlex.join(command)}")
    start = time.time()
    result = subprocess.run(command, shell=isinstance(command, str), env=env)
    if result.returncode != 0:
        raise Failure(f"{what} failed with exit code {result.returncode}" + (f" (log {log})" if log else ""))
    say(f"{what} took {time.time() - start:.0f} s")


# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

class Paths:
    def __init__(self, args):
        self.eco = args.eco
        self.eco_dir = os.path.join(ROOT, "eco", args.eco)
        self.base = os.path.join(ROOT, "build", "flow", "results", "asap7", "mhe", "base")
        self.work = os.path.join(ROOT, "build", "eco", args.eco)
        self.src = os.path.join(self.work, "src")
        self.flow = os.path.join(self.work, "flow")
        self.variant = f"eco_{args.eco}"
        self.results = os.path.join(self.flow, "results", "asap7", "mhe", self.variant)
        self.logs = os.path.join(self.flow, "logs", "asap7", "mhe", self.variant)
        self.scratch = os.path.join(self.work, "scratch")
        self.record = os.path.join(self.work, "eco_record.json")


def orfs(paths, args, targets, extra=None):
    design = json.load(open(os.path.join(paths.src, "design.json")))
    rtl = " ".join(os.path.join(paths.src, name) for name in design["files"])
    includes = " ".join(os.path.join(paths.src, name) for name in design.get("inc") or [])
    command = [
        "make", "--no-print-directory", "-C", args.flow_home,
        f"DESIGN_CONFIG={paths.src}/flow/config.mk",
        f"MHE_ROOT={paths.src}",
        f"MHE_RTL_FILES={rtl}",
        f"MHE_RTL_INCLUDES={includes}",
        f"MHE_OUTLINE_MK={os.path.join(ROOT, 'build', 'flow', 'outline.mk')}",
        f"WORK_HOME={paths.flow}",
        f"FLOW_VARIANT={paths.variant}",
        f"NUM_CORES={args.cores}",
        f"DONT_USE_CELLS={args.dont_use}",
    ] + (extra or []) + targets
    return command


# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

def check_base(paths):
    recorded_path = os.path.join(ROOT, "eco", "base.sha256")
    if not os.path.exists(recorded_path):
        raise Failure("eco/base.sha256 is missing: no released base is recorded")
    recorded = open(recorded_path).read().split()[0]
    def_path = os.path.join(paths.base, "6_final.def")
    if not os.path.exists(def_path):
        raise Failure(f"the base's final DEF {def_path} is missing")
    found = sha256(def_path)
    if found != recorded:
        raise Failure(f"the base's final DEF differs from the released one "
                      f"(sha256 {found}, recorded {recorded}): no ECO is made against another base")
    say(f"base: final DEF sha256 {found} equals the released one")


def outside_repository(folder):
    """The environment for git run in the copy. git looks for a repository
    from its working directory upward; where build/ is a folder of the
    checkout it finds the project's own, takes the copy for one of its
    subdirectories, and git apply then skips every file of a patch that
    lies outside that subdirectory, with exit code 0. The search stops
    at the copy's parent, so the copy is a plain folder to git wherever
    build/ lies."""
    return dict(os.environ, GIT_CEILING_DIRECTORIES=os.path.dirname(os.path.realpath(folder)))


def without_prefix(name):
    """A patch's file name without git's a/ or b/."""
    if name == "/dev/null" or "/" not in name:
        return name
    return name.split("/", 1)[1]


def patch_files(path):
    """The files that a patch names, as (old, new), /dev/null for none."""
    files = []
    old = None
    for line in open(path, errors="replace"):
        if line.startswith("diff --git "):
            old = None
        elif line.startswith("--- "):
            old = line[4:].rstrip("\n").split("\t")[0]
        elif line.startswith("+++ "):
            if old is None:
                raise Failure(f"{path}: '+++' line without a '---' line before it: {line.rstrip()}")
            new = line[4:].rstrip("\n").split("\t")[0]
            files.append((without_prefix(old), without_prefix(new)))
            old = None
    if not files:
        raise Failure(f"{path} names no file")
    return files


def check_applied(paths, patch, path):
    """Each file that the patch names differs in the copy from the file
    copied from the checkout: a new one is there, a deleted one is gone,
    a changed one is not as it was."""
    for old, new in patch_files(path):
        if new == "/dev/null":
            if os.path.exists(os.path.join(paths.src, old)):
                raise Failure(f"{patch} deletes {old}, but the copy still holds it")
            continue
        copied = os.path.join(paths.src, new)
        committed = os.path.join(ROOT, new if old == "/dev/null" else old)
        if not os.path.exists(copied):
            raise Failure(f"{patch} names {new}, but the copy has no such file")
        if old == "/dev/null":
            if os.path.exists(committed):
                raise Failure(f"{patch} adds {new}, but the checkout already has it")
            continue
        if open(copied, "rb").read() == open(committed, "rb").read():
            raise Failure(f"{patch} left {new} unchanged in the copy")
        say(f"{patch}: {new} changed")


def prepare(paths):
    """A copy of the committed tree with the ECO's patches applied."""
    if os.path.exists(paths.work):
        shutil.rmtree(paths.work)
    os.makedirs(paths.src)
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    for name in files.decode().split("\0"):
        if not name or name.startswith("build/"):
            continue
        target = os.path.join(paths.src, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    for patch in ("rtl.patch", "test.patch"):
        path = os.path.join(paths.eco_dir, patch)
        if not os.path.exists(path):
            raise Failure(f"{path} is missing")
        result = subprocess.run(["git", "apply", "--verbose", path], cwd=paths.src, capture_output=True,
                                text=True, env=outside_repository(paths.src))
        if result.returncode != 0:
            raise Failure(f"{patch} does not apply: {result.stderr.strip()}")
        skipped = [line for line in result.stderr.splitlines() if line.startswith("Skipped patch")]
        if skipped:
            raise Failure(f"git skipped files of {patch}: {' '.join(skipped)}")
        check_applied(paths, patch, path)
        say(f"applied {patch}")

    # The copy reads the base and the ECO's results through build/, and
    # records its sign-off figures in the project's own run table.
    os.makedirs(os.path.join(paths.src, "build"))
    os.symlink(os.path.join(ROOT, "build", "flow"), os.path.join(paths.src, "build", "flow"))
    os.symlink(os.path.join(ROOT, "build", "eco"), os.path.join(paths.src, "build", "eco"))
    shutil.rmtree(os.path.join(paths.src, "runs"))
    os.symlink(os.path.join(ROOT, "runs"), os.path.join(paths.src, "runs"))
    os.makedirs(paths.scratch)


def synthesize(paths, args):
    run(orfs(paths, args, ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
             [f"DONT_USE_CELLS={args.dont_use_synth}"]), "synthesis of the patched RTL")


def check_names(paths):
    """Each name that the ECO script gives a flop is a register of the
    patched RTL's synthesis, the netlist that sign-off's equiv check pairs
    the ECO's registers with by name. A flat name a/b/leaf is looked for as
    the instance leaf in the module that synthesis kept for the instance
    path a/b (named TYPE$mhe.a.b), a name without a path in the top."""
    netlist_path = os.path.join(paths.results, "1_2_yosys.v")
    named_path = os.path.join(paths.scratch, "named.txt")
    modules = {}
    for match in re.finditer(r"^module\s+\\?(\S+)\s*\((.*?)^endmodule", open(netlist_path).read(), re.S | re.M):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise Failure(f"{netlist_path} has no module")
    count = 0
    for line in open(named_path).read().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise Failure(f"unparsed line in {named_path}: {line!r}")
        path, _, leaf = fields[1].rpartition("/")
        if path:
            suffix = "$mhe." + path.replace("/", ".")
            bodies = [body for name, body in modules.items() if name.endswith(suffix)]
        else:
            bodies = [modules.get("mhe", "")]
        instance = re.compile(r"^\s*\S+\s+\\?" + re.escape(leaf) + r"\s+\(", re.M)
        if not any(instance.search(body) for body in bodies):
            raise Failure(f"the ECO names {fields[0]} {fields[1]}, but the patched RTL's synthesis "
                          f"({netlist_path}) has no register of that name")
        count += 1
    say(f"{count} names given to flops are registers of the patched RTL's synthesis")


def session(paths, args, script, stem, env_extra, done, make_extra=None):
    env = dict(os.environ, **env_extra)
    command = orfs(paths, args, ["run"], [f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={stem}"] + (make_extra or []))
    run(command, stem, env=env, log=os.path.join(paths.logs, f"{stem}.log"))
    log = open(os.path.join(paths.logs, f"{stem}.log"), errors="replace").read()
    if done not in log:
        raise Failure(f"{stem} did not finish (no '{done}' in {paths.logs}/{stem}.log)")
    return log


def apply_change(paths, args):
    os.makedirs(paths.results, exist_ok=True)
    session(paths, args, os.path.join(ROOT, "flow", "eco_apply.tcl"), "eco_1_apply", {
        "MHE_ECO_BASE_ODB": os.path.join(paths.base, "6_final.odb"),
        "MHE_ECO_SCRIPT": os.path.join(paths.eco_dir, "eco.tcl"),
        "MHE_ECO_NETS": os.path.join(paths.scratch, "touched.txt"),
        "MHE_ECO_USED": os.path.join(paths.scratch, "used.txt"),
        "MHE_ECO_NAMED": os.path.join(paths.scratch, "named.txt"),
        "MHE_ECO_DEF": os.path.join(paths.scratch, "patched.def"),
    }, "MHE-ECO-APPLY done")


ACCESS = re.compile(r"DRT-1231.*?(\S+)/(\S+)")


def route(paths, args):
    touched = open(os.path.join(paths.scratch, "touched.txt")).read().split()
    listed = []
    for attempt in range(4):
        nets_path = os.path.join(paths.scratch, f"route_nets_{attempt}.txt")
        with open(nets_path, "w") as stream:
            stream.write("\n".join(touched + listed) + "\n")
        stem = f"eco_2_route_{attempt}"
        added_path = os.path.join(paths.scratch, f"route_added_{attempt}.txt")
        try:
            log = session(paths, args, os.path.join(ROOT, "flow", "eco_route.tcl"), stem, {
                "MHE_ECO_DEF": os.path.join(paths.scratch, "patched.def"),
                "MHE_ECO_NETS": nets_path,
                "MHE_ECO_LAYERS": args.layers,
                "MHE_ECO_DR_ITER": str(args.dr_iter),
                "MHE_ECO_DRC": os.path.join(paths.scratch, f"route_{attempt}_drc.rpt"),
                "MHE_ECO_ROUTED_DEF": os.path.join(paths.scratch, "routed.def"),
                "MHE_ECO_CORNER": str(args.corner),
                "MHE_ECO_ADDED": added_path,
            }, "MHE-ECO-ROUTE done")
            if not os.path.exists(added_path):
                raise Failure(f"{stem} wrote no list of diagonal neighbours")
            neighbours = [name for name in open(added_path).read().split() if name not in touched + listed]
            if not neighbours:
                return touched, listed, log
            # Each round finds new neighbours of the rerouted ones (5, 6
            # and 7 on the trial ECO of runs r24 and r25). In run r28 the
            # second round's wires broke corner spacing against one of the
            # neighbours that it found, so rounds go on while neighbours
            # are found, up to the fourth route; sign-off's routing check
            # judges the result.
            if attempt >= 3:
                say(f"held nets diagonally next to the last route's wires, not routed again: "
                    f"{len(neighbours)} {' '.join(neighbours)}")
                return touched, listed, log
            say(f"held nets diagonally next to new wires, to be routed with the set: {len(neighbours)} {' '.join(neighbours)}")
            listed += neighbours
            continue
        except Failure:
            log = open(os.path.join(paths.logs, f"{stem}.log"), errors="replace").read()
            pins = ACCESS.findall(log)
            if not pins:
                raise
            nets = pins_to_nets(paths, pins)
            new = [net for net in nets if net not in touched + listed]
            if not new:
                raise
            say(f"pins without access (DRT-1231): {len(pins)}; their nets are routed too: {' '.join(new)}")
            listed += new
    raise Failure("the touched nets did not route clean of held neighbours in four attempts")


def pins_to_nets(paths, pins):
    """Nets of instance pins, from the patched DEF's net section."""
    wanted = {(inst, pin) for inst, pin in pins}
    nets = []
    for name, text in def_nets(os.path.join(paths.scratch, "patched.def")).items():
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
            if (inst, pin) in wanted and name not in nets:
                nets.append(name)
    return nets


def def_name(name):
    """An instance name as DEF writes it: bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def def_nets(path):
    """Entries of the NETS section by net name, as written."""
    entries = {}
    inside = False
    current = None
    lines = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if current is None and stripped.startswith("- "):
            current = stripped.split()[1]
            lines = []
        if current is not None:
            lines.append(line)
            if stripped.endswith(";"):
                entries[current] = "".join(lines)
                current = None
    if not inside:
        raise Failure(f"{path} has no NETS section")
    return entries


def splice(paths, routed_names):
    """The routed nets' new entries replace theirs in the patched DEF."""
    routed = def_nets(os.path.join(paths.scratch, "routed.def"))
    missing = [name for name in routed_names if name not in routed]
    if missing:
        raise Failure(f"the router's DEF lacks {len(missing)} routed nets: {' '.join(missing[:10])}")
    unrouted = [name for name in routed_names if "ROUTED" not in routed[name] and
                len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[name].split("+")[0])) > 1]
    if unrouted:
        raise Failure(f"{len(unrouted)} nets have no wiring after the route: {' '.join(unrouted[:10])}")
    output = []
    inside = False
    current = None
    replaced = 0
    for line in open(os.path.join(paths.scratch, "patched.def")):
        stripped = line.strip()
        if not inside:
            output.append(line)
            if re.match(r"^NETS\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            inside = False
            output.append(line)
            continue
        if current is None and stripped.startswith("- "):
            current = stripped.split()[1]
            if current in routed_names:
                output.append(routed[current])
                replaced += 1
        if current is not None:
            if current not in routed_names:
                output.append(line)
            if stripped.endswith(";"):
                current = None
        else:
            output.append(line)
    if replaced != len(routed_names):
        raise Failure(f"spliced {replaced} of {len(routed_names)} routed nets")
    path = os.path.join(paths.scratch, "spliced.def")
    with open(path, "w") as stream:
        stream.writelines(output)
    say(f"spliced {replaced} routed nets into {path}")
    return path


def finish(paths, args, spliced):
    session(paths, args, os.path.join(ROOT, "flow", "eco_final.tcl"), "eco_3_final",
            {"MHE_ECO_SPLICED_DEF": spliced}, "MHE-ECO-FINAL done")
    run(orfs(paths, args, ["do-gds"]), "GDS of the ECO")


def own_slack(paths, figures):
    """Worst slack of the ECO's own paths after its route, from the ECO's
    sign-off, which times each mode and corner in a session of its own on
    its own extraction: setup at SS and hold at FF in the functional mode,
    over the endpoints at the ECO's cells (the spares it used and the
    registers it named) and the endpoints whose worst path starts at one.
    A missing table, or no such endpoint, is an error."""
    def plain(name):
        return name.replace("\\", "")
    renamed = {plain(item["instance"]) for item in figures["registers_named"]}
    cells = {plain(item["instance"]) for item in figures["spares_used"]} - renamed
    cells |= {plain(item["name"]) for item in figures["registers_named"]}
    timing = os.path.join(paths.src, "build", "signoff", f"mhe_{paths.eco}", "timing", "func")
    result = {}
    for corner, kind, key in (("SS", "setup", "setup_SS"), ("FF", "hold", "hold_FF")):
        table = os.path.join(timing, corner, "sta.tsv")
        if not os.path.exists(table):
            raise Failure(f"no sign-off timing table {table}")
        worst = None
        count = 0
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[2] != kind:
                continue
            end, start = fields[5], fields[6]
            if end.rsplit("/", 1)[0] in cells or start.rsplit("/", 1)[0] in cells:
                count += 1
                slack = float(fields[4]) * 1000.0
                if worst is None or slack < worst[0]:
                    worst = (slack, start, end)
        if worst is None:
            raise Failure(f"no {kind} endpoint of the ECO's cells in {table}")
        result[key] = {"worst_ps": round(worst[0], 2), "startpoint": worst[1], "endpoint": worst[2],
                       "endpoints": count}
    return result


# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

def layers_of(text):
    layers = set(re.findall(r"\b(M\d)\b", text))
    layers |= {f"V{match[0]}" for match in re.findall(r"\bVIA(\d)(\d)", text)}
    return layers


def record(paths, touched, listed, route_log, started):
    used = [line.split() for line in open(os.path.join(paths.scratch, "used.txt")).read().splitlines()]
    named = [line.split() for line in open(os.path.join(paths.scratch, "named.txt")).read().splitlines()]
    if any(len(fields) != 2 for fields in used + named):
        raise Failure(f"unparsed line in {paths.scratch}/used.txt or named.txt")
    base = def_nets(os.path.join(paths.base, "6_final.def"))
    final = def_nets(os.path.join(paths.results, "6_final.def"))
    # A flop renamed to its register's name changes the connection lists
    # of its nets, not their wiring: compare under its old name
    for name, text in final.items():
        for old_name, new_name in named:
            text = text.replace(f"( {def_name(new_name)} ", f"( {def_name(old_name)} ")
        final[name] = text
    changed = [name for name in final if base.get(name) != final[name]]
    layers = set()
    for name in changed:
        layers |= layers_of(base.get(name, "")) | layers_of(final[name])
    # A neighbour routed with the set but laid exactly as it was keeps its
    # masks: it is recorded apart, and only the neighbours whose wiring
    # changed are listed beside the touched nets
    as_before = sorted(name for name in listed if name not in changed)
    listed = [name for name in listed if name in changed]
    faults = re.findall(r"Number of violations = (\d+)", route_log)
    passes = faults
    figures = {
        "eco": paths.eco,
        "spares_used": [{"instance": name, "master": master} for name, master in used],
        "groups_used": sorted({name.rsplit("_", 1)[0] for name, _ in used}),
        "registers_named": [{"instance": old_name, "name": new_name} for old_name, new_name in named],
        "nets_touched": sorted(touched),
        "nets_listed": sorted(listed),
        "nets_routed_as_before": as_before,
        "nets_changed_in_def": sorted(changed),
        "layers_changed": sorted(layers, key=lambda layer: (layer[0], int(layer[1:]))),
        "router_passes": len(passes),
        "router_violations_by_pass": [int(value) for value in faults],
        "minutes": round((time.time() - started) / 60, 1),
        # The two netlists that sign-off's equiv check compares, so that
        # runs on other machines can be matched input for input
        "synthesis_sha256": sha256(os.path.join(paths.results, "1_2_yosys.v")),
        "final_netlist_sha256": sha256(os.path.join(paths.results, "6_final.v")),
    }
    with open(paths.record, "w") as stream:
        json.dump(figures, stream, indent=2)
    say(f"{len(used)} spares used in {len(figures['groups_used'])} groups; {len(touched)} nets touched, "
        f"{len(listed)} listed, {len(as_before)} neighbours routed as before, {len(changed)} changed in the DEF; layers changed {' '.join(figures['layers_changed'])}; "
        f"{len(passes)} router passes; {figures['minutes']} minutes")
    say(f"sha256 of the patched RTL's synthesis {figures['synthesis_sha256']}, "
        f"of the ECO's final netlist {figures['final_netlist_sha256']}")
    extra = sorted(set(changed) - set(touched) - set(listed))
    if extra:
        raise Failure(f"{len(extra)} nets changed that were neither touched nor listed: {' '.join(extra[:10])}")


def slack_items(report_path):
    report = json.load(open(report_path))
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    figures = {}
    for name in ("setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF"):
        if name not in items:
            raise Failure(f"{report_path} has no slack item {name}")
        figures[name] = float(items[name].split()[0]) * 1000.0
    return report, figures


def summary(paths):
    """Sign-off figures of the base and of the ECO beside the ECO's own."""
    figures = json.load(open(paths.record))
    base_report, before = slack_items(os.path.join(ROOT, "build", "signoff", "mhe", "report.json"))
    eco_report, after = slack_items(os.path.join(paths.src, "build", "signoff", f"mhe_{paths.eco}", "report.json"))
    frozen = eco_report["checks"]["frozen"]
    rerouted = frozen.get("figures", {}).get("nets_rerouted", {})
    rerouted = rerouted.get("value") if isinstance(rerouted, dict) else rerouted
    expected = len(figures["nets_touched"]) + len(figures["nets_listed"])
    changed = len(figures["nets_changed_in_def"])
    own = own_slack(paths, figures)
    figures.update({
        "own_paths_slack_ps": own,
        "slack_before_ps": before,
        "slack_after_ps": after,
        "base_verdict": base_report["verdict"],
        "eco_verdict": eco_report["verdict"],
        "nets_rerouted": rerouted,
    })
    with open(paths.record, "w") as stream:
        json.dump(figures, stream, indent=2)
    for name in before:
        say(f"{name}: {before[name]:+.1f} ps before, {after[name]:+.1f} ps after")
    for key, value in own.items():
        say(f"ECO's own paths, {key}: {value['worst_ps']:+.1f} ps over {value['endpoints']} endpoints "
            f"({value['startpoint']} to {value['endpoint']})")
    say(f"sign-off: base {base_report['verdict']}, ECO {eco_report['verdict']}; "
        f"nets rerouted {rerouted}, touched and listed {expected}, changed in the DEF {changed}; "
        f"{figures['minutes']} minutes")
    problems = []
    # Sign-off's count of rerouted nets must equal the touched nets plus
    # the listed neighbours (those whose wiring changed), and so the nets
    # that changed in the DEF.
    if rerouted is None or int(rerouted) != expected or changed != expected:
        problems.append(f"nets rerouted {rerouted} is not the {changed} changed in the DEF "
                        f"or the {expected} touched and listed")
    if figures["minutes"] >= 30:
        problems.append(f"the ECO took {figures['minutes']} minutes, not under 30")
    if str(eco_report["verdict"]).upper() != "PASS":
        problems.append(f"the ECO's sign-off verdict is {eco_report['verdict']}")
    if problems:
        raise Failure("; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO on the released base's final database")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cores", type=int, default=8)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--dont-use-synth", default="")
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--dr-iter", type=int, default=8)
    parser.add_argument("--corner", type=float, default=0.04,
                        help="um: held nets with a shape diagonally this close to a new wire are routed again")
    parser.add_argument("--summary", action="store_true",
                        help="after both sign-off runs: compare their figures and check the ECO's targets")
    args = parser.parse_args()
    paths = Paths(args)
    started = time.time()
    if args.summary:
        try:
            summary(paths)
        except (Failure, OSError, KeyError, ValueError) as error:
            say(f"FAIL {error}")
            return 1
        say(f"PASS {paths.eco} targets")
        return 0
    try:
        if not os.path.isdir(paths.eco_dir):
            raise Failure(f"no ECO folder {paths.eco_dir}")
        check_base(paths)
        prepare(paths)
        synthesize(paths, args)
        apply_change(paths, args)
        check_names(paths)
        touched, listed, route_log = route(paths, args)
        spliced = splice(paths, touched + listed)
        finish(paths, args, spliced)
        record(paths, touched, listed, route_log, started)
    except (Failure, OSError, subprocess.CalledProcessError, KeyError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"PASS {paths.eco} in {(time.time() - started) / 60:.1f} minutes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
