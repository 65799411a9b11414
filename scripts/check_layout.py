# ----------------------------------------------------------------------
# check_layout.py    Final layout against the floorplan and clock targets
# ----------------------------------------------------------------------

import argparse
import importlib.util
import contextlib
import io
import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ODB_TIMEOUT = 900
STA_TIMEOUT = 2400

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

SLVT_SHARE_MAX = 0.25
PORT_SKEW_SHARE = 0.05
PERIODS_PS = {"core_clk": 1111.0, "cfg_clk": 5000.0}
SHIFT_PERIOD_PS = 10000.0
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
INTERFACES = ("points", "homography", "ring_in", "ring_out", "scan")
INJECTIONS = ("utilization", "slvt", "clock", "m7", "macro", "pin")

# ----------------------------------------------------------------------
# Extraction inside OpenROAD
# ----------------------------------------------------------------------

EXTRACT = r'''
import json, sys
import odb

odb_path, facts_path, faults, written_path = sys.argv[1:5]
inject = set(faults.split(",")) - {""}
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
m7 = tech.findLayer("M7")
facts = {"injected": []}

def physical(master):
    kind = master.getType()
    return kind in ("CORE_WELLTAP", "CORE_SPACER") or kind.startswith("ENDCAP")

def logic(master):
    return master.getType().startswith("CORE") and not physical(master)

columns = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer() == m7]

# Faults for the checks' own tests
if "utilization" in inject:
    shrunk = odb.Rect(core.xMin(), core.yMin(), core.xMax() - core.dx() // 10, core.yMax())
    block.setCoreArea(shrunk)
    core = block.getCoreArea()
    facts["injected"].append("core narrowed by a tenth on its east side")

if "slvt" in inject:
    cells = [inst for inst in block.getInsts() if logic(inst.getMaster())]
    wanted = int(0.30 * len(cells))
    have = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in cells:
        if have >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            have += 1
            swapped += 1
    facts["injected"].append(f"{swapped} cells swapped to SLVT masters")

if "m7" in inject:
    if not columns:
        sys.exit("no M7 obstruction to route into")
    column = columns[len(columns) // 2]
    net = odb.dbNet_create(block, "layout_check_m7_wire")
    net.setSigType("SIGNAL")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m7, "ROUTED")
    x = (column.xMin() + column.xMax()) // 2
    encoder.addPoint(x, core.yMin() + 10 * dbu)
    encoder.addPoint(x, core.yMin() + 40 * dbu)
    encoder.end()
    facts["injected"].append(f"30 um M7 signal wire at x {x / dbu:.3f} um")

if "macro" in inject:
    inst = block.findInst("u_point_store/u_point_bank0/u_macro")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0" if inst.getOrient() != "R0" else "MY")
    inst.setPlacementStatus(status)
    facts["injected"].append(f"{inst.getName()} turned to {inst.getOrient()}")

if "pin" in inject:
    bterm = block.findBTerm("pt_valid")
    pin = bterm.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = shape.getTechLayer()
    width = shape.xMax() - shape.xMin()
    y0, y1 = shape.yMin(), shape.yMax()
    odb.dbBPin_destroy(pin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, die.xMax() - width, y0, die.xMax(), y1)
    moved.setPlacementStatus("PLACED")
    facts["injected"].append("pt_valid moved to the east edge")

if inject & {"utilization", "macro", "pin"}:
    odb.write_db(db, written_path)
    facts["written"] = written_path

# Areas and threshold voltages of the standard cells
area = lambda master: master.getWidth() * master.getHeight() / dbu / dbu
groups = {"logic": 0.0, "tap": 0.0, "decap": 0.0, "fill": 0.0, "macro": 0.0}
counts = {"logic": 0, "logic_slvt": 0, "physical": 0, "physical_slvt": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    slvt = name.endswith("_SL")
    if master.isBlock():
        groups["macro"] += area(master)
    elif logic(master):
        groups["logic"] += area(master)
        counts["logic"] += 1
        counts["logic_slvt"] += slvt
    elif physical(master):
        kind = "tap" if master.getType() == "CORE_WELLTAP" else "decap" if name.startswith("DECAP") else "fill"
        groups[kind] += area(master)
        counts["physical"] += 1
        counts["physical_slvt"] += slvt
facts["areas"] = groups
facts["counts"] = counts
facts["core"] = [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]

# Signal metal on M7 against the reserved columns
def touches_m7(shape):
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        return shape.getTechLayer() == m7
    return m7 in (via.getBottomLayer(), via.getTopLayer())

def in_column(x0, y0, x1, y1):
    return any(c.xMin() < x1 and x0 < c.xMax() and c.yMin() < y1 and y0 < c.yMax() for c in columns)

routed_nets = 0
m7_shapes = 0
m7_length = 0.0
intruders = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        routed_nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if not touches_m7(shape):
                    continue
                m7_shapes += 1
                if not shape.isVia():
                    m7_length += max(shape.getDX(), shape.getDY()) / dbu
                if in_column(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    intruders.setdefault(net.getName(), []).append(
                        [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu])
    for swire in net.getSWires():
        for box in swire.getWires():
            layers = [box.getTechLayer()] if not box.isVia() else [
                (box.getTechVia() or box.getBlockVia()).getBottomLayer(),
                (box.getTechVia() or box.getBlockVia()).getTopLayer()]
            if m7 in layers:
                m7_shapes += 1
                if in_column(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    intruders.setdefault(net.getName(), []).append(
                        [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
facts["m7"] = {"columns": len(columns), "routed_nets": routed_nets, "shapes": m7_shapes,
               "length_um": m7_length, "intruders": intruders}

json.dump(facts, open(facts_path, "w"))
print("extracted")
'''


def openroad(arguments, timeout):
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"] + arguments,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    return result.returncode, result.stdout + result.stderr


def floorplan_rules():
    path = os.path.join(HERE, "check_floorplan.py")
    spec = importlib.util.spec_from_file_location("check_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_makefile(path):
    found = {}
    for line in open(path):
        match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

class Results:
    def __init__(self, report_path):
        self.report = open(report_path, "w")
        self.failed = []

    def detail(self, text):
        self.report.write(text + "\n")

    def check(self, name, ok, figure, reasons=()):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {figure}"
        if not ok and reasons:
            line += " [" + "; ".join(list(reasons)[:4]) + (" ..." if len(reasons) > 4 else "") + "]"
        print(line, flush=True)
        self.detail(line)
        if not ok:
            self.failed.append(name)


def floorplan_items(rules, function, *arguments):
    # The floorplan rules print their own pass and FAIL lines.
    report = rules.Report()
    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        function(*arguments, report)
    return report, buffer.getvalue().splitlines()


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_utilization(facts, plan, flow, outline, rules, results):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = facts["areas"]
    defined = (areas["logic"] + areas["macro"]) / core_area
    with_tap = (areas["logic"] + areas["tap"] + areas["decap"] + areas["macro"]) / core_area
    with_fill = with_tap + areas["fill"] / core_area
    results.detail(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    results.detail(f"  standard cells {areas['logic']:.1f} um2, taps {areas['tap']:.1f}, decaps {areas['decap']:.1f}, "
                   f"fill {areas['fill']:.1f}, macros {areas['macro']:.1f} um2")

    report, lines = floorplan_items(rules, rules.check_outline, plan, flow, outline)
    for line in lines:
        results.detail("  floorplan rule: " + line)
    reasons = list(report.failures)
    wanted = [float(v) for v in outline.get("CORE_AREA", "").split()]
    same = len(wanted) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(core, wanted))
    if not same:
        reasons.append(f"core {core} is not the outline's {wanted}")
    start = re.search(r"starting utilization (\S+)", " ".join(lines))
    figure = (f"starting {start.group(1) if start else '?'} on the final core (the specification's 54%), "
              f"now {defined:.3f} as defined (standard cells without taps, decaps and fill), "
              f"{with_tap:.3f} with taps and decaps, {with_fill:.3f} with fill as well")
    results.check("utilization", not reasons and start is not None, figure, reasons)


def check_slvt(facts, results):
    counts = facts["counts"]
    if counts["logic"] == 0:
        results.check("slvt_share", False, "no standard cells found")
        return
    share = counts["logic_slvt"] / counts["logic"]
    overall = (counts["logic_slvt"] + counts["physical_slvt"]) / (counts["logic"] + counts["physical"])
    figure = (f"{counts['logic_slvt']} of {counts['logic']} standard cells ({100 * share:.2f}%, limit "
              f"{100 * SLVT_SHARE_MAX:.0f}%), {100 * overall:.2f}% counting taps, decaps and fill")
    results.check("slvt_share", share <= SLVT_SHARE_MAX, figure)


def statistics(values):
    if not values:
        return None
    return min(values), sum(values) / len(values), max(values)


def check_clocks(table_path, log, results):
    reasons = []
    if not os.path.exists(table_path) or "MHE-CLOCK done" not in log:
        results.check("clock_tree", False, "the timing session did not finish", [log.strip()[-300:]])
        return
    sinks = []
    for line in open(table_path):
        fields = line.split()
        if len(fields) == 8 and fields[0] == "sink":
            kind, clock, slow, fast, gate, interfaces, pin = fields[1:]
            sinks.append({"kind": kind, "clock": clock, "slow": slow, "fast": fast, "gate": gate,
                          "interfaces": [] if interfaces == "-" else interfaces.split(","), "pin": pin})
        else:
            reasons.append("unparsed line: " + line.strip()[:80])
    parasitics = re.search(r"MHE-CLOCK parasitics (.*)", log)
    results.detail(f"  parasitics: {parasitics.group(1) if parasitics else '?'}")
    for line in log.splitlines():
        if line.startswith("MHE-CLOCK injected") or line.startswith("MHE-CLOCK interface"):
            results.detail("  " + line.replace("MHE-CLOCK ", ""))

    # No source latency is set, so an arrival counts from the clock edge
    # at the port, through the port's BUFx2 driver.
    unclocked = [s["pin"] for s in sinks if s["clock"] == "-" or "none" in (s["slow"], s["fast"])]
    if unclocked:
        reasons.append(f"{len(unclocked)} register clock pins without a propagated clock, first {unclocked[:3]}")
    insertion = {}
    for sink in sinks:
        if sink["pin"] in unclocked:
            continue
        try:
            insertion[sink["pin"]] = {corner: float(sink[corner]) for corner in CORNERS}
        except ValueError:
            reasons.append("unparsed arrival at " + sink["pin"])

    summary = []
    for clock in PERIODS_PS:
        members = [s for s in sinks if s["clock"] == clock and s["pin"] in insertion]
        if not members:
            reasons.append(f"no register is clocked by {clock}")
            continue
        for corner in CORNERS:
            tag = CORNER_NAMES[corner]
            data = [insertion[s["pin"]][corner] for s in members if s["kind"] != "gate"]
            low, mean, high = statistics(data)
            results.detail(f"  {clock} {tag} registers and SRAMs {len(data)}: insertion min {low:.1f} mean "
                           f"{mean:.1f} max {high:.1f} ps, skew {high - low:.1f} ps")
            summary.append(f"{clock} {tag} {low:.0f}/{mean:.0f}/{high:.0f} ps skew {high - low:.0f}")
            for kind, label in (("flop", "flops"), ("gate", "clock-gate cells"), ("sram", "SRAM clk pins")):
                values = [insertion[s["pin"]][corner] for s in members if s["kind"] == kind]
                if values:
                    low, mean, high = statistics(values)
                    results.detail(f"    {label:17s} {len(values):6d}: min {low:7.1f} mean {mean:7.1f} "
                                   f"max {high:7.1f} ps, skew {high - low:6.1f} ps")

            # Spread behind each clock gate
            behind = {}
            for sink in members:
                if sink["gate"] != "-" and sink["kind"] != "gate":
                    behind.setdefault(sink["gate"], []).append(insertion[sink["pin"]][corner])
            free = [insertion[s["pin"]][corner] for s in members if s["gate"] == "-" and s["kind"] != "gate"]
            if free:
                low, mean, high = statistics(free)
                results.detail(f"    {'ungated sinks':17s} {len(free):6d}: min {low:7.1f} mean {mean:7.1f} "
                               f"max {high:7.1f} ps, skew {high - low:6.1f} ps")
            spreads = sorted(((max(v) - min(v), gate, len(v), min(v), max(v)) for gate, v in behind.items()),
                             reverse=True)
            if spreads:
                values = [s[0] for s in spreads]
                results.detail(f"    behind {len(spreads)} clock gates: spread mean "
                               f"{sum(values) / len(values):.1f} ps, max {values[0]:.1f} ps")
                for spread, gate, count, low, high in spreads:
                    results.detail(f"      {gate}: {count} sinks, {low:.1f} to {high:.1f} ps, spread {spread:.1f} ps")

    # Registers at the ports, whose arrivals set the port budgets
    worst = None
    for interface in INTERFACES:
        for clock in PERIODS_PS:
            members = [s for s in sinks if interface in s["interfaces"] and s["clock"] == clock
                       and s["pin"] in insertion]
            if not members:
                continue
            period = SHIFT_PERIOD_PS if interface == "scan" else PERIODS_PS[clock]
            budget = PORT_SKEW_SHARE * period
            for corner in CORNERS:
                tag = CORNER_NAMES[corner]
                values = [insertion[s["pin"]][corner] for s in members]
                low, mean, high = statistics(values)
                skew = high - low
                results.detail(f"  port registers {interface} on {clock} {tag} {len(values)}: min {low:.1f} mean "
                               f"{mean:.1f} max {high:.1f} ps, skew {skew:.1f} ps against {budget:.1f} ps")
                late = max(members, key=lambda s: insertion[s["pin"]][corner])
                early = min(members, key=lambda s: insertion[s["pin"]][corner])
                results.detail(f"    earliest {early['pin']}, latest {late['pin']}")
                if worst is None or skew / budget > worst[0]:
                    worst = (skew / budget, f"{interface} {tag} {skew:.1f} of {budget:.1f} ps")
                if skew > budget:
                    reasons.append(f"{interface} registers on {clock} at {tag} spread {skew:.1f} ps, "
                                   f"over {budget:.1f} ps")
    if worst is None:
        reasons.append("no register found at any port interface")
    results.detail("  registers at the ports, arrival at SS and FF in ps")
    for sink in sorted((s for s in sinks if s["interfaces"] and s["pin"] in insertion), key=lambda s: s["pin"]):
        times = insertion[sink["pin"]]
        results.detail(f"    {','.join(sink['interfaces']):28s} {sink['clock']:8s} {times['slow']:7.1f} "
                       f"{times['fast']:7.1f}  {sink['pin']}")
    figure = "; ".join(summary) + (f"; worst port-register skew {worst[1]}" if worst else "")
    results.check("clock_tree", not reasons, figure, reasons)


def check_m7(facts, plan, flow, rules, results):
    report, lines = floorplan_items(rules, rules.check_layers, plan, flow)
    for line in lines:
        results.detail("  floorplan rule: " + line)
    reasons = list(report.failures)
    m7 = facts["m7"]
    share = re.search(r"M7 reservation (\d+) of (\d+) tracks \(([\d.]+)%\)", " ".join(lines))
    for name, boxes in sorted(m7["intruders"].items()):
        results.detail(f"  {name}: {len(boxes)} M7 shapes in reserved columns, first {boxes[0]}")
    if m7["intruders"]:
        count = sum(len(b) for b in m7["intruders"].values())
        reasons.append(f"{count} signal shapes of {len(m7['intruders'])} nets in the reserved columns, "
                       f"first {sorted(m7['intruders'])[:3]}")
    if m7["routed_nets"] == 0:
        reasons.append("the database holds no routed signal wire, so the reservation cannot be judged")
    figure = (f"{m7['columns']} columns holding {share.group(3) if share else '?'}% of the M7 tracks "
              f"(the specification's third), {m7['shapes']} signal shapes on M7 ({m7['length_um']:.0f} um) "
              f"over {m7['routed_nets']} routed nets, {sum(len(b) for b in m7['intruders'].values())} in the columns")
    results.check("m7_reservation", not reasons and share is not None, figure, reasons)


def check_pins_and_macros(plan, rules, results):
    report, lines = floorplan_items(rules, rules.check_pins, plan)
    for line in lines:
        results.detail("  floorplan rule: " + line)
    count = re.search(r"(\d+) signal pins by side", " ".join(lines))
    results.check("pin_sides", not report.failures,
                  f"{count.group(1) if count else '?'} signal pins held to their edges and layers, supply pins to M8 and M9",
                  report.failures)

    report, lines = floorplan_items(rules, rules.check_macros, plan)
    for line in lines:
        results.detail("  floorplan rule: " + line)
    orient = [line for line in lines if " orientation " in line]
    results.check("macros", not report.failures,
                  f"{len(plan.get('macros', []))} macros, {sum(1 for l in orient if l.startswith('pass'))} of "
                  f"{len(orient)} in their orientation, {report.passes} of "
                  f"{report.passes + len(report.failures)} placement rules passed",
                  report.failures)


def guarded(name, results, check, *arguments):
    try:
        check(*arguments)
    except Exception as error:
        results.check(name, False, f"the check crashed ({type(error).__name__}: {error})")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings folder")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, CORNER slow or fast")
    parser.add_argument("--work", default="build/layout_checks", help="folder for the logs and the report")
    parser.add_argument("--inject", action="append", default=[], choices=INJECTIONS,
                        help="alter the loaded database to see a check fail (repeatable)")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    tag = "+".join(sorted(set(args.inject))) or "final"
    results = Results(os.path.join(args.work, f"layout_{tag}.rpt"))
    results.detail(f"database {os.path.abspath(args.odb)}")

    missing = [path for path in [args.odb, args.config, args.outline] if not os.path.exists(path)]
    spef = []
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not os.path.exists(path):
            missing.append(entry)
        spef.append(f"{corner}={os.path.abspath(path)}")
    if missing:
        for name in ("utilization", "slvt_share", "clock_tree", "m7_reservation", "pin_sides", "macros"):
            results.check(name, False, "cannot run", [f"missing {', '.join(missing)}"])
        sys.exit(1)
    rules = floorplan_rules()
    flow = rules.settings(args.config)
    outline = read_makefile(args.outline)

    # Timing session in the background
    arrivals = os.path.abspath(os.path.join(args.work, f"clock_{tag}.arrivals"))
    if os.path.exists(arrivals):
        os.unlink(arrivals)
    environment = dict(os.environ, MHE_ODB=os.path.abspath(args.odb), MHE_FLOW=os.path.abspath(args.config),
                       MHE_ARRIVALS=arrivals, MHE_SPEF=" ".join(spef),
                       MHE_INJECT="clock" if "clock" in args.inject else "")
    clock_log_path = os.path.join(args.work, f"clock_{tag}.log")
    clock_log = open(clock_log_path, "w")
    timing = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit",
                               os.path.join(HERE, "clock_report.tcl")],
                              stdout=clock_log, stderr=subprocess.STDOUT, env=environment)

    # Layout facts, then the floorplan rules' own extraction of the
    # same database (or of the altered copy)
    facts = None
    plan = None
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "extract.py")
        facts_path = os.path.join(folder, "facts.json")
        written = os.path.abspath(os.path.join(args.work, f"altered_{tag}.odb"))
        with open(script, "w") as handle:
            handle.write(EXTRACT)
        code, output = openroad(["-python", script, args.odb, facts_path, ",".join(args.inject), written], ODB_TIMEOUT)
        if code == 0 and os.path.exists(facts_path):
            facts = json.load(open(facts_path))
        else:
            results.detail("extraction failed:\n" + output)
    if facts is not None:
        for text in facts["injected"]:
            print("injected: " + text, flush=True)
            results.detail("injected: " + text)
        try:
            plan = rules.extract(facts.get("written", args.odb))
        except SystemExit as error:
            results.detail(f"floorplan extraction failed: {error}")
        if "written" in facts:
            os.unlink(facts["written"])

    if facts is None or plan is None:
        for name in ("utilization", "slvt_share", "m7_reservation", "pin_sides", "macros"):
            results.check(name, False, "the database could not be read (see the report)")
    else:
        guarded("utilization", results, check_utilization, facts, plan, flow, outline, rules, results)
        guarded("slvt_share", results, check_slvt, facts, results)
        guarded("m7_reservation", results, check_m7, facts, plan, flow, rules, results)
        guarded("pin_sides and macros", results, check_pins_and_macros, plan, rules, results)

    try:
        timing.wait(timeout=STA_TIMEOUT)
    except subprocess.TimeoutExpired:
        timing.kill()
        timing.wait()
    clock_log.close()
    log = open(clock_log_path).read()
    if timing.returncode != 0:
        log = log.replace("MHE-CLOCK done", "")
    for line in log.splitlines():
        if line.startswith("MHE-CLOCK injected"):
            print("injected: " + line.split(" ", 2)[2])
    guarded("clock_tree", results, check_clocks, arrivals, log, results)

    verdict = "FAIL" if results.failed else "PASS"
    print(f"check_layout.py: {verdict} ({len(results.failed)} of 6 checks failed), details in {results.report.name}")
    results.report.close()
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
