# ----------------------------------------------------------------------
# check_floorplan.py    Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

# Reads the placed database through OpenROAD's Python and the flow's
# settings, and fails on any miss: utilization, outline, keep-outs, pin
# sides, macro orientation and edges, routing layers and the M7
# reservation, scan flops and chains.

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

TIMEOUT = 1200

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

UTILIZATION = (0.53, 0.55)
ASPECT = (1.47, 1.53)
FLUSH_UM = 2.16
CHANNELS_UM = {"point": 8.0, "queue": 24.0, "solution": 12.0}
PIN_SIDES = [("pt_", "west", "M4"), ("hom_", "east", "M4"),
             ("cfg_", "south", "M5"), ("scan_", "south", "M5"),
             ("core_", "south", "M5")]
ROUTING = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
M7_SHARE = 1.0 / 3.0
SIGNAL_PINS = 388
SUPPLY_LAYERS = {"M8", "M9"}
SCAN_CHAINS = 16
CFG_CHAINS = (14, 15)
RESET_SYNC_FLOPS = 6

# ----------------------------------------------------------------------
# Extraction inside OpenROAD
# ----------------------------------------------------------------------

EXTRACT = r'''
import json, sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
um = lambda v: v / dbu
box = lambda b: [um(b.xMin()), um(b.yMin()), um(b.xMax()), um(b.yMax())]

facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}
facts["rows"] = [box(row.getBBox()) for row in block.getRows()]
facts["macros"] = []
facts["flops"] = {}
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        facts["macros"].append({"name": inst.getName(), "master": name, "orient": inst.getOrient(),
                                "status": inst.getPlacementStatus(), "box": box(inst.getBBox())})
    elif master.getType() == "CORE":
        cell_area += um(master.getWidth()) * um(master.getHeight())
    if master.isSequential() and not master.isBlock() and not name.startswith("ICG"):
        entry = {"master": name}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            entry[iterm.getMTerm().getName()] = net.getName() if net else None
        facts["flops"][inst.getName()] = entry
facts["cell_area"] = cell_area

facts["blockages"] = [{"box": box(b.getBBox()), "soft": b.isSoft(), "density": b.getMaxDensity()}
                      for b in block.getBlockages()]
facts["obstructions"] = [{"layer": o.getBBox().getTechLayer().getName(), "box": box(o.getBBox())}
                         for o in block.getObstructions()]

facts["pins"] = []
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            facts["pins"].append({"name": bterm.getName(), "type": bterm.getSigType(),
                                  "layer": shape.getTechLayer().getName(), "box": box(shape)})
    net = bterm.getNet()
    facts.setdefault("port_nets", {})[bterm.getName()] = net.getName() if net else None

# Source of a net behind any buffers that repair inserted
def source(net):
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not driver.getMaster().getName().startswith("BUF"):
            return net.getName()
        net = driver.findITerm("A").getNet()
    return None
for name, entry in facts["flops"].items():
    inst = block.findInst(name)
    for pin in ("SE", "SI"):
        iterm = inst.findITerm(pin)
        if iterm is not None:
            entry[pin + "_source"] = source(iterm.getNet())
facts["port_sources"] = {}
for bterm in block.getBTerms():
    facts["port_sources"][bterm.getName()] = source(bterm.getNet()) if bterm.getNet() else None

grid = block.findTrackGrid(tech.findLayer("M7"))
facts["m7_tracks"] = [um(x) for x in grid.getGridX()]

facts["supply_shapes"] = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                facts["supply_shapes"].append([shape.getTechLayer().getName()] + box(shape))

# Clock root of each net that clocks a flop, through buffers and gates
roots = {}
def root(net):
    seen = 0
    while net is not None and seen < 32:
        seen += 1
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return None
        inst = driver.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        follow = inst.findITerm(pin)
        net = follow.getNet() if follow else None
    return None
for name, entry in facts["flops"].items():
    clock_net = entry.get("CLK")
    if clock_net not in roots:
        roots[clock_net] = root(block.findNet(clock_net)) if clock_net else None
    entry["clock"] = roots[clock_net]

json.dump(facts, open(sys.argv[2], "w"))
print("extracted")
'''


def extract(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "extract.py")
        facts_path = os.path.join(folder, "facts.json")
        with open(script, "w") as handle:
            handle.write(EXTRACT)
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python",
                                     script, odb_path, facts_path],
                                    capture_output=True, text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            sys.exit("check_floorplan.py: the extraction timed out")
        if result.returncode != 0 or not os.path.exists(facts_path):
            sys.exit("check_floorplan.py: the extraction failed\n" + result.stdout + result.stderr)
        return json.load(open(facts_path))


def settings(folder):
    found = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".mk"):
            continue
        for line in open(os.path.join(folder, name)):
            match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, text):
        if ok:
            self.passes += 1
            print("pass  " + text)
        else:
            self.failures.append(text)
            print("FAIL  " + text)


def side_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0] + 1e-3:
        return "west"
    if x1 >= die[2] - 1e-3:
        return "east"
    if y0 <= die[1] + 1e-3:
        return "south"
    if y1 >= die[3] - 1e-3:
        return "north"
    return "inside"


def check_outline(facts, flow, outline, report):
    core = facts["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    synth_area = float(outline.get("MHE_CELL_AREA", "nan"))
    start = (synth_area + macro_area) / (width * height)
    report.check(UTILIZATION[0] <= start <= UTILIZATION[1],
                 f"starting utilization {start:.3f} (synthesised cells {synth_area:.0f} um2 and macros "
                 f"{macro_area:.0f} um2 over core {width:.2f} x {height:.2f} um)")
    report.check(ASPECT[0] <= width / height <= ASPECT[1], f"aspect ratio {width / height:.3f}")
    placed = (facts["cell_area"] + macro_area) / (width * height)
    print(f"info  placed utilization {placed:.3f} (cells {facts['cell_area']:.0f} um2, taps included)")


def macro_roles(macros):
    points = sorted([m for m in macros if m["master"] == "fakeram_256x64"], key=lambda m: m["name"])
    wides = [m for m in macros if m["master"] == "fakeram7_64x256"]
    solution = [m for m in wides if "solution" in m["name"]]
    low = [m for m in wides if "_lo/" in m["name"]]
    high = [m for m in wides if "_hi/" in m["name"]]
    return points, solution, low, high


def check_macros(facts, report):
    core = facts["core"]
    macros = facts["macros"]
    report.check(len(macros) == 7, f"{len(macros)} macros")
    points, solution, low, high = macro_roles(macros)
    if len(points) != 4 or len(solution) != 1 or len(low) != 1 or len(high) != 1:
        report.check(False, "macro roles: four point banks, two queue halves and the solution store")
        return
    north = ("north", lambda m: core[3] - m["box"][3])
    south = ("south", lambda m: m["box"][1] - core[1])
    west = ("west", lambda m: m["box"][0] - core[0])
    east = ("east", lambda m: core[2] - m["box"][2])
    gap = lambda left, right: right["box"][0] - left["box"][2]

    p0, p1, p2, p3 = points
    q0, q1, s = low[0], high[0], solution[0]
    for macro, orient, edges in [(p0, "MY", (north, west)), (p1, "R0", (north,)),
                                 (p2, "MY", (south, west)), (p3, "R0", (south,)),
                                 (q0, "MY", (north,)), (q1, "R0", (north,)), (s, "R0", (north, east))]:
        report.check(macro["orient"] == orient, f"{macro['name']} orientation {macro['orient']} (want {orient})")
        for edge, distance_to in edges:
            distance = distance_to(macro)
            report.check(0 <= distance < FLUSH_UM,
                         f"{macro['name']} flush with the {edge} core edge ({distance:.3f} um)")
        report.check(macro["status"] in ("FIRM", "LOCKED"), f"{macro['name']} fixed ({macro['status']})")
    report.check(p1["box"][1] == p0["box"][1] and p3["box"][1] == p2["box"][1], "point pairs level")
    report.check(CHANNELS_UM["point"] <= gap(p0, p1) < CHANNELS_UM["point"] + 1,
                 f"north point channel {gap(p0, p1):.2f} um")
    report.check(CHANNELS_UM["point"] <= gap(p2, p3) < CHANNELS_UM["point"] + 1,
                 f"south point channel {gap(p2, p3):.2f} um")
    report.check(CHANNELS_UM["queue"] <= gap(q0, q1) < CHANNELS_UM["queue"] + 1,
                 f"queue channel {gap(q0, q1):.2f} um")
    report.check(CHANNELS_UM["solution"] <= gap(q1, s) < CHANNELS_UM["solution"] + 1,
                 f"solution channel {gap(q1, s):.2f} um")
    middle = (core[0] + core[2]) / 2
    report.check(q0["box"][0] > p1["box"][2] and q1["box"][2] > middle, "queue pair north, centre-east")

    # Keep-outs: a soft blockage over each channel, and no row within the
    # macro halo
    for left, right, label in [(p0, p1, "north point"), (p2, p3, "south point"),
                               (q0, q1, "queue"), (q1, s, "solution")]:
        covered = any(b["soft"] and abs(b["box"][0] - left["box"][2]) < 0.01
                      and abs(b["box"][2] - right["box"][0]) < 0.01 for b in facts["blockages"])
        report.check(covered, f"soft blockage over the {label} channel")
    inside = 0
    for row in facts["rows"]:
        for macro in macros:
            b = macro["box"]
            if row[0] < b[2] + 1.0 and row[2] > b[0] - 1.0 and row[1] < b[3] + 1.0 and row[3] > b[1] - 1.0:
                inside += 1
    report.check(inside == 0, f"{inside} rows within 1 um of a macro")


def check_pins(facts, report):
    die = facts["die"]
    wrong = []
    count = 0
    for pin in facts["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        count += 1
        want = [(side, layer) for prefix, side, layer in PIN_SIDES if pin["name"].startswith(prefix)]
        if not want:
            wrong.append(f"{pin['name']} has no side")
            continue
        side = side_of(pin["box"], die)
        if (side, pin["layer"]) != want[0]:
            wrong.append(f"{pin['name']} on {side} {pin['layer']}, want {want[0][0]} {want[0][1]}")
    report.check(count == SIGNAL_PINS and not wrong,
                 f"{count} signal pins by side" + ("" if not wrong else ": " + "; ".join(wrong[:5])))
    supply = {p["layer"] for p in facts["pins"] if p["type"] in ("POWER", "GROUND")}
    report.check(supply and supply <= SUPPLY_LAYERS, f"supply pins on {sorted(supply)}")


def check_layers(facts, flow, report):
    for name, want in ROUTING.items():
        report.check(flow.get(name) == want, f"{name} {flow.get(name)} (want {want})")

    # M7 reservation: full-height columns, evenly spaced, a third of the
    # tracks, with no supply metal inside
    die = facts["die"]
    columns = sorted(o["box"] for o in facts["obstructions"] if o["layer"] == "M7")
    full = all(abs(c[1] - die[1]) < 1e-3 and abs(c[3] - die[3]) < 1e-3 for c in columns)
    report.check(bool(columns) and full, f"{len(columns)} full-height M7 routing blockages")
    tracks = facts["m7_tracks"]
    firsts = [min(i for i, x in enumerate(tracks) if c[0] < x < c[2]) for c in columns]
    strides = {b - a for a, b in zip(firsts, firsts[1:])}
    report.check(len(strides) == 1, f"M7 blockages evenly spaced (every {sorted(strides)} tracks)")
    kept = sum(1 for x in tracks if any(c[0] < x < c[2] for c in columns))
    report.check(kept / len(tracks) >= M7_SHARE - 1e-9,
                 f"M7 reservation {kept} of {len(tracks)} tracks ({100.0 * kept / len(tracks):.1f}%)")
    intruding = [s for s in facts["supply_shapes"] if s[0] == "M7"
                 and any(c[0] < s[3] and s[1] < c[2] for c in columns)]
    report.check(not intruding, f"{len(intruding)} supply shapes in the reserved M7 columns")
    straps = [s for s in facts["supply_shapes"] if s[0] == "M7" and max(s[3] - s[1], s[4] - s[2]) > 2.0]
    report.check(not straps, f"{len(straps)} M7 supply straps")


def check_scan(facts, chains_path, report):
    flops = facts["flops"]
    plain = [name for name, f in flops.items() if not f["master"].startswith("SDFH")]
    report.check(len(plain) == RESET_SYNC_FLOPS and all("rst" in name for name in plain),
                 f"{len(plain)} non-scan flops, all in reset synchronizers")
    scan = {name: f for name, f in flops.items() if f["master"].startswith("SDFH")}
    enable = facts["port_nets"].get("scan_en")
    report.check(all(f.get("SE_source") == enable for f in scan.values()),
                 "every scan flop's SE driven from scan_en")

    if not os.path.exists(chains_path):
        report.check(False, f"chain file {chains_path}")
        return
    chains = json.load(open(chains_path))["chains"]
    report.check(len(chains) == SCAN_CHAINS, f"{len(chains)} chains")
    seen = set()
    lengths = {}
    for chain in chains:
        index = chain["index"]
        names = chain["flops"]
        seen.update(names)
        want_clock = "cfg_clk" if index in CFG_CHAINS else "core_clk"
        clocks = {scan[n]["clock"] for n in names if n in scan}
        previous = facts["port_nets"].get(f"scan_in[{index}]")
        linked = all(n in scan for n in names)
        for name in names:
            if not linked or scan[name].get("SI_source") != previous:
                linked = False
                break
            previous = scan[name].get("QN")
        linked = linked and facts["port_sources"].get(f"scan_out[{index}]") == previous
        report.check(clocks == {want_clock} and chain["clock"] == want_clock,
                     f"chain {index} within {want_clock} ({sorted(c or '?' for c in clocks)})")
        report.check(linked, f"chain {index} connected from scan_in to scan_out ({len(names)} flops)")
        report.check(not re.search(r"_sync/\S*meta_q", names[-1]),
                     f"chain {index} does not end on a synchronizer's first stage")
        report.check(chain["inverting"] == (len(names) % 2 == 1), f"chain {index} inversion recorded")
        lengths.setdefault(want_clock, []).append(len(names))
    report.check(seen == set(scan), f"{len(seen)} of {len(scan)} scan flops on a chain")
    for clock, values in lengths.items():
        report.check(max(values) - min(values) <= 2, f"{clock} chains balanced ({min(values)} to {max(values)})")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings folder")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    for path in (args.odb, args.config, args.outline):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan.py: {path} does not exist")
    facts = extract(args.odb)
    flow = settings(args.config)
    outline = {}
    for line in open(args.outline):
        match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            outline[match.group(1)] = match.group(2)

    report = Report()
    check_outline(facts, flow, outline, report)
    check_macros(facts, report)
    check_pins(facts, report)
    check_layers(facts, flow, report)
    check_scan(facts, args.chains, report)

    print(f"{report.passes} passed, {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
