#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py    Consistency of the hand-off views
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

VIEW_FILES = ["mhe.gds", "mhe.lef", "mhe_ss.lib", "mhe_ff.lib", "mhe.v",
              "mhe.spef", "mhe_func.sdc", "mhe_shift.sdc"]

# Functional interfaces: port pattern, clock, direction
INTERFACES = [
    ("point input",       r"pt_(valid|sof|data\[\d+\])", "core_clk", "input"),
    ("point ready",       r"pt_ready",                   "core_clk", "output"),
    ("homography output", r"hom_(valid|data\[\d+\])",    "core_clk", "output"),
    ("homography ready",  r"hom_ready",                  "core_clk", "input"),
    ("ring input",        r"cfg_in_(valid|data\[\d+\])", "cfg_clk",  "input"),
    ("ring output",       r"cfg_out_(valid|data\[\d+\])", "cfg_clk", "output"),
]

# Loads of the output ports in fF, as the functional SDC sets them
OUTPUT_LOAD_FF = {"pt_ready": 3.0, "cfg_out": 3.0, "hom": 5.0}

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# External delays of the functional SDC in ps: the neighbour's share of
# the period, counted from the mean clock arrival at the registers
BUDGETS = {"point input": 440, "point ready": 440, "homography output": 555,
           "homography ready": 555, "ring input": 2250, "ring output": 2250}
PERIODS = {"core_clk": 1111, "cfg_clk": 5000}
PORT_LINE = re.compile(r"port (slow|fast) (\w+) (max|min) slack=(-?\d+(?:\.\d+)?) start=(\S+) end=(\S+)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------

def netlist_ports(path):
    text = path.read_text()
    match = re.search(r"\bmodule\s+mhe\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module mhe")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
            match.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module mhe declares no ports")
    return ports


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\S')


def liberty_tree(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(name, args):
        nonlocal position
        node = {"name": name, "args": args, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise CheckError("Liberty: unexpected end of file")
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attrs"][key] = "".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, args))
                elif tokens[position] == ";":
                    position += 1
                    node["attrs"].setdefault(key, []).append(args)
                else:
                    raise CheckError(f"Liberty: unexpected {tokens[position]!r} after {key}(...)")
            else:
                raise CheckError(f"Liberty: unexpected {tokens[position]!r} after {key}")

    if tokens[:2] != ["library", "("]:
        raise CheckError("Liberty: no library group")
    end = tokens.index(")")
    position = end + 2
    return group("library", [t.strip('"') for t in tokens[2:end]])


def numbers(args):
    return [float(v) for v in ",".join(args).replace('"', "").split(",") if v.strip()]


def liberty_pins(path):
    library = liberty_tree(path.read_text())
    cells = [g for g in library["groups"] if g["name"] == "cell"]
    if [c["args"] for c in cells] != [["mhe"]]:
        raise CheckError(f"{path}: expected one cell mhe, found {[c['args'] for c in cells]}")
    pins = {}

    def collect(node):
        for child in node["groups"]:
            if child["name"] == "pin":
                pins[child["args"][0]] = child
            elif child["name"] == "bus":
                collect(child)
    collect(cells[0])
    return pins


def arcs(pin):
    return [g for g in pin["groups"] if g["name"] == "timing"]


def constraint(arc):
    values = []
    for table in arc["groups"]:
        if table["name"] in ("rise_constraint", "fall_constraint"):
            values += numbers(table["attrs"]["values"][0])
    if not values:
        raise CheckError(f"timing arc {arc['attrs'].get('timing_type')} has no constraint values")
    return max(values)


def delay_at(arc, load):
    worst = None
    for table in arc["groups"]:
        if table["name"] not in ("cell_rise", "cell_fall"):
            continue
        index = numbers(table["attrs"]["index_1"][0])
        values = numbers(table["attrs"]["values"][0])
        if len(index) != len(values) or len(index) < 2:
            raise CheckError("clock-to-output table is not one-dimensional")
        for i in range(len(index) - 1):
            if index[i] <= load <= index[i + 1] or i == len(index) - 2:
                fraction = (load - index[i]) / (index[i + 1] - index[i])
                value = values[i] + fraction * (values[i + 1] - values[i])
                break
        worst = value if worst is None else max(worst, value)
    if worst is None:
        raise CheckError("clock-to-output arc has no cell_rise or cell_fall table")
    return worst


def check_liberty(path, ports, errors):
    pins = liberty_pins(path)
    signal_pins = {name for name in pins if name not in SUPPLIES}
    if signal_pins != set(ports):
        errors.append(f"{path.name}: pins differ from the netlist's ports: "
                      f"missing {sorted(set(ports) - signal_pins)[:5]}, extra {sorted(signal_pins - set(ports))[:5]}")

    summary = []
    for label, pattern, clock, direction in INTERFACES:
        matched = [name for name in ports if re.fullmatch(pattern, name)]
        if not matched:
            errors.append(f"{path.name}: no port matches the {label} interface")
            continue
        setup = hold = output = None
        for name in matched:
            if ports[name] != direction:
                errors.append(f"{path.name}: {name} is an {ports[name]}, expected {direction}")
                continue
            if name not in pins:
                continue
            kinds = {}
            for arc in arcs(pins[name]):
                if arc["attrs"].get("related_pin") == clock:
                    kinds.setdefault(arc["attrs"].get("timing_type"), []).append(arc)
            if direction == "input":
                if "setup_rising" not in kinds or "hold_rising" not in kinds:
                    errors.append(f"{path.name}: {name} lacks a setup or hold arc to {clock}")
                    continue
                setup = max(filter(None, [setup, constraint(kinds["setup_rising"][0])]))
                hold = max(filter(None, [hold, constraint(kinds["hold_rising"][0])]))
            else:
                if "rising_edge" not in kinds:
                    errors.append(f"{path.name}: {name} lacks a clock-to-output arc from {clock}")
                    continue
                load = next(v for k, v in OUTPUT_LOAD_FF.items() if name.startswith(k))
                value = delay_at(kinds["rising_edge"][0], load)
                output = value if output is None else max(output, value)
        summary.append((label, clock, len(matched), setup, hold, output))

    latency = {}
    for clock in ("core_clk", "cfg_clk"):
        if clock not in pins:
            continue
        for arc in arcs(pins[clock]):
            kind = arc["attrs"].get("timing_type")
            for table in arc["groups"]:
                if table["name"] in ("cell_rise",):
                    latency[(clock, kind)] = numbers(table["attrs"]["values"][0])[0]
        if (clock, "max_clock_tree_path") not in latency or (clock, "min_clock_tree_path") not in latency:
            errors.append(f"{path.name}: {clock} has no clock tree path arcs")
    return summary, latency


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def check_lef(path, ports, die, config, errors):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    if abs(float(size.group(1)) - die[2]) > 1e-3 or abs(float(size.group(2)) - die[3]) > 1e-3:
        errors.append(f"{path.name}: SIZE {size.group(1)} x {size.group(2)} differs from the die {die[2]} x {die[3]}")

    pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:.*\n)*?\s*USE\s+(\w+)\s*;", text, re.M))
    signal_pins = {name for name, use in pins.items() if use == "SIGNAL"}
    if signal_pins != set(ports):
        errors.append(f"{path.name}: signal pins differ from the netlist's ports: "
                      f"missing {sorted(set(ports) - signal_pins)[:5]}, extra {sorted(signal_pins - set(ports))[:5]}")
    for name, use in SUPPLIES.items():
        if pins.get(name) != use:
            errors.append(f"{path.name}: no {use} pin {name}")

    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstructions:
        raise CheckError(f"{path}: no OBS section")
    layers = {}
    layer = None
    for line in obstructions.group(1).splitlines():
        if m := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
            layer = m.group(1)
            layers.setdefault(layer, [])
        elif m := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
            layers[layer].append(tuple(float(v) for v in m.groups()))
        elif line.strip():
            raise CheckError(f"{path}: unparsed OBS line {line.strip()!r}")

    # M7: full-height obstructions with the reserved share left open
    m7 = sorted(layers.get("M7", []))
    if not m7:
        errors.append(f"{path.name}: no M7 obstruction")
        return None
    for rect in m7:
        if abs(rect[1] - die[1]) > 1e-3 or abs(rect[3] - die[3]) > 1e-3:
            errors.append(f"{path.name}: M7 obstruction {rect} is not full height")
    covered = sum(rect[2] - rect[0] for rect in m7)
    open_share = 1.0 - covered / (die[2] - die[0])
    planned = config["MHE_M7_RESERVED_TRACKS"] / config["MHE_M7_PERIOD_TRACKS"]
    if abs(open_share - planned) > 0.02:
        errors.append(f"{path.name}: {open_share:.1%} of M7 open, planned {planned:.1%}")
    for lower in ("M1", "M2", "M3", "M4", "M5", "M6"):
        if not layers.get(lower):
            errors.append(f"{path.name}: no {lower} obstruction")
    return len(m7), open_share


# ----------------------------------------------------------------------
# SPEF and SDC
# ----------------------------------------------------------------------

def check_spef(path, ports, errors):
    head = path.open().read(4096)
    if '*DESIGN "mhe"' not in head:
        errors.append(f"{path.name}: design is not mhe")
    text = path.read_text()
    section = re.search(r"^\*PORTS\s*\n(.*?)^\*", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no *PORTS section")
    names = {}
    for line in text[:section.start()].splitlines():
        if m := re.match(r"^(\*\d+)\s+(\S+)$", line):
            names[m.group(1)] = m.group(2).replace("\\", "")
    listed = {names.get(line.split()[0], line.split()[0]) for line in section.group(1).splitlines() if line.strip()}
    if not set(ports) <= listed:
        errors.append(f"{path.name}: ports missing from *PORTS: {sorted(set(ports) - listed)[:5]}")
    nets = len(re.findall(r"^\*D_NET\b", text, re.M))
    if nets == 0:
        errors.append(f"{path.name}: no *D_NET")
    return nets


def check_sdc(path, periods, errors):
    text = path.read_text()
    for clock, period in periods.items():
        m = re.search(rf"create_clock\s+-name\s+{clock}\s+-period\s+([\d.]+)", text)
        if not m:
            errors.append(f"{path.name}: no clock {clock}")
        elif abs(float(m.group(1)) - period) > 1e-3:
            errors.append(f"{path.name}: {clock} period {m.group(1)}, expected {period}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def settings(folder):
    values = {}
    for path in sorted(Path(folder).glob("*.mk")):
        for name, value in re.findall(r"^\s*export\s+(MHE_M7_\w+)\s*=\s*(\d+)", path.read_text(), re.M):
            values[name] = int(value)
    for name in ("MHE_M7_PERIOD_TRACKS", "MHE_M7_RESERVED_TRACKS"):
        if name not in values:
            raise CheckError(f"{folder}: no {name}")
    return values


def die_area(outline):
    m = re.search(r"^\s*export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", Path(outline).read_text(), re.M)
    if not m:
        raise CheckError(f"{outline}: no DIE_AREA")
    return tuple(float(v) for v in m.groups())


def port_slack(views):
    """Worst port slack by interface, corner and check, from the views' sessions."""
    slack = {}
    for corner in ("slow", "fast"):
        path = views / f"ports_{corner}.txt"
        if not path.is_file():
            raise CheckError(f"{path}: missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = PORT_LINE.match(line.strip())
            if not match or match.group(1) != corner:
                raise CheckError(f"{path}:{number}: unreadable line: {line.strip()[:100]}")
            label = match.group(2).replace("_", " ")
            if label not in BUDGETS:
                raise CheckError(f"{path}:{number}: unknown interface {label}")
            slack[(label, corner, match.group(3))] = float(match.group(4))
    missing = [(label, corner, check) for label in BUDGETS for corner in ("slow", "fast")
               for check in ("max", "min") if (label, corner, check) not in slack]
    if missing:
        raise CheckError(f"port slack missing for {missing[:3]}")
    return slack


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    return ([rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
            + ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows] + [rule, ""])


def fmt(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    errors = []
    try:
        for name in VIEW_FILES:
            path = views / name
            if not path.is_file() or path.stat().st_size == 0:
                raise CheckError(f"{path}: missing or empty")
        ports = netlist_ports(views / "mhe.v")
        die = die_area(args.outline)
        config = settings(args.config)
        columns, open_share = check_lef(views / "mhe.lef", ports, die, config, errors) or (0, 0.0)
        models = {corner: check_liberty(views / f"mhe_{corner}.lib", ports, errors) for corner in ("ss", "ff")}
        nets = check_spef(views / "mhe.spef", ports, errors)
        check_sdc(views / "mhe_func.sdc", {"core_clk": 1111, "cfg_clk": 5000}, errors)
        check_sdc(views / "mhe_shift.sdc", {"core_clk": 10000, "cfg_clk": 10000}, errors)
        slack = port_slack(views)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_views: FAIL: {error}")
        return 1

    lines = ["Hand-off views", "==============", "",
             f"Abstract: die {die[2]:.3f} x {die[3]:.3f} um, {len(ports)} signal pins, "
             f"{columns} M7 obstructions, {open_share:.1%} of M7 left open.",
             f"SPEF: {nets} nets.", ""]
    for corner, (summary, latency) in models.items():
        lines += [f"The {corner.upper()} model's worst figures by interface, in ps "
                  "(clock-to-output at the SDC's port load) are given below.", ""]
        header = ("Interface", "Clock", "Ports", "Setup", "Hold", "Clock to output")
        rows = [header] + [(label, clock, str(count), fmt(setup), fmt(hold), fmt(output))
                           for label, clock, count, setup, hold, output in summary]
        widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
        lines += [rule, ""]
        for clock in ("core_clk", "cfg_clk"):
            low = latency.get((clock, "min_clock_tree_path"))
            high = latency.get((clock, "max_clock_tree_path"))
            lines.append(f"{clock} insertion delay in the {corner.upper()} model: {fmt(low)} to {fmt(high)} ps (rise).")
        lines.append("")
    lines += ["Against the budgets of the functional SDC, the ports leave the slack below, "
              "in ps. The budget is the neighbour's share of the period from the mean clock "
              "arrival at the interface's registers. As in the models, the inputs have no "
              "driving cell.", ""]
    rows = []
    for label, _, clock, _ in INTERFACES:
        setup = slack[(label, "slow", "max")]
        hold = slack[(label, "fast", "min")]
        rows.append((label, clock, str(BUDGETS[label]), str(PERIODS[clock] - BUDGETS[label]),
                     fmt(setup), fmt(hold), fmt(slack[(label, "slow", "min")])))
        if setup < 0 or hold < 0:
            errors.append(f"{label}: port slack below 0 against the budget (setup {setup}, hold {hold})")
    lines += table(("Interface", "Clock", "Budget", "Block's share", "Setup SS", "Hold FF", "Hold SS"), rows)
    Path(args.report).write_text("\n".join(lines))
    print("\n".join(lines))

    for error in errors:
        print(f"check_views: FAIL: {error}")
    if errors:
        return 1
    print(f"check_views: PASS ({len(VIEW_FILES)} views)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
