#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state_sim.py    Four-state reset and traffic run of the mhe netlist
# ----------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import resource
import subprocess
import sys
import time

ROOT     = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, ROOT)
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
BENCH    = os.path.join(ROOT, "tb", "fourstate", "four_state_tb.sv")
PREFIX   = "four_state_sim"

# Periods and first rising edges in ps
CORE_PERIOD    = 1111
CFG_PERIOD     = 5000
CORE_START     = 500
CFG_START      = 1703.5

# Cycles with every input unknown, and the shortest resets allowed
CORE_X_CYCLES  = 3
CFG_X_CYCLES   = 1
CORE_RESET_MIN = 32
CFG_RESET_MIN  = 8
CORE_AFTER_MIN = 400
CFG_AFTER_MIN  = 20

# Results to take, and core_clk cycles run after the last one
RESULTS        = 2
TAIL           = 20

# Control outputs by clock, and the data buses that a control qualifies
CONTROLS  = {"C": ("pt_ready", "hom_valid"), "G": ("cfg_out_valid",)}
QUALIFIED = {"hom_data": "hom_valid", "cfg_out_data": "cfg_out_valid"}
UNGATED   = ("scan_out",)
PORTS     = [name for names in CONTROLS.values() for name in names]
CLOCKS    = {"C": "core_clk", "G": "cfg_clk"}

# Trace fields after the sample index
FIELDS    = {"C": (("rst_n", 1), ("pt_valid", 1), ("pt_sof", 1), ("pt_data", 64), ("pt_ready", 1),
                   ("hom_valid", 1), ("hom_ready", 1), ("scan_out", 16), ("hom_data", 264)),
             "G": (("rst_n", 1), ("cfg_in_valid", 1), ("cfg_in_data", 8), ("cfg_out_valid", 1),
                   ("cfg_out_data", 8))}

# Reset synchronizer pins that an injection ties high
SYNC_PINS = {"core_reset": ("u_core_rst_sync", "rst_n_pin"), "cfg_reset": ("u_cfg_rst_sync", "rst_n_pin")}

# Flops whose synchronous reset an injection removes, by instance, register and reset port
RESET_FLOPS = {"pt_ready_reset": ("u_ingest", "hold_q", "rst")}

# Ring packets
NODE        = 0x21
WRITE       = 0x01
READ        = 0x02
COMMIT      = 0x03
SLOT        = 0xA5
LAMBDA_TOP  = 0x83
LAMBDA_BYTE = 0x3D
CONTROL     = 0x90
ERRORS      = 0x96
RING_LEAD   = 4
COMMIT_WAIT = 16

# Frame: pairs per cell, seed of the point generator, lanes of the netlist
FRAME_CELLS = {0: 4, 1: 3, 13: 2}
FRAME_SEED  = 7
LANES       = 6


class Failure(Exception):
    pass


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def run(command, log_path, timeout, what):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise Failure(f"{what}: {command[0]} is not installed")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise Failure(f"{what} timed out after {timeout} s (log {log_path})")
    if code != 0:
        tail = open(log_path, errors="replace").read().splitlines()[-5:]
        raise Failure(f"{what}: exit code {code} (log {log_path}): " + " | ".join(tail))
    say(f"{what} took {time.time() - start:.0f} s")


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def module_names(path):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", open(path).read(), re.M))


def find_models():
    platform_files = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not platform_files:
        raise Failure(f"no ASAP7 cell models under {PLATFORM}/verilog/stdcell")
    platform = set()
    for path in platform_files:
        platform |= module_names(path)

    project_files = [os.path.join(ROOT, "tb", "models", name) for name in
                     ("ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v", "fakeram7_64x256.v")]
    project = set()
    for path in project_files:
        if not os.path.isfile(path):
            raise Failure(f"model {path} does not exist")
        project |= module_names(path)
    return platform_files + project_files, platform, project


# ----------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------

# Statements end at a semicolon outside escaped names, strings and comments
BOUNDARY = re.compile(r'\\\S+\s|"(?:[^"\\]|\\.)*"|//[^\n]*|/\*.*?\*/|;', re.S)
LEADING  = re.compile(r"^(?:\s|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*", re.S)
NAME     = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
HEADER   = re.compile(r"module\s+(?P<name>" + NAME + ")")
INSTANCE = re.compile(r"(?P<type>" + NAME + r")\s*(?:#\s*\(.*?\)\s*)?(?P<name>" + NAME +
                      r")\s*\((?P<ports>.*)\)\s*$", re.S)
PORT     = re.compile(r"\.\s*(?P<pin>[A-Za-z_][\w$]*)\s*\(\s*(?P<expr>(?:\\\S+\s|[^()\\])*?)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "integer", "genvar"}
SEQUENCE = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBRARY  = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?:L|SL|R)$")
OUTPUTS  = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BUFFER   = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def module_instances(body):
    """Cell, name and connections of every instance in one module."""
    found = []
    start = 0
    for match in BOUNDARY.finditer(body):
        if match.group(0) != ";":
            continue
        statement = LEADING.sub("", body[start:match.start()])
        start = match.end()
        word = re.match(r"[A-Za-z_][\w$]*", statement)
        if HEADER.match(statement) or (word and word.group(0) in KEYWORDS):
            continue
        instance = INSTANCE.match(statement)
        if instance:
            pins = {port.group("pin"): port.group("expr").strip()
                    for port in PORT.finditer(instance.group("ports"))}
            found.append((plain_name(instance.group("type")), plain_name(instance.group("name")), pins))
    return found


def find_reset_gate(text, inject):
    """Gate input that carries the synchronous reset into one flop's D pin.

    The flop must be the only load of the gate, so that tying that input
    to the inactive reset level takes the reset from this flop alone."""
    instance, register, port = RESET_FLOPS[inject]
    usage = re.search(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not usage:
        raise Failure(f"the netlist holds no instance {instance}")
    header = re.search(r"^\s*module\s+" + re.escape(usage.group(1)) + r"\s", text, re.M)
    if not header:
        raise Failure(f"the netlist holds no module {usage.group(1)}")
    module = plain_name(usage.group(1))
    cells = module_instances(text[header.start():text.find("endmodule", header.end())])
    by_name = {name: (cell, pins) for cell, name, pins in cells}
    drivers = {}
    loads = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            (drivers if pin in OUTPUTS else loads).setdefault(net, []).append((name, pin))

    flops = [name for cell, name, _ in cells
             if SEQUENCE.match(cell) and re.match(re.escape(register) + r"(\$|$)", name)]
    if len(flops) != 1:
        raise Failure(f"{instance} holds {len(flops)} flops named {register} instead of 1")
    flop = flops[0]
    data = by_name[flop][1].get("D")
    if len(drivers.get(data, [])) != 1 or loads.get(data) != [(flop, "D")]:
        raise Failure(f"the D pin of {instance}/{flop} is not driven by a gate of its own")
    gate = drivers[data][0][0]
    gate_cell, gate_pins = by_name[gate]

    # Follow each gate input back through buffers and inverters to the reset port
    found = []
    for pin, net in gate_pins.items():
        if pin in OUTPUTS:
            continue
        path = []
        inverted = False
        while net != port and len(path) < 4 and len(drivers.get(net, [])) == 1:
            source = drivers[net][0][0]
            cell, pins = by_name[source]
            if not (BUFFER.match(cell) or INVERTER.match(cell)) or "A" not in pins:
                break
            path.append(source)
            inverted ^= INVERTER.match(cell) is not None
            net = pins["A"]
        if net == port:
            found.append((pin, "1'b1" if inverted else "1'b0", path))
    if len(found) != 1:
        raise Failure(f"{port} reaches {len(found)} inputs of {gate} in front of {instance}/{flop} instead of 1")
    pin, value, path = found[0]
    through = f" through {', '.join(path)}" if path else ""
    note = (f"{instance}/{flop} loses its reset: pin {pin} of {gate_cell} {gate}, which carries {port}{through} "
            f"into the flop's D pin and drives nothing else, tied to {value}")
    return module, gate, pin, value, note


def prepare_netlist(source, target, platform, project, inject):
    """Bind cells to models, delay flop outputs and apply the injection.

    The models have no delays, so a flop behind a clock gate, whose edge
    arrives a few events after the ungated clock's, would take the new
    value of a flop on the ungated clock in the same time step. Every flop
    output is therefore delayed by 1 ps in the copy, which makes the clock
    ideal."""
    text = open(source).read()
    reset_gate = find_reset_gate(text, inject) if inject in RESET_FLOPS else None
    defined = {plain_name(name) for name in
               re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", text, re.M)}
    if "mhe" not in defined:
        raise Failure(f"{source} holds no module mhe")

    pieces = [f"// Generated by scripts/four_state_sim.py from {source}\n`timescale 1ps/1ps\n"]
    tails = []
    module = None
    delayed = 0
    flops = {}
    children = {}
    missing = set()
    injected = 0
    start = 0
    for match in BOUNDARY.finditer(text):
        if match.group(0) != ";":
            continue
        statement = text[start:match.end()]
        start = match.end()
        body = LEADING.sub("", statement[:-1])

        # The previous module ends in front of this statement
        if body.startswith("endmodule"):
            pieces.append("\n" + "\n".join(tails) + "\nendmodule\n")
            tails = []
            module = None
            body = LEADING.sub("", body[len("endmodule"):])

        header = HEADER.match(body)
        if header:
            module = plain_name(header.group("name"))
            flops[module] = []
            children[module] = []
            pieces.append("\n" + body + ";")
            if module == "mhe" and inject in PORTS:
                pieces.append("\n wire four_state_cut;")
                tails.append(f" assign {inject} = 1'bx;")
            continue
        word = re.match(r"[A-Za-z_][\w$]*", body)
        if word and word.group(0) in KEYWORDS:
            pieces.append("\n" + body + ";")
            continue

        instance = INSTANCE.match(body)
        if not instance or module is None:
            raise Failure(f"cannot read the netlist statement: {' '.join(body.split())[:160]}")
        cell = plain_name(instance.group("type"))
        reference = instance.group("name").rstrip()
        ports = instance.group("ports")
        if PHYSICAL.match(cell):
            continue
        connections = [(port.group("pin"), port.group("expr")) for port in PORT.finditer(ports)]
        if ports.strip() and not connections:
            raise Failure(f"instance {reference} has positional connections, which are not read")

        model = instance.group("type").rstrip()
        if cell not in project and cell not in defined:
            library = LIBRARY.match(cell)
            if library and library.group("base") + "_ASAP7_75t_R" in platform:
                model = library.group("base") + "_ASAP7_75t_R"
            elif cell not in platform:
                missing.add(cell)

        if cell in defined:
            children[module].append((reference, cell))
        sequential = cell not in defined and SEQUENCE.match(cell) is not None
        rewritten = []
        for pin, expr in connections:
            if sequential and pin in ("Q", "QN") and expr:
                wire = f"four_state_q_{delayed}"
                delayed += 1
                pieces.append(f"\n wire {wire};")
                tails.append(f" assign #1 {expr} = {wire};")
                flops[module].append((plain_name(reference), wire))
                expr = wire
            if module == "mhe" and SYNC_PINS.get(inject) == (plain_name(reference), pin):
                expr = "1'b1"
                injected += 1
            if module == "mhe" and inject in PORTS and expr == inject:
                expr = "four_state_cut"
                injected += 1
            if reset_gate and reset_gate[:3] == (module, plain_name(reference), pin):
                expr = reset_gate[3]
                injected += 1
            rewritten.append(f".{pin}({expr})")
        pieces.append(f"\n {model} {reference} (" + ",\n    ".join(rewritten) + ");")

    tail = LEADING.sub("", text[start:])
    if not tail.startswith("endmodule") or LEADING.sub("", tail[len("endmodule"):]):
        raise Failure(f"{source} does not end with endmodule")
    pieces.append("\n" + "\n".join(tails) + "\nendmodule\n")

    if missing:
        raise Failure("no model for cells " + ", ".join(sorted(missing)))
    if not delayed:
        raise Failure(f"{source} holds no flops")
    if inject and injected != 1:
        raise Failure(f"the injection {inject} matched {injected} connections instead of 1")
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return flop_paths(flops, children), reset_gate[4] if reset_gate else None


def flop_paths(flops, children):
    """Hierarchical name and output wire of every flop below mhe."""
    paths = []
    pending = [("mhe", "", "dut.")]
    while pending:
        module, name, scope = pending.pop()
        paths += [(name + flop, scope + wire) for flop, wire in flops[module]]
        pending += [(child, name + plain_name(reference) + "/",
                     scope + reference + (" ." if reference.startswith("\\") else "."))
                    for reference, child in reversed(children[module])]
    return paths


def write_flop_task(path, paths):
    lines = ["task write_flops;", "  begin"]
    for first in range(0, len(paths), 64):
        group = [wire for _, wire in paths[first:first + 64]]
        lines.append(f'    $fwrite(trace, "F {first} {"%b" * len(group)}\\n", ' + ", ".join(group) + ");")
    lines += ["  end", "endtask"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------

def make_traffic(work, wanted):
    """Ring lines, frame beats and expected results, written for the bench.

    The ring writes the top byte of LAMBDA, reads it back, commits, and
    reads CONTROL and ERRORS once the handshake has had time to finish.
    The frame is then processed with the committed set, so the expected
    results come from the model with that set, and they must differ from
    the results under the reset values for the commit to be seen."""
    try:
        from model import gen_cases
        from model import mhe_model as model
    except ImportError as error:
        raise Failure(f"the reference model cannot be imported: {error}")

    # Ring
    packets = [((NODE, WRITE, LAMBDA_TOP, LAMBDA_BYTE), 1),
               ((NODE, READ, LAMBDA_TOP, SLOT), 1),
               ((NODE, COMMIT, 0x00, 0x00), COMMIT_WAIT),
               ((NODE, READ, CONTROL, SLOT), 0),
               ((NODE, READ, ERRORS, SLOT), 3)]
    ring = [(0, 0)] * RING_LEAD
    for packet, gap in packets:
        ring += [(1, byte) for byte in packet] + [(0, 0)] * gap
    replies = {LAMBDA_TOP: LAMBDA_BYTE, CONTROL: 0x00, ERRORS: 0x00}

    # Frame under the committed set
    image = model.register_write(model.reset_config().to_bytes(), LAMBDA_TOP, LAMBDA_BYTE)
    config = model.Config.from_bytes(image)
    generator = random.Random(FRAME_SEED)
    centre_x, centre_y = gen_cases.mesh_centre(config)
    homography = gen_cases.mild_homography(generator, centre_x, centre_y)
    cells = {}
    for cell, count in FRAME_CELLS.items():
        points = gen_cases.spread_points(generator, config, cell, count)
        cells[cell] = gen_cases.match(points, homography, generator, 0.3)
    counts, pairs = gen_cases.frame_words(gen_cases.FrameSpec(cells))
    beats = model.frame_beats(counts, pairs)
    frames, _, partial = model.parse_stream(beats)
    if len(frames) != 1 or partial:
        raise Failure("the frame does not parse as one frame")
    result = model.run_frame(config, frames[0], LANES)
    if len(result.results) < wanted:
        raise Failure(f"the model gives {len(result.results)} results, fewer than {wanted}")
    if result.results[0] == model.run_frame(model.reset_config(), frames[0], LANES).results[0]:
        raise Failure("the first result is the same under the reset values, so it does not show the commit")

    ring_file = os.path.join(work, "ring.hex")
    beat_file = os.path.join(work, "beats.hex")
    with open(ring_file, "w") as handle:
        handle.writelines(f"{valid:01x}{byte:02x}\n" for valid, byte in ring)
    with open(beat_file, "w") as handle:
        handle.writelines(f"{sof:01x}{data:016x}\n" for sof, data in beats)
    return {"ring": ring, "ring_file": ring_file, "replies": replies,
            "reads": sum(packet[1] == READ for packet, _ in packets),
            "beats": beats, "beat_file": beat_file, "pairs": len(pairs), "results": result.results,
            "lambda": config.lam}


# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

def read_trace(path):
    if not os.path.isfile(path):
        raise Failure(f"the simulation wrote no trace {path}")
    samples = {"C": [], "G": []}
    states = ""
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields == ["END"] and not ended:
            ended = True
            continue
        if (len(fields) == 3 and fields[0] == "F" and not ended and fields[1] == str(len(states))
                and not set(fields[2].lower()) - set("01xz")):
            states += fields[2].lower()
            continue
        domain = fields[0] if fields and not ended else None
        layout = FIELDS.get(domain)
        if (layout is None or len(fields) != len(layout) + 2 or not fields[1].isdigit()
                or int(fields[1]) != len(samples[domain])
                or any(len(value) != width or set(value.lower()) - set("01xz")
                       for value, (_, width) in zip(fields[2:], layout))):
            raise Failure(f"unreadable trace line {number}: {line.strip()[:100]}")
        samples[domain].append({name: value.lower() for value, (name, _) in zip(fields[2:], layout)})
    if not ended:
        raise Failure("the simulation ended before the end of the trace")
    return samples, states


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_domain(domain, samples, reset_min, after_min):
    """Check one clock's samples and return the problems and the report.

    Sample k shows the reset pin as rising edge k saw it. The synchronizer
    takes two edges, so the logic is in reset at sample k when the pin was
    low at sample k - 1, and from that first sample on every control
    output must be 0 in reset and known after it."""
    clock = CLOCKS[domain]
    problems = []
    lines = []
    pins = "".join(sample["rst_n"] for sample in samples)
    entry = next((k for k in range(1, len(samples)) if pins[k - 1] == "0"), None)
    if entry is None:
        return [f"{clock}: the reset pin was never low"], lines, None
    low = pins.count("0")
    if low < reset_min:
        problems.append(f"{clock}: the reset pin was low for {low} cycles, below the minimum of {reset_min}")
    release = next((k for k in range(entry + 1, len(samples)) if pins[k - 1] == "1"), None)
    if release is None or set(pins[release - 1:]) != {"1"}:
        problems.append(f"{clock}: the reset pin was not released for good")
        release = len(samples)
    after = len(samples) - release
    if after < after_min:
        problems.append(f"{clock}: {after} samples after the release, fewer than {after_min}")
    lines.append(f"{clock}: pin low from sample {pins.index('0')}, logic in reset from sample {entry}, "
                 f"released from sample {release}, {after} samples after")

    for name in CONTROLS[domain]:
        values = "".join(sample[name] for sample in samples)
        reset = [k for k in range(entry, len(samples)) if pins[k - 1] == "0"]
        active = [k for k in range(entry, len(samples)) if pins[k - 1] != "0"]
        not_low = [k for k in reset if values[k] != "0"]
        unknown = [k for k in active if values[k] not in "01"]
        if not_low:
            problems.append(f"{name} is {values[not_low[0]]} in reset at {clock} sample {not_low[0]}, "
                            f"and in {len(not_low)} of {len(reset)} reset samples is not 0")
        if unknown:
            problems.append(f"{name} is {values[unknown[0]]} at {clock} sample {unknown[0]} after the reset, "
                            f"unknown in {len(unknown)} of {len(active)} samples")
        lines.append(f"{name:14s} before entry {values[:entry]:8s} in reset {len(reset) - len(not_low)} "
                     f"of {len(reset)} at 0, after it {len(active) - len(unknown)} of {len(active)} known "
                     f"({values[release:].count('1')} at 1)")

    for data, control in QUALIFIED.items():
        if control not in CONTROLS[domain]:
            continue
        offered = [k for k in range(entry, len(samples)) if samples[k][control] == "1"]
        unknown = [k for k in offered if set(samples[k][data]) - set("01")]
        if unknown:
            problems.append(f"{data} holds unknown bits at {clock} sample {unknown[0]} with {control} high")
        idle = sum(1 for k in range(entry, len(samples))
                   if samples[k][control] != "1" and set(samples[k][data]) - set("01"))
        lines.append(f"{data:14s} known in {len(offered) - len(unknown)} of {len(offered)} samples with "
                     f"{control} high, unknown bits in {idle} samples without")

    for data in UNGATED:
        if data not in samples[0]:
            continue
        unknown = sum(1 for k in range(entry, len(samples)) if set(samples[k][data]) - set("01"))
        lines.append(f"{data:14s} unknown bits in {unknown} of {len(samples) - entry} samples from entry "
                     f"(not a control output)")
    return problems, lines, release


def number(bits):
    return int(bits, 2) if bits and not set(bits) - set("01") else None


def check_ring(samples, release, traffic):
    """Check the ring traffic and the read responses.

    Sample k holds the beat that edge k took and the output after that
    edge, so a beat forwarded one cycle later shows in its own sample."""
    problems = []
    lines = []
    position = 0
    packet = []
    replies = []
    wrong = []
    beats = 0
    forwarded = 0
    for k in range(release + 1, len(samples)):
        sample = samples[k]
        if sample["cfg_in_valid"] != "1":
            position = 0
            packet = []
            expected = None
        else:
            packet.append(number(sample["cfg_in_data"]))
            expected = packet[-1]
            if position == 3 and packet[0] == NODE and packet[1] == READ:
                expected = traffic["replies"].get(packet[2], 0)
                reply = sample["cfg_out_data"] if sample["cfg_out_valid"] == "1" else "not valid"
                replies.append((packet[2], reply, expected, k))
            position = (position + 1) % 4
            if not position:
                packet = []
            beats += 1
        if sample["cfg_out_valid"] != ("1" if expected is not None else "0") or (
                expected is not None and number(sample["cfg_out_data"]) != expected):
            wrong.append(k)
        elif expected is not None:
            forwarded += 1

    if wrong:
        sample = samples[wrong[0]]
        problems.append(f"ring output at cfg_clk sample {wrong[0]} is valid {sample['cfg_out_valid']} data "
                        f"{sample['cfg_out_data']} against input valid {sample['cfg_in_valid']} data "
                        f"{sample['cfg_in_data']}, wrong in {len(wrong)} samples")
    if beats != sum(valid for valid, _ in traffic["ring"]):
        problems.append(f"the ring took {beats} beats, not the {sum(valid for valid, _ in traffic['ring'])} sent")
    if len(replies) != traffic["reads"]:
        problems.append(f"{len(replies)} read responses seen instead of {traffic['reads']}")
    lines.append(f"ring: {beats} beats in, {forwarded} of them out one cycle later, unchanged or filled")
    for address, value, expected, k in replies:
        name = {LAMBDA_TOP: "LAMBDA[31:24]", CONTROL: "CONTROL", ERRORS: "ERRORS"}.get(address, "")
        known = number(value)
        shown = f"0x{known:02x}" if known is not None else f"bits {value}" if value[0] in "01xz" else value
        if known != expected:
            problems.append(f"ring read of 0x{address:02x} {name} at cfg_clk sample {k} returned {shown}, "
                            f"expected 0x{expected:02x}")
        lines.append(f"ring read of 0x{address:02x} {name:13s} returned {shown}, expected 0x{expected:02x}"
                     + (f" (written 0x{LAMBDA_BYTE:02x})" if address == LAMBDA_TOP else ""))
    return problems, lines


def check_frame(samples, release, traffic, wanted):
    """Check the frame beats taken and the results given against the model.

    Edge k takes a beat when pt_valid is high in sample k and pt_ready in
    sample k - 1, and a result when hom_valid is high in sample k - 1 and
    hom_ready in sample k."""
    problems = []
    lines = []
    taken = [k for k in range(release, len(samples))
             if samples[k]["pt_valid"] == "1" and samples[k - 1]["pt_ready"] == "1"]
    beats = [(number(samples[k]["pt_sof"]), number(samples[k]["pt_data"])) for k in taken]
    expected = traffic["beats"]
    if beats != expected:
        first = next((index for index, (got, want) in enumerate(zip(beats, expected)) if got != want),
                     min(len(beats), len(expected)))
        problems.append(f"the frame went in as {len(beats)} beats against {len(expected)} sent, "
                        f"first difference at beat {first}")
    if taken:
        lines.append(f"frame: {len(beats)} beats ({traffic['pairs']} pairs in cells "
                     f"{', '.join(str(cell) for cell in FRAME_CELLS)}) taken at core_clk samples {taken[0]} "
                     f"to {taken[-1]}, LAMBDA 0x{traffic['lambda']:08x}")
    else:
        lines.append("frame: no beat taken")

    transfers = [k for k in range(release + 1, len(samples))
                 if samples[k - 1]["hom_valid"] == "1" and samples[k]["hom_ready"] == "1"]
    results = traffic["results"]
    for index, k in enumerate(transfers):
        word = number(samples[k - 1]["hom_data"])
        reference = results[index] if index < len(results) else None
        if word is None:
            problems.append(f"result {index} taken at core_clk sample {k} holds unknown bits")
            lines.append(f"result {index} taken at core_clk sample {k}: unknown bits")
        elif word != reference:
            problems.append(f"result {index} taken at core_clk sample {k} is {word:066x}, the model gives "
                            + (f"{reference:066x}" if reference is not None else "no result"))
            lines.append(f"result {index} taken at core_clk sample {k}: differs from the model")
        else:
            lines.append(f"result {index} taken at core_clk sample {k}: vertex {word >> 256}, "
                         f"{word & ((1 << 256) - 1):064x}, equal to the model")
    if len(transfers) < wanted:
        problems.append(f"{len(transfers)} results taken by core_clk sample {len(samples) - 1}, "
                        f"fewer than {wanted}")

    held = [k for k in range(release + 1, len(samples))
            if samples[k - 1]["hom_valid"] == "1" and samples[k]["hom_ready"] == "0"]
    dropped = [k for k in held if samples[k]["hom_valid"] != "1"
               or samples[k]["hom_data"] != samples[k - 1]["hom_data"]]
    if dropped:
        problems.append(f"hom_valid or hom_data changed at core_clk sample {dropped[0]} with hom_ready low, "
                        f"in {len(dropped)} of {len(held)} such samples")
    if not held:
        problems.append("hom_ready was never low against hom_valid, so the result hold was not exercised")
    ready = "".join(sample["hom_ready"] for sample in samples[release:])
    lines.append(f"hom_ready high in {ready.count('1')} of {len(ready)} samples after the release, low against "
                 f"hom_valid in {len(held)}, result held in {len(held) - len(dropped)} of them")
    return problems, lines


def report_flops(flops, states, listing):
    """Unknown flops at the end of the run, by instance below the top."""
    if len(states) != len(flops):
        raise Failure(f"the trace holds {len(states)} of {len(flops)} flop states")
    with open(listing, "w") as handle:
        handle.writelines(f"{name}\n" for (name, _), state in zip(flops, states) if state not in "01")
    groups = {}
    for (name, _), state in zip(flops, states):
        group = groups.setdefault(name.split("/")[0] if "/" in name else "top", [0, 0])
        group[0] += 1
        group[1] += state not in "01"
    unknown = sum(count for _, count in groups.values())
    say(f"flops unknown at the end: {unknown} of {len(flops)}, listed in {listing}")
    for group, (total, count) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if count:
            say(f"  {group:32s} {count:6d} of {total:6d}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Verilog netlist of mhe")
    parser.add_argument("--work", required=True, help="folder under build/ for the copy, bench and logs")
    parser.add_argument("--run", type=int, default=2600, help="core_clk cycles after the core reset at most")
    parser.add_argument("--results", type=int, default=RESULTS, help="results to take before the run ends")
    parser.add_argument("--core-reset", type=int, default=CORE_RESET_MIN, help="core_clk cycles of core_rst_n low")
    parser.add_argument("--cfg-reset", type=int, default=CFG_RESET_MIN, help="cfg_clk cycles of cfg_rst_n low")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool step")
    parser.add_argument("--inject", choices=sorted(SYNC_PINS) + PORTS + sorted(RESET_FLOPS),
                        help="tie the pin of that reset synchronizer high, drive that output from X, or "
                             "remove the reset of the flop behind pt_ready, to see the check fail")
    args = parser.parse_args()

    start = time.time()
    problems = []
    try:
        work = os.path.abspath(args.work)
        if not work.startswith(os.path.join(ROOT, "build") + os.sep):
            raise Failure(f"work folder {work} is not under {os.path.join(ROOT, 'build')}")
        if args.results < 1 or args.run < CORE_AFTER_MIN:
            raise Failure(f"at least 1 result and {CORE_AFTER_MIN} core_clk cycles are needed")
        if args.core_reset < CORE_RESET_MIN or args.cfg_reset < CFG_RESET_MIN:
            raise Failure(f"resets shorter than {CORE_RESET_MIN} core_clk or {CFG_RESET_MIN} cfg_clk cycles "
                          f"are outside the specification")
        os.makedirs(work, exist_ok=True)
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            raise Failure(f"netlist {netlist} does not exist")
        if not os.path.isfile(BENCH):
            raise Failure(f"bench {BENCH} does not exist")
        models, platform, project = find_models()

        # The phase of cfg_clk against core_clk passes every picosecond within
        # 2.8 us, so edges cannot be kept apart by their start times alone.
        # core_clk edges and the 1 ps flop delays behind them fall on whole
        # picoseconds and cfg_clk edges half-way between, so no order of
        # events in one time step decides a crossing.
        if CORE_START % 1 or (2 * CFG_START) % 2 != 1 or CORE_PERIOD % 1 or CFG_PERIOD % 2:
            raise Failure("core_clk edges are not on whole picoseconds or cfg_clk edges not half-way between")

        stamp = time.time()
        simulated = os.path.join(work, "mhe_four_state.v")
        flops, note = prepare_netlist(netlist, simulated, platform, project, args.inject)
        write_flop_task(os.path.join(work, "four_state_flops.vh"), flops)
        say(f"netlist {netlist} prepared in {time.time() - stamp:.0f} s, {len(flops)} flops")
        if args.inject in SYNC_PINS:
            say(f"injection: {SYNC_PINS[args.inject][0]}.{SYNC_PINS[args.inject][1]} tied high")
        elif args.inject in RESET_FLOPS:
            say(f"injection: {note}")
        elif args.inject:
            say(f"injection: {args.inject} driven from X")

        traffic = make_traffic(work, args.results)
        say(f"traffic: {len(traffic['ring'])} ring lines, frame of {len(traffic['beats'])} beats, "
            f"{len(traffic['results'])} results from the model")

        compiled = os.path.join(work, "four_state.vvp")
        trace = os.path.join(work, "trace.txt")
        for path in (compiled, trace):
            if os.path.exists(path):
                os.unlink(path)
        run(["iverilog", "-g2012", "-o", compiled, "-s", "four_state_tb", "-I", work, BENCH, simulated] + models,
            os.path.join(work, "compile.log"), args.timeout, "compile")

        log = os.path.join(work, "simulate.log")
        run(["vvp", "-n", compiled,
             f"+core_period={CORE_PERIOD}", f"+cfg_period={CFG_PERIOD}",
             f"+core_start={CORE_START}", f"+cfg_start={CFG_START:.1f}",
             f"+core_x_cycles={CORE_X_CYCLES}", f"+cfg_x_cycles={CFG_X_CYCLES}",
             f"+core_reset={args.core_reset}", f"+cfg_reset={args.cfg_reset}",
             f"+run={args.run}", f"+results={args.results}", f"+tail={TAIL}",
             f"+beat_count={len(traffic['beats'])}", f"+ring_count={len(traffic['ring'])}",
             f"+beats={traffic['beat_file']}", f"+ring={traffic['ring_file']}", f"+trace={trace}"],
            log, args.timeout,
            f"simulation of at most {CORE_X_CYCLES + args.core_reset + args.run} core_clk cycles")
        for line in open(log, errors="replace"):
            if re.search(r"FAIL|error", line, re.I):
                raise Failure(f"simulation log {log}: {line.strip()[:160]}")

        samples, states = read_trace(trace)
        say(f"trace of {len(samples['C'])} core_clk and {len(samples['G'])} cfg_clk samples")
        for domain, reset_min, after_min in (("C", CORE_RESET_MIN, CORE_AFTER_MIN),
                                             ("G", CFG_RESET_MIN, CFG_AFTER_MIN)):
            found, lines, release = check_domain(domain, samples[domain], reset_min, after_min)
            if release is not None and release < len(samples[domain]):
                more, extra = (check_ring(samples[domain], release, traffic) if domain == "G" else
                               check_frame(samples[domain], release, traffic, args.results))
                found += more
                lines += extra
            for line in lines:
                say(line)
            problems += found
        report_flops(flops, states, os.path.join(work, "unknown_flops.txt"))
    except Failure as failure:
        problems.append(str(failure))

    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    say(f"run time {time.time() - start:.0f} s, largest tool {peak:.0f} MB")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"{PREFIX}: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        sys.exit(1)
    print(f"{PREFIX}: PASS, {', '.join(PORTS)} are 0 in reset and known after it under traffic, "
          f"ring reads and results equal to the model")


main()
