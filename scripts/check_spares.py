#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py    Spare cells ready for a metal-only ECO
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

TIMEOUT = 1200


class InputError(Exception):
    pass

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# Member suffix: master without its flavour, and the tie of each input
WHOLE_GROUP = {
    "sdfh0": ("SDFHx1",   {}),
    "sdfh1": ("SDFHx1",   {}),
    "nand0": ("NAND2x1",  {"A": "lo", "B": "lo"}),
    "nand1": ("NAND2x1",  {"A": "lo", "B": "lo"}),
    "nor0":  ("NOR2x1",   {"A": "hi", "B": "hi"}),
    "nor1":  ("NOR2x1",   {"A": "hi", "B": "hi"}),
    "aoi22": ("AOI22x1",  {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    "oai22": ("OAI22x1",  {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi"}),
    "xor0":  ("XOR2x1",   {"A": "lo", "B": "lo"}),
    "inv0":  ("INVx1",    {"A": "lo"}),
    "inv1":  ("INVx1",    {"A": "lo"}),
    "buf0":  ("BUFx4f",   {"A": "lo"}),
    "hold0": ("HB1xp67",  {"A": "lo"}),
    "tiehi": ("TIEHIx1",  {}),
    "tielo": ("TIELOx1",  {}),
}
SMALL_GROUP = {suffix: WHOLE_GROUP[suffix] for suffix in
               ("sdfh0", "nand0", "nor0", "inv0", "inv1", "buf0", "hold0", "tiehi", "tielo")}
GROUPS = {"g": ("whole", WHOLE_GROUP), "c": ("small", SMALL_GROUP)}

FLOP = "SDFHx1"
FLAVOUR = "L"
TIE_PINS = {"tiehi": ("H", "hi"), "tielo": ("L", "lo")}
CLOCKS = ("core_clk", "cfg_clk")
SCAN_ENABLE = "scan_en"
SCAN_OUT = "scan_out"
DATA_PINS = ("D", "SI", "SE")
CLOCK_REACH_UM = 40.0

SETTINGS = ("MHE_SPARE_PITCH_X", "MHE_SPARE_PITCH_Y", "MHE_SPARE_REACH", "MHE_SPARE_CHANNEL_REACH",
            "MHE_SPARE_CFG_REACH", "MHE_SPARE_CHANNEL_GAP", "MHE_SPARE_HALO_X", "MHE_SPARE_HALO_Y")

SPARE_NAME = re.compile(r"^spare_([gc])(\d+)_(\w+)$")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
BUFFERS = ("BUF", "HB")

# ----------------------------------------------------------------------
# Extraction inside OpenROAD
# ----------------------------------------------------------------------

EXTRACT = r'''
import json, sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit("no block in " + sys.argv[1])
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
um = lambda v: round(v / dbu, 4)
box = lambda b: [um(b.xMin()), um(b.yMin()), um(b.xMax()), um(b.yMax())]

facts = {"core": box(block.getCoreArea()), "masters": {}, "insts": [], "ports": {}, "physical": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    kind = master.getType()
    if kind in ("CORE_WELLTAP", "CORE_SPACER") or kind.startswith("ENDCAP"):
        facts["physical"] += 1
        continue
    if name not in facts["masters"]:
        facts["masters"][name] = {"type": kind, "sequential": bool(master.isSequential()),
                                  "block": bool(master.isBlock()),
                                  "area": um(master.getWidth()) * um(master.getHeight())}
    pins = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pins.append([iterm.getMTerm().getName(), iterm.getIoType(), net.getName() if net else None])
    facts["insts"].append([inst.getName(), name, box(inst.getBBox()), inst.getPlacementStatus(),
                           bool(inst.isDoNotTouch()), pins])

for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is not None and bterm.getSigType() not in ("POWER", "GROUND"):
        facts["ports"].setdefault(net.getName(), []).append([bterm.getName(), bterm.getIoType()])

json.dump(facts, open(sys.argv[2], "w"))
print("extracted")
'''

# Faults for the self-test, written to a scratch copy of the database
PLANT = r'''
import json, sys
import odb

source, target, fault, notes_path, chosen = sys.argv[1:6]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

def members(group):
    return [inst for inst in block.getInsts() if inst.getName().startswith(group + "_")]

groups = sorted({inst.getName().rsplit("_", 1)[0] for inst in block.getInsts()
                 if inst.getName().startswith("spare_g") and inst.getName().endswith("_tielo")})
if not groups:
    sys.exit("no whole spare group to alter")
notes = {}

if fault == "remove":
    group = chosen
    if group not in groups:
        sys.exit("no whole group " + group)
    for inst in members(group):
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for suffix in ("_lo", "_hi"):
        net = block.findNet(group + suffix)
        if net is not None:
            odb.dbNet_destroy(net)
    notes = {"target": group, "text": f"{group} removed"}

elif fault == "rvt":
    group = groups[len(groups) // 2]
    inst = block.findInst(group + "_nand0")
    twin = db.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_R")
    if twin is None:
        sys.exit("no RVT master in the database")
    inst.setDoNotTouch(False)
    if not inst.swapMaster(twin):
        sys.exit("swapMaster failed on " + inst.getName())
    inst.setDoNotTouch(True)
    notes = {"target": inst.getName(), "text": f"{inst.getName()} swapped to {twin.getName()}"}

elif fault == "used":
    group = groups[len(groups) // 3]
    inst = block.findInst(group + "_inv0")
    x, y = inst.getLocation()
    driver = None
    for other in block.getInsts():
        if other.getName().startswith("spare_") or not other.getMaster().getName().startswith("INV"):
            continue
        output = other.findITerm("Y")
        if output is None or output.getNet() is None:
            continue
        ox, oy = other.getLocation()
        distance = abs(ox - x) + abs(oy - y)
        if driver is None or distance < driver[0]:
            driver = (distance, output.getNet())
    if driver is None:
        sys.exit("no inverter output to take")
    inst.setDoNotTouch(False)
    pin = inst.findITerm("A")
    pin.disconnect()
    pin.connect(driver[1])
    output = odb.dbNet_create(block, group + "_eco_y")
    inst.findITerm("Y").connect(output)
    notes = {"target": inst.getName(), "text": f"{inst.getName()} input on {driver[1].getName()}, dont_touch cleared"}

else:
    sys.exit("unknown fault " + fault)

odb.write_db(db, target)
json.dump(notes, open(notes_path, "w"))
print("planted")
'''


def openroad_python(script_text, arguments, folder):
    script = os.path.join(folder, "script.py")
    with open(script, "w") as handle:
        handle.write(script_text)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", script] + arguments,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIMEOUT} s"
    except FileNotFoundError:
        return None, "openroad is not installed"
    return result.returncode, result.stdout + result.stderr


def extract(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        facts_path = os.path.join(folder, "facts.json")
        code, output = openroad_python(EXTRACT, [odb_path, facts_path], folder)
        if code != 0 or not os.path.exists(facts_path):
            lines = output.strip().splitlines()
            cause = [line.strip() for line in lines if "what():" in line or "ERROR" in line or "Error" in line]
            raise InputError(f"cannot read {odb_path} ({(cause or lines[-1:] or ['no output'])[0]})")
        return json.load(open(facts_path))


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_settings(folder):
    place = os.path.join(folder, "place.mk")
    if not os.path.isfile(place):
        raise InputError(f"no {place}")
    pattern = re.compile(r"^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$")
    found = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".mk"):
            for line in open(os.path.join(folder, name)):
                match = pattern.match(line)
                if match:
                    found.setdefault(match.group(1), (match.group(2), name))

    def resolve(text, depth=0):
        if depth > 8:
            return None
        def one(match):
            entry = found.get(match.group(1))
            value = resolve(entry[0], depth + 1) if entry else None
            if value is None:
                raise KeyError(match.group(1))
            return value
        try:
            return re.sub(r"\$\((\w+)\)", one, text)
        except KeyError:
            return None

    values = {}
    problems = []
    for key in SETTINGS:
        entry = found.get(key)
        if entry is None or entry[1] != "place.mk":
            problems.append(f"{key} is not set in place.mk")
            continue
        value = resolve(entry[0])
        try:
            values[key] = float(value)
        except (TypeError, ValueError):
            problems.append(f"{key} = {entry[0]} is not a number")
    if problems:
        raise InputError("; ".join(problems))
    return values


def read_chains(path):
    try:
        chains = json.load(open(path))["chains"]
        return {name: chain["clock"] for chain in chains for name in chain["flops"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the chains in {path} ({type(error).__name__}: {error})")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, facts):
        self.masters = facts["masters"]
        self.ports = facts["ports"]
        self.insts = {}
        self.drivers = {}
        self.loads = {}
        for name, master, box, status, dont_touch, pins in facts["insts"]:
            self.insts[name] = {"master": master, "box": box, "status": status, "dont_touch": dont_touch,
                                "pins": {pin: (io, net) for pin, io, net in pins}}
            for pin, io, net in pins:
                if net is None:
                    continue
                if io == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.clock_memo = {}

    def master(self, inst):
        return self.masters[self.insts[inst]["master"]]

    def is_register(self, inst):
        master = self.master(inst)
        return master["sequential"] and not master["block"] and not self.insts[inst]["master"].startswith("ICG")

    def is_clock_gate(self, inst):
        return self.insts[inst]["master"].startswith("ICG")

    def is_logic(self, inst):
        master = self.master(inst)
        return not master["sequential"] and not master["block"]

    def passes(self, inst, kinds=PASS_THROUGH):
        return self.insts[inst]["master"].startswith(kinds)

    def inputs(self, inst):
        return [(pin, net) for pin, (io, net) in self.insts[inst]["pins"].items() if io == "INPUT"]

    def outputs(self, inst):
        return [(pin, net) for pin, (io, net) in self.insts[inst]["pins"].items() if io == "OUTPUT"]

    def input_port(self, net):
        return next((name for name, io in self.ports.get(net, []) if io == "INPUT"), None)

    def source(self, net, through_gates=False, kinds=PASS_THROUGH):
        """Input port behind buffers (and clock gates), else None."""
        for _ in range(128):
            if net is None:
                return None
            port = self.input_port(net)
            if port:
                return port
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst = drivers[0][0]
            if through_gates and self.is_clock_gate(inst):
                net = self.insts[inst]["pins"].get("CLK", (None, None))[1]
            elif self.passes(inst, kinds) and len(self.inputs(inst)) == 1:
                net = self.inputs(inst)[0][1]
            else:
                return None
        return None

    def clock(self, inst):
        net = self.insts[inst]["pins"].get("CLK", (None, None))[1]
        if net not in self.clock_memo:
            self.clock_memo[net] = self.source(net, through_gates=True)
        return self.clock_memo[net]

    def scan_only(self, net, depth=0):
        """True when a net feeds scan inputs and scan-out ports only."""
        if depth > 64:
            return False
        for name, io in self.ports.get(net, []):
            if io != "OUTPUT" or not name.startswith(SCAN_OUT):
                return False
        for inst, pin in self.loads.get(net, []):
            if self.is_register(inst) and pin == "SI":
                continue
            if (self.passes(inst) or self.scan_gate(inst, pin)) and not inst.startswith("spare_"):
                if all(self.scan_only(out, depth + 1) for _, out in self.outputs(inst) if out):
                    continue
            return False
        return True

    def scan_gate(self, inst, pin):
        # Each chain's end reaches its scan_out port through an AND gate
        # with scan_en, which holds the port at 0 in the functional mode.
        if not self.insts[inst]["master"].startswith("AND2"):
            return False
        others = [net for other, net in self.inputs(inst) if other != pin]
        return len(others) == 1 and self.source(others[0], kinds=BUFFERS) == SCAN_ENABLE

    def load_count(self, net):
        return len(self.loads.get(net, [])) + sum(1 for _, io in self.ports.get(net, []) if io == "OUTPUT")


def manhattan(x, y, box):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def centre(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def span(boxes):
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

class Results:
    def __init__(self, report=None, quiet=False):
        self.failed = {}
        self.used = {}
        self.over = {}
        self.sole = {}
        self.report = report
        self.quiet = quiet

    def say(self, text):
        if not self.quiet:
            print(text, flush=True)
        self.detail(text)

    def detail(self, text):
        if self.report:
            self.report.write(text + "\n")

    def check(self, category, figure, reasons):
        reasons = list(reasons)
        line = f"{'PASS' if not reasons else 'FAIL'} {category}: {figure}"
        if reasons:
            line += " [" + "; ".join(reasons[:3]) + (f" and {len(reasons) - 3} more" if len(reasons) > 3 else "") + "]"
            self.failed[category] = reasons
        self.say(line)
        for reason in reasons:
            self.detail(f"  {category}: {reason}")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def find_groups(netlist, results):
    groups = {}
    strays = []
    for name in netlist.insts:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None or match.group(3) not in GROUPS[match.group(1)][1]:
            strays.append(name)
            continue
        group = f"spare_{match.group(1)}{match.group(2)}"
        groups.setdefault(group, {"kind": GROUPS[match.group(1)][0], "plan": GROUPS[match.group(1)][1],
                                  "members": {}})["members"][match.group(3)] = name
    return groups, strays


def check_groups(netlist, groups, strays, results):
    lacking = [f"{name}_{suffix} missing" for name, group in sorted(groups.items())
               for suffix in group["plan"] if suffix not in group["members"]]
    lacking += [f"{name} is no planned member" for name in sorted(strays)]
    masters = []
    flavours = []
    cells = 0
    area = 0.0
    by_master = {}
    for name, group in sorted(groups.items()):
        for suffix, inst in sorted(group["members"].items()):
            master = netlist.insts[inst]["master"]
            base, _, flavour = master.rpartition("_ASAP7_75t_")
            cells += 1
            area += netlist.masters[master]["area"]
            by_master[master] = by_master.get(master, 0) + 1
            if base != group["plan"][suffix][0]:
                masters.append(f"{inst} is {master}, planned {group['plan'][suffix][0]}")
            if flavour != FLAVOUR:
                flavours.append(f"{inst} is {master} ({flavour or 'no'} flavour, planned LVT)")
    kinds = {kind: sorted(n for n, g in groups.items() if g["kind"] == kind) for kind in ("whole", "small")}
    for letter, (kind, _) in GROUPS.items():
        numbers = {int(name[7:]) for name in kinds[kind]}
        lacking += [f"spare_{letter}{n:02d} missing from the numbering" for n in range(max(numbers, default=-1))
                    if n not in numbers]
    if not kinds["whole"]:
        lacking.append("no whole spare group in the database")
    results.say(f"groups: {len(kinds['whole'])} whole, {len(kinds['small'])} small "
                f"({', '.join(kinds['small']) or 'none'}), {cells} cells, {area:.1f} um2")
    results.detail("masters: " + ", ".join(f"{m} {c}" for m, c in sorted(by_master.items())))
    results.check("groups", f"{len(groups)} groups, each with its {len(WHOLE_GROUP)} (whole) or "
                  f"{len(SMALL_GROUP)} (small) members", lacking)
    results.check("masters", f"{cells} spares on their planned masters", masters)
    flavour_count = {}
    for master, count in by_master.items():
        flavour = master.rpartition("_ASAP7_75t_")[2] or "?"
        flavour_count[flavour] = flavour_count.get(flavour, 0) + count
    results.check("flavour", ", ".join(f"{count} {'LVT' if f == 'L' else f}" for f, count in sorted(flavour_count.items()))
                  or "none", flavours)
    return cells


def check_fixed(netlist, groups, core, results):
    reasons = []
    count = 0
    for group in groups.values():
        for inst in group["members"].values():
            entry = netlist.insts[inst]
            count += 1
            if entry["status"] not in ("FIRM", "LOCKED"):
                reasons.append(f"{inst} is {entry['status']}")
            box = entry["box"]
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                reasons.append(f"{inst} at {box[:2]} lies outside the core")
    results.check("fixed", f"{count} spares FIRM or LOCKED inside the core", reasons)


def classify(netlist, groups, chains, results):
    """Sort every spare into used or unused and collect the faults."""
    faults = {key: [] for key in ("dont_touch", "ties", "outputs", "flops", "chains")}
    flops_by_clock = {clock: [] for clock in CLOCKS}
    unused_gates = 0
    for name, group in sorted(groups.items()):
        members = group["members"]
        lo, hi = f"{name}_lo", f"{name}_hi"
        own = set(members.values())
        tie_nets = {"lo": lo, "hi": hi}

        # Ties
        for suffix, (pin, level) in TIE_PINS.items():
            inst = members.get(suffix)
            if inst is None:
                continue
            net = netlist.insts[inst]["pins"].get(pin, (None, None))[1]
            if net != tie_nets[level]:
                faults["ties"].append(f"{inst} {pin} drives {net}, not {tie_nets[level]}")
                continue
            if netlist.drivers.get(net, []) != [(inst, pin)]:
                faults["ties"].append(f"{net} has drivers {netlist.drivers.get(net, [])}")
            outside = [f"{i}/{p}" for i, p in netlist.loads.get(net, []) if i not in own]
            if outside or netlist.ports.get(net):
                results.used[inst] = f"{net} also drives {(outside or ['a port'])[0]}"

        for suffix, inst in sorted(members.items()):
            entry = netlist.insts[inst]
            master, ties = group["plan"][suffix]
            if not entry["master"].startswith(master + "_"):
                continue
            notes = []
            if suffix in TIE_PINS:
                if inst not in results.used:
                    unused_gates += 1
                    if not entry["dont_touch"]:
                        faults["dont_touch"].append(f"{inst} unused without dont_touch")
                continue

            if master == FLOP:
                pins = entry["pins"]
                clock = netlist.clock(inst)
                d_net = pins.get("D", (None, None))[1]
                if d_net is None:
                    faults["flops"].append(f"{inst} D open")
                elif d_net == hi:
                    faults["flops"].append(f"{inst} D on {hi}, planned {lo}")
                elif d_net != lo:
                    notes.append(f"D on {d_net}")
                if clock not in CLOCKS:
                    faults["flops"].append(f"{inst} CLK on {pins.get('CLK', (None, None))[1]} reaches "
                                           f"{clock or 'no clock port'}")
                else:
                    flops_by_clock[clock].append(inst)
                if netlist.source(pins.get("SE", (None, None))[1], kinds=BUFFERS) != SCAN_ENABLE:
                    faults["flops"].append(f"{inst} SE on {pins.get('SE', (None, None))[1]}, not driven from {SCAN_ENABLE}")
                qn = pins.get("QN", (None, None))[1]
                si = pins.get("SI", (None, None))[1]
                if si is None or not (netlist.drivers.get(si) or netlist.input_port(si)):
                    faults["chains"].append(f"{inst} SI open")
                if qn is not None and len(netlist.drivers.get(qn, [])) > 1:
                    faults["outputs"].append(f"{inst} QN shares {qn} with another driver")
                if qn is None or netlist.load_count(qn) == 0:
                    faults["chains"].append(f"{inst} QN open")
                elif not netlist.scan_only(qn):
                    notes.append(f"QN on {qn} reaches logic")
                chain_clock = chains.get(inst)
                if chain_clock is None:
                    faults["chains"].append(f"{inst} on no chain")
                elif chain_clock != clock:
                    faults["chains"].append(f"{inst} on a {chain_clock} chain, clocked by {clock}")
                if entry["dont_touch"]:
                    faults["dont_touch"].append(f"{inst} is a flop with dont_touch (the tree builder stops on it)")
                if notes:
                    results.used[inst] = ", ".join(notes)
                continue

            # Gates
            for pin, net in netlist.inputs(inst):
                level = ties.get(pin)
                if level is None:
                    faults["ties"].append(f"{inst} {pin} is not in the plan")
                elif net is None:
                    faults["ties"].append(f"{inst} {pin} open")
                elif net == tie_nets[level]:
                    continue
                elif net in tie_nets.values():
                    faults["ties"].append(f"{inst} {pin} on {net}, planned {tie_nets[level]}")
                else:
                    notes.append(f"{pin} on {net}")
            for pin, net in netlist.outputs(inst):
                if net is not None and len(netlist.drivers.get(net, [])) > 1:
                    faults["outputs"].append(f"{inst} {pin} shares {net} with another driver")
                elif net is not None and netlist.load_count(net) > 0:
                    notes.append(f"{pin} drives {net}")
            if notes:
                results.used[inst] = ", ".join(notes)
            else:
                unused_gates += 1
                if not entry["dont_touch"]:
                    faults["dont_touch"].append(f"{inst} unused without dont_touch")
    return faults, flops_by_clock, unused_gates


def check_connections(netlist, groups, chains, results):
    faults, flops_by_clock, unused_gates = classify(netlist, groups, chains, results)
    flops = sum(1 for group in groups.values() for suffix, inst in group["members"].items()
                if group["plan"][suffix][0] == FLOP)
    used_gates = sum(1 for inst in results.used if FLOP not in netlist.insts[inst]["master"])
    results.say("spare flops by clock: " + ", ".join(f"{clock} {len(flops_by_clock[clock])}" for clock in CLOCKS))
    results.check("dont_touch", f"{unused_gates} unused gates keep dont_touch, {used_gates} used gates, "
                  f"no flop carries it", faults["dont_touch"])
    results.check("ties", "every unused input on its group's own tie net, each tie net driven by its own tie cell",
                  faults["ties"])
    results.check("outputs", "every spare output has its net to itself", faults["outputs"])
    results.check("flops", f"{flops} spare flops with D on the lo net, CLK from {' or '.join(CLOCKS)}, "
                  f"SE from {SCAN_ENABLE}", faults["flops"])
    on_chain = flops - len({r.split()[0] for r in faults["chains"]})
    results.check("chains", f"{on_chain} of {flops} spare flops stitched into a chain of their own clock",
                  faults["chains"])
    if results.used:
        results.say(f"used spares: {len(results.used)}")
        for inst, how in sorted(results.used.items()):
            results.say(f"  {inst}: {how}")
    else:
        results.say("used spares: none")
    return flops_by_clock


def clock_users(netlist):
    """Clocks that each cell uses: its own, or those of the registers its output reaches."""
    # Clock gates count as cells of their own clock, since an ECO on a
    # gated bank may need a spare flop beside the gate.
    users = {}
    for inst in netlist.insts:
        if netlist.is_register(inst) or netlist.is_clock_gate(inst):
            clock = netlist.clock(inst)
            if clock in CLOCKS:
                users.setdefault(inst, set()).add(clock)

    # Backward through logic from the data, scan and enable pins
    for clock in CLOCKS:
        stack = []
        for inst in netlist.insts:
            if netlist.is_register(inst) and clock in users.get(inst, ()):
                stack += [net for pin, net in netlist.inputs(inst) if pin in DATA_PINS and net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in netlist.drivers.get(net, []):
                if netlist.is_logic(driver) and clock not in users.get(driver, ()):
                    users.setdefault(driver, set()).add(clock)
                    stack += [n for _, n in netlist.inputs(driver) if n]
    return users


def channels_of(macros, gap_limit):
    found = []
    for left in macros:
        for right in macros:
            gap = right[0] - left[2]
            y0, y1 = max(left[1], right[1]), min(left[3], right[3])
            if 0 < gap <= gap_limit and y1 > y0:
                found.append([left[2], y0, right[0], y1])
    return found


def check_coverage(netlist, groups, flops_by_clock, settings, results):
    macros = [e["box"] for e in netlist.insts.values() if netlist.masters[e["master"]]["block"]]
    channels = channels_of(macros, settings["MHE_SPARE_CHANNEL_GAP"])
    halo_x, halo_y = settings["MHE_SPARE_HALO_X"], settings["MHE_SPARE_HALO_Y"]
    results.say(f"{len(macros)} macros, {len(channels)} SRAM channels: " +
                ", ".join(f"{c[2] - c[0]:.1f} x {c[3] - c[1]:.1f} um at ({c[0]:.1f}, {c[1]:.1f})" for c in channels))

    boxes = {name: span([netlist.insts[i]["box"] for i in g["members"].values()]) for name, g in groups.items()}
    whole = [(name, box) for name, box in boxes.items() if groups[name]["kind"] == "whole"]
    every = list(boxes.items())
    for name, box in sorted(boxes.items()):
        clocks = [netlist.clock(i) or "-" for s, i in sorted(groups[name]["members"].items())
                  if groups[name]["plan"][s][0] == FLOP]
        results.detail(f"  {name} {groups[name]['kind']:5s} ({box[0]:7.2f}, {box[1]:6.2f}) to "
                       f"({box[2]:7.2f}, {box[3]:6.2f})  flops on {', '.join(clocks)}")
    flop_boxes = {clock: [(inst, netlist.insts[inst]["box"]) for inst in flops] for clock, flops in flops_by_clock.items()}

    def nearest(x, y, candidates, second=False):
        best = (float("inf"), None)
        runner_up = float("inf")
        for name, box in candidates:
            distance = manhattan(x, y, box)
            if distance < best[0]:
                runner_up = best[0]
                best = (distance, name)
            elif distance < runner_up:
                runner_up = distance
        return best + (runner_up,) if second else best

    users = clock_users(netlist)
    farthest = {}
    reach = {"open": settings["MHE_SPARE_REACH"], "channel": settings["MHE_SPARE_CHANNEL_REACH"]}
    worst = {key: [] for key in ("open", "channel") + CLOCKS}
    counts = {key: 0 for key in worst}
    without_clock = 0
    for inst, entry in netlist.insts.items():
        master = netlist.masters[entry["master"]]
        if master["block"] or inst.startswith("spare_"):
            continue
        x, y = centre(entry["box"])
        blocked = any(b[0] - halo_x <= x <= b[2] + halo_x and b[1] - halo_y <= y <= b[3] + halo_y for b in macros)
        region = "channel" if not blocked and any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in channels) else "open"
        distance, group, runner_up = nearest(x, y, whole if region == "open" else every, second=True)
        if region == "open" and runner_up > reach["open"]:
            results.sole[group] = results.sole.get(group, 0) + 1
        worst[region].append((distance, inst, group, x, y))
        counts[region] += 1
        clocks = users.get(inst, ())
        without_clock += not clocks
        for clock in clocks:
            distance, flop = nearest(x, y, flop_boxes[clock])
            worst[clock].append((distance, inst, flop, x, y))
            counts[clock] += 1

    def summary(key, limit):
        values = sorted(worst[key], reverse=True)
        over = [v for v in values if v[0] > limit]
        results.over[key] = len(over)
        farthest[key] = [f"  {key} {distance:6.2f} um  {inst} at ({x:.1f}, {y:.1f}), nearest {target}"
                         for distance, inst, target, x, y in values[:10]]
        if not values:
            return "no cells", []
        top = values[0]
        figure = (f"{counts[key]} cells, worst {top[0]:.2f} um ({top[1]} at ({top[3]:.1f}, {top[4]:.1f}) "
                  f"to {top[2]}), {len(over)} over {limit:g} um")
        return figure, [f"{v[1]} at ({v[3]:.1f}, {v[4]:.1f}) {v[0]:.2f} um from {v[2]}" for v in over]

    figure, reasons = summary("open", reach["open"])
    results.check("coverage_open", "whole group within reach of every cell in the open rows: " + figure, reasons)
    results.detail("\n".join(farthest["open"]))
    figure, reasons = summary("channel", reach["channel"])
    if not channels:
        reasons.append("no SRAM channel found")
    results.check("coverage_channel", "some group within reach of every cell in an SRAM channel: " + figure, reasons)
    results.detail("\n".join(farthest["channel"]))
    figures = []
    reasons = []
    for clock in CLOCKS:
        figure, over = summary(clock, CLOCK_REACH_UM)
        figures.append(f"{clock} {figure}")
        reasons += over
        if not flop_boxes[clock]:
            reasons.append(f"no {clock} spare flop")
    results.check("coverage_clock", "spare flop of each clock that a cell uses within reach: " +
                  "; ".join(figures) + f"; {without_clock} cells use no clock", reasons)
    for clock in CLOCKS:
        results.detail("\n".join(farthest[clock]))

    # Insertion's own cfg_clk rule, reported only
    cfg_registers = [(i, e) for i, e in netlist.insts.items() if not i.startswith("spare_")
                     and netlist.is_register(i) and "cfg_clk" in users.get(i, ())]
    distances = [nearest(*centre(e["box"]), flop_boxes["cfg_clk"])[0] for _, e in cfg_registers]
    if distances:
        limit = settings["MHE_SPARE_CFG_REACH"]
        results.say(f"note: {len(distances)} cfg_clk registers, worst {max(distances):.1f} um from a cfg_clk spare flop, "
                    f"{sum(d > limit for d in distances)} over the insertion's {limit:g} um (not judged here)")


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def run(odb_path, chains_path, config, report=None, quiet=False):
    results = Results(report, quiet)
    start = time.time()
    try:
        problems = []
        for label, path in (("database", odb_path), ("chain file", chains_path), ("settings folder", config)):
            if not os.path.exists(path):
                problems.append(f"no {label} {path}")
        if problems:
            raise InputError("; ".join(problems))
        settings = read_settings(config)
        chains = read_chains(chains_path)
        facts = extract(odb_path)
    except InputError as error:
        results.failed["inputs"] = [str(error)]
        results.say(f"FAIL inputs: {error}")
        return results
    results.say(f"database {os.path.abspath(odb_path)}, read in {time.time() - start:.0f} s")
    results.say("settings: " + ", ".join(f"{k.replace('MHE_SPARE_', '')} {v:g}" for k, v in settings.items()) +
                f", clock reach {CLOCK_REACH_UM:g} um")

    netlist = Netlist(facts)
    groups, strays = find_groups(netlist, results)
    try:
        check_groups(netlist, groups, strays, results)
        check_fixed(netlist, groups, facts["core"], results)
        flops_by_clock = check_connections(netlist, groups, chains, results)
        check_coverage(netlist, groups, flops_by_clock, settings, results)
    except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
        results.failed["crash"] = [f"{type(error).__name__}: {error}"]
        results.say(f"FAIL crash: the check stopped ({type(error).__name__}: {error})")
    results.say(f"checked in {time.time() - start:.0f} s")
    return results


def verdict(results):
    if not results.failed:
        return "check_spares: PASS"
    parts = []
    for category, reasons in results.failed.items():
        parts.append(f"{category} ({len(reasons)}: {reasons[0]})")
    return "check_spares: FAIL " + "; ".join(parts)


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

def self_test(args):
    scratch = tempfile.mkdtemp(prefix="check_spares_", dir=args.work)
    print(f"self-test in {scratch}")
    cases = [("clean copy", None), ("one whole group removed", "remove"),
             ("one spare swapped to RVT", "rvt"), ("one spare used by a hand edit", "used")]
    outcome = []
    clean = None
    try:
        for label, fault in cases:
            start = time.time()
            target = args.odb
            notes = {}
            if fault:
                target = os.path.join(scratch, f"{fault}.odb")
                notes_path = os.path.join(scratch, f"{fault}.json")
                copy = os.path.join(scratch, "source.odb")
                if not os.path.exists(copy):
                    shutil.copyfile(args.odb, copy)
                # The group that alone covers most cells leaves the largest hole
                chosen = max(clean.sole, key=clean.sole.get) if clean and clean.sole else "-"
                code, output = openroad_python(PLANT, [copy, target, fault, notes_path, chosen], scratch)
                if code != 0 or not os.path.exists(notes_path):
                    print(f"FAIL  {label}: the fault could not be planted ({output.strip().splitlines()[-1:]})")
                    outcome.append(False)
                    continue
                notes = json.load(open(notes_path))
                if fault == "remove":
                    notes["text"] += f", the only group within reach of {clean.sole[chosen]} cells"
            with open(os.path.join(scratch, f"{fault or 'clean'}.rpt"), "w") as report:
                results = run(target, args.chains, args.config, report, quiet=True)
            line = verdict(results)
            if fault is None:
                clean = results
                ok = "inputs" not in results.failed and "crash" not in results.failed
                want = "the check runs"
            elif clean is None or "inputs" in clean.failed:
                ok = False
                want = "a clean run first"
            elif fault == "remove":
                grew = [k for k in ("open", "channel") if results.over.get(k, 0) > clean.over.get(k, 0)]
                ok = bool(grew) and any(f"coverage_{k}" in results.failed for k in grew)
                want = "FAIL on coverage"
            elif fault == "rvt":
                ok = any(notes["target"] in r for r in results.failed.get("flavour", []))
                want = f"FAIL on flavour at {notes['target']}"
            else:
                ok = notes["target"] in results.used and set(results.failed) == set(clean.failed)
                want = f"{notes['target']} listed as used, no new failure"
            outcome.append(ok)
            print(f"{'pass' if ok else 'FAIL'}  {label}{': ' + notes['text'] if notes else ''} "
                  f"({time.time() - start:.0f} s, want {want})")
            print(f"      {line[:400]}")
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    print(f"self-test {sum(outcome)} of {len(cases)} cases as expected")
    return all(outcome) and len(outcome) == len(cases)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the same run")
    parser.add_argument("--config", required=True, help="the flow's settings folder")
    parser.add_argument("--report", help="file for the detailed listing")
    parser.add_argument("--self-test", action="store_true",
                        help="plant faults in scratch copies of the database and expect each to be caught")
    parser.add_argument("--work", help="folder for the self-test's scratch copies (default: the system's)")
    args = parser.parse_args()

    if args.self_test:
        ok = self_test(args)
        print(f"check_spares: {'PASS' if ok else 'FAIL'} self-test")
        sys.exit(0 if ok else 1)

    report = None
    if args.report:
        try:
            report = open(args.report, "w")
        except OSError as error:
            print(f"check_spares: FAIL cannot write the report ({error})")
            sys.exit(1)
    results = run(args.odb, args.chains, args.config, report)
    line = verdict(results)
    print(line)
    if report:
        report.write(line + "\n")
        report.close()
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
