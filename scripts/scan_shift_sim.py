#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py    Gate-level shift simulation of every scan chain
# ----------------------------------------------------------------------

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

ROOT     = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CHAINS   = 16
PREFIX   = "scan_shift_sim"


class Failure(Exception):
    pass


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def run(commands, log_paths, timeout, what):
    """Run the commands side by side and fail on any error or time-out."""
    start = time.time()
    processes = []
    try:
        for command, log_path in zip(commands, log_paths):
            log = open(log_path, "w")
            processes.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, log_path))
    except FileNotFoundError:
        for process, log, _ in processes:
            process.kill()
        raise Failure(f"{what}: {commands[0][0]} is not installed")
    problems = []
    for process, log, log_path in processes:
        try:
            code = process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"timed out after {timeout} s (log {log_path})")
            continue
        finally:
            log.close()
        if code != 0:
            tail = open(log_path, errors="replace").read().splitlines()[-5:]
            problems.append(f"exit code {code} (log {log_path}): " + " | ".join(tail))
    if problems:
        raise Failure(f"{what}: " + "; ".join(problems))
    say(f"{what} took {time.time() - start:.0f} s")


# ----------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------

WRITE_NETLIST = """
read_db {odb}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [[$inst getMaster] getName]
  if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} $master] && $master ni $physical}} {{
    lappend physical $master
  }}
}}
puts "physical-only cells removed: $physical"
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(odb, work, timeout):
    if not os.path.isfile(odb):
        raise Failure(f"database {odb} does not exist")
    netlist = os.path.join(work, "mhe_netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST.format(odb=odb, netlist=netlist))
    if os.path.exists(netlist):
        os.unlink(netlist)
    run([["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script]],
        [os.path.join(work, "write_netlist.log")], timeout, "netlist from the database")
    if not os.path.isfile(netlist):
        raise Failure(f"openroad wrote no netlist from {odb}")
    return netlist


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
BOUNDARY  = re.compile(r'\\\S+\s|"(?:[^"\\]|\\.)*"|//[^\n]*|/\*.*?\*/|;', re.S)
INSTANCE  = re.compile(r"\s*(?P<type>[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?"
                       r"(?P<name>\\\S+\s|[A-Za-z_][\w$]*)\s*\((?P<ports>.*)\)\s*$", re.S)
PORT      = re.compile(r"\.\s*(?P<pin>[A-Za-z_][\w$]*)\s*\(\s*(?P<expr>(?:\\\S+\s|[^()\\])*?)\s*\)")
KEYWORDS  = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
             "supply1", "tri", "parameter", "localparam", "defparam", "integer", "genvar"}
SEQUENCE  = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBRARY   = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?:L|SL|R)$")


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def record_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def prepare_netlist(source, target, platform, project, break_flop):
    """Bind cells to models, delay flop outputs and optionally break one hop.

    The models have no delays, so a flop behind more clock buffers than its
    predecessor would take the new value in the same time step. Every flop
    output is therefore delayed by 1 ps in the copy, which makes the clock
    tree ideal for the shift."""
    text = open(source).read()
    if not re.search(r"^\s*module\s+mhe\b", text, re.M):
        raise Failure(f"{source} holds no module mhe")

    pieces = ["`timescale 1ps/1ps\n"]
    delays = []
    delayed = 0
    flops = {}
    missing = set()
    broken = False
    start = 0
    for match in BOUNDARY.finditer(text):
        if match.group(0) != ";":
            continue
        statement = text[start:match.end()]
        start = match.end()
        body = statement[:-1]
        stripped = re.sub(r"^(\s|//[^\n]*|/\*.*?\*/)*", "", body, flags=re.S)
        word = re.match(r"[A-Za-z_][\w$]*", stripped)
        if stripped.startswith("endmodule"):
            pieces.append("\n" + "\n".join(delays) + "\nendmodule\n" + stripped[len("endmodule"):] + ";")
            delays = []
            continue
        if not word or word.group(0) in KEYWORDS or stripped.startswith("(*"):
            pieces.append(statement)
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise Failure(f"cannot read the netlist statement: {' '.join(body.split())[:160]}")
        cell = instance.group("type")
        name = plain_name(instance.group("name"))
        ports = instance.group("ports")
        if PHYSICAL.match(cell):
            continue

        model = cell
        if cell not in project:
            library = LIBRARY.match(cell)
            if library and library.group("base") + "_ASAP7_75t_R" in platform:
                model = library.group("base") + "_ASAP7_75t_R"
            elif cell not in platform:
                missing.add(cell)

        connections = [(port.group("pin"), port.group("expr")) for port in PORT.finditer(ports)]
        if ports.strip() and not connections:
            raise Failure(f"instance {name} has positional connections, which are not read")
        sequential = SEQUENCE.match(cell) is not None
        reference = instance.group("name").rstrip()
        rewritten = []
        for pin, expr in connections:
            if sequential and pin in ("Q", "QN") and expr:
                wire = f"scan_sim_q_{delayed}"
                delayed += 1
                pieces.append(f"\n wire {wire};")
                delays.append(f" assign #1 {expr} = {wire};")
                if pin == "QN":
                    flops[name] = (cell, f"{reference} .QN" if reference.startswith("\\") else f"{reference}.QN")
                expr = wire
            if name == break_flop and pin == "SI":
                expr = "1'b0"
                broken = True
            rewritten.append(f".{pin}({expr})")
        if sequential and name not in flops:
            flops[name] = (cell, None)
        pieces.append(f"\n {model} {reference} (" + ",\n    ".join(rewritten) + ");")
    tail = re.sub(r"^(\s|//[^\n]*|/\*.*?\*/)*", "", text[start:], flags=re.S)
    if not tail.startswith("endmodule"):
        raise Failure(f"{source} does not end with endmodule")
    pieces.append("\n" + "\n".join(delays) + "\n" + tail)

    if missing:
        raise Failure("no model for cells " + ", ".join(sorted(missing)))
    if break_flop and not broken:
        raise Failure(f"flop {break_flop} to break was not found in the netlist")
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return flops


# ----------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"chain record {path} does not exist")
    try:
        chains = json.load(open(path))["chains"]
    except (ValueError, KeyError) as error:
        raise Failure(f"chain record {path} cannot be read: {error}")
    if sorted(chain.get("index") for chain in chains) != list(range(CHAINS)):
        raise Failure(f"chain record {path} does not hold chains 0 to {CHAINS - 1}")
    chains = sorted(chains, key=lambda chain: chain["index"])
    for chain in chains:
        if chain.get("clock") not in ("core_clk", "cfg_clk"):
            raise Failure(f"chain {chain['index']} has clock {chain.get('clock')}")
        if chain.get("length") != len(chain.get("flops", [])):
            raise Failure(f"chain {chain['index']} records length {chain.get('length')} "
                          f"but lists {len(chain.get('flops', []))} flops")
        if chain.get("inverting") != bool(chain["length"] % 2):
            raise Failure(f"chain {chain['index']} records inverting {chain.get('inverting')} "
                          f"for length {chain['length']}")
    return chains


def shift_periods(sdc):
    if not os.path.isfile(sdc):
        raise Failure(f"shift constraints {sdc} do not exist")
    periods = {}
    for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", open(sdc).read()):
        periods[name] = int(round(float(period)))
    for name in ("core_clk", "cfg_clk"):
        if periods.get(name, 0) < 4:
            raise Failure(f"{sdc} gives no period for {name}")
    return periods


# ----------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------

def write_states(path, chains, flops):
    lines = ["task write_states;", "  begin"]
    for chain in chains:
        # Name the cell's own QN pin rather than a wire of the flat top
        # scope, where Icarus finds each name by a linear search and the
        # compile takes three times as long.
        outputs = [flops[record_name(name)][1] for name in chain["flops"]]
        for first in range(0, len(outputs), 64):
            group = outputs[first:first + 64]
            lines.append(f'    $fwrite(trace, "S {chain["index"]} {first} {"%b" * len(group)}\\n", '
                         + ", ".join(f"dut.{output}" for output in group) + ");")
    lines += ["  end", "endtask"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_patterns(path, cycles, seed):
    generator = random.Random(seed)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:016b}\n")
    return [[(word >> chain) & 1 for word in words] for chain in range(CHAINS)]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def read_trace(path):
    if not os.path.isfile(path):
        raise Failure(f"the simulation wrote no trace {path}")
    samples = {"C": {}, "G": {}}
    states = {}
    ended = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in samples and len(fields) == 3 and len(fields[2]) == CHAINS:
            samples[fields[0]][int(fields[1])] = fields[2]
        elif fields[0] == "S" and len(fields) == 4:
            states.setdefault(int(fields[1]), {})[int(fields[2])] = fields[3]
        elif fields == ["END"]:
            ended = True
        else:
            raise Failure(f"unreadable trace line: {line.strip()[:100]}")
    if not ended:
        raise Failure("the simulation ended before the end of the trace")
    return samples, states


def seen_length(seen, bits, minimum):
    """Every delay, with either polarity, that explains the known samples."""
    cycles = len(seen)
    direct = "".join(map(str, bits))
    inverted = "".join(str(1 - bit) for bit in bits)
    found = []
    for delay in range(1, cycles - minimum + 2):
        window = seen[delay - 1:]
        if "x" in window or "z" in window:
            continue
        if window == direct[:len(window)]:
            found.append((delay, False))
        elif window == inverted[:len(window)]:
            found.append((delay, True))
    return found


def check_chain(chain, samples, states, bits, cycles):
    index = chain["index"]
    length = chain["length"]
    invert = length % 2
    domain = "C" if chain["clock"] == "core_clk" else "G"
    trace = samples[domain]
    if sorted(trace) != list(range(cycles)):
        return [f"the trace holds {len(trace)} of {cycles} {chain['clock']} cycles"], "-"
    seen = "".join(trace[cycle][CHAINS - 1 - index].lower() for cycle in range(cycles))

    problems = []
    unknown = next((cycle for cycle in range(length - 1, cycles) if seen[cycle] not in "01"), None)
    if unknown is not None:
        problems.append(f"scan_out[{index}] is {seen[unknown]} in cycle {unknown}, after the flush")
    for cycle in range(length - 1, cycles):
        expected = str(bits[cycle - length + 1] ^ invert)
        if seen[cycle] != expected:
            problems.append(f"first mismatch at scan_out[{index}] in cycle {cycle} "
                            f"(pattern bit {cycle - length + 1}): expected {expected}, seen {seen[cycle]}")
            break

    lengths = seen_length(seen, bits, 32)
    shown = ", ".join(f"{delay}{' inverted' if inverse != bool(delay % 2) else ''}"
                      for delay, inverse in lengths) or "none"
    if [delay for delay, inverse in lengths] != [length] or lengths[0][1] != bool(invert):
        problems.append(f"length seen {shown}, recorded {length}")

    pieces = states.get(index, {})
    state = "".join(pieces[first] for first in sorted(pieces)).lower()
    expected_state = "".join(str(bits[cycles - 1 - position] ^ ((position + 1) % 2))
                             for position in range(length))
    if len(state) != length:
        problems.append(f"the trace holds {len(state)} of {length} flop states")
    elif state != expected_state:
        position = next(p for p in range(length) if state[p] != expected_state[p])
        wrong = sum(1 for p in range(length) if state[p] != expected_state[p])
        problems.append(f"{wrong} flops hold the wrong shifted bit, the first at position {position} "
                        f"({record_name(chain['flops'][position])}), expected {expected_state[position]}, "
                        f"seen {state[position]}")
    return problems, shown


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def reset_synchronizers():
    names = set()
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        names |= set(re.findall(r"^\s*mhe_reset_sync\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                                open(path).read(), re.M | re.S))
    if not names:
        raise Failure("the RTL instantiates no mhe_reset_sync")
    return names


def check_flops(chains, flops):
    problems = []
    chained = set()
    for chain in chains:
        for name in chain["flops"]:
            flop = record_name(name)
            if flop not in flops or flops[flop][1] is None or not flops[flop][0].startswith("SDF"):
                raise Failure(f"chain {chain['index']} flop {flop} is not a scan flop of the netlist")
            chained.add(flop)
    unchained = sorted(name for name, (cell, _) in flops.items()
                       if cell.startswith("SDF") and name not in chained)
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, the first {unchained[0]}")

    # Only the two stages of each reset synchronizer stay out of scan
    synchronizers = reset_synchronizers()
    stages = {name: 0 for name in synchronizers}
    non_scan = sorted(name for name, (cell, _) in flops.items() if not cell.startswith("SDF"))
    for name in non_scan:
        parent = name.rsplit("/", 1)[0].rsplit("/", 1)[-1]
        if parent in stages:
            stages[parent] += 1
        else:
            problems.append(f"non-scan flop {name} is not in a reset synchronizer")
    for name, count in sorted(stages.items()):
        if count != 2:
            problems.append(f"reset synchronizer {name} has {count} non-scan flops instead of 2")
    say(f"{len(chained)} scan flops on chains, {len(non_scan)} non-scan flops in "
        f"{len(synchronizers)} reset synchronizers")
    return problems


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="layout database to write the netlist from")
    source.add_argument("--netlist", help="flat Verilog netlist of mhe")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the same database")
    parser.add_argument("--work", required=True, help="folder for the netlist, bench and logs")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "mhe_shift.sdc"))
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2), help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool step")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="tie SI of the middle flop of chain N low in the copy, to see the check fail")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    try:
        chains = read_chains(args.chains)
        periods = shift_periods(args.sdc)
        models, platform, project = find_models()
        bench = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.v")
        if not os.path.isfile(bench):
            raise Failure(f"bench {bench} does not exist")

        if args.odb:
            netlist = write_netlist(os.path.abspath(args.odb), work, args.timeout)
        else:
            netlist = args.netlist
            if not os.path.isfile(netlist):
                raise Failure(f"netlist {netlist} does not exist")

        break_flop = None
        if args.break_chain is not None:
            if not 0 <= args.break_chain < CHAINS:
                raise Failure(f"--break-chain {args.break_chain} is not a chain")
            chain = chains[args.break_chain]
            position = chain["length"] // 2
            break_flop = record_name(chain["flops"][position])
            say(f"breaking chain {args.break_chain}: SI of flop {position} ({break_flop}) tied low")

        stamp = time.time()
        simulated = os.path.join(work, "mhe_shift.v")
        flops = prepare_netlist(netlist, simulated, platform, project, break_flop)
        say(f"netlist prepared in {time.time() - stamp:.0f} s, {len(flops)} flops")
        structure = check_flops(chains, flops)

        cycles = max(chain["length"] for chain in chains) + args.margin
        patterns = os.path.join(work, "patterns.mem")
        bits = write_patterns(patterns, cycles, args.seed)
        write_states(os.path.join(work, "scan_shift_states.vh"), chains, flops)

        compiled = os.path.join(work, "scan_shift.vvp")
        if os.path.exists(compiled):
            os.unlink(compiled)
        run([["iverilog", "-g2012", "-o", compiled, "-s", "scan_shift_tb", "-I", work, bench, simulated]
             + models], [os.path.join(work, "compile.log")], args.timeout, "compile")

        # Most of the simulation time goes into the logic that the shifted
        # bits toggle. Each job therefore shifts random bits into its own
        # share of the chains and zeros into the rest, which then stay still.
        commands = []
        logs = []
        traces = []
        for job in range(args.jobs):
            own = [chain for chain in chains if chain["index"] % args.jobs == job]
            masks = {clock: sum(1 << chain["index"] for chain in own if chain["clock"] == clock)
                     for clock in ("core_clk", "cfg_clk")}
            trace = os.path.join(work, f"trace_{job}.txt")
            if os.path.exists(trace):
                os.unlink(trace)
            traces.append(trace)
            logs.append(os.path.join(work, f"simulate_{job}.log"))
            commands.append(["vvp", "-n", compiled, f"+cycles={cycles}",
                             f"+core_period={periods['core_clk']}", f"+cfg_period={periods['cfg_clk']}",
                             f"+core_mask={masks['core_clk']:04x}", f"+cfg_mask={masks['cfg_clk']:04x}",
                             f"+patterns={patterns}", f"+trace={trace}"])
        run(commands, logs, args.timeout, f"simulation of {cycles} shift cycles in {args.jobs} jobs")
        results = [read_trace(trace) for trace in traces]
    except Failure as failure:
        print(f"FAIL {failure}")
        say(f"0 of {CHAINS} chains pass")
        sys.exit(1)

    passed = 0
    for chain in chains:
        samples, states = results[chain["index"] % args.jobs]
        problems, shown = check_chain(chain, samples, states, bits[chain["index"]], cycles)
        verdict = "FAIL" if problems else "PASS"
        say(f"chain {chain['index']:2d} {chain['clock']:8s} length {chain['length']:5d} "
            f"seen {shown:>5s} {verdict}")
        for problem in problems:
            print(f"FAIL chain {chain['index']}: {problem}")
        passed += not problems

    for problem in structure:
        print(f"FAIL {problem}")
    say(f"run time {time.time() - start:.0f} s")
    say(f"{passed} of {CHAINS} chains pass")
    sys.exit(0 if passed == CHAINS and not structure else 1)


main()
