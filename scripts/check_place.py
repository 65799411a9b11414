# ----------------------------------------------------------------------
# check_place.py    Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------

# Fails on an unconstrained endpoint, an SDC object that matches
# nothing, an illegal macro or an unconnected supply, in a placed
# database. Each mode's SDC is read as sign-off reads it.

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TIMEOUT = 1800

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

LIBERTY = """
foreach lib $libs {
  read_liberty $lib
}
"""

TIMING = r"""
{liberty}
read_db {odb}
puts "MHE-CHECK begin sdc"
read_sdc {sdc}
puts "MHE-CHECK end sdc"
{release}
check_setup -verbose -unconstrained_endpoints
puts "MHE-CHECK done"
"""

PHYSICAL = """
read_liberty {unit_lib}
read_db {odb}
set ::env(PLATFORM_DIR) {platform}
source {set_rc}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Macros: placed and fixed, inside the core, on the site and
# manufacturing grids, in a legal orientation, apart from each other
set macros {{}}
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    lappend macros $inst
  }}
}}
puts "MHE-CHECK macros [llength $macros]"
foreach inst $macros {{
  set name [$inst getName]
  set box  [$inst getBBox]
  if {{[$inst getPlacementStatus] ni {{FIRM LOCKED COVER}}}} {{
    puts "MHE-FAIL macro $name is [$inst getPlacementStatus]"
  }}
  if {{[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}} {{
    puts "MHE-FAIL macro $name lies outside the core"
  }}
  if {{[$box xMin] % $grid || [$box yMin] % $grid}} {{
    puts "MHE-FAIL macro $name is off the manufacturing grid"
  }}
  if {{([$box xMin] - [$core xMin]) % $site_width}} {{
    puts "MHE-FAIL macro $name is off the site grid"
  }}
  if {{[$inst getOrient] ni {{R0 MY MX R180}}}} {{
    puts "MHE-FAIL macro $name has orientation [$inst getOrient]"
  }}
  foreach other $macros {{
    set that [$other getBBox]
    if {{$other ne $inst && [$other getName] > $name
        && [$that xMin] < [$box xMax] && [$box xMin] < [$that xMax]
        && [$that yMin] < [$box yMax] && [$box yMin] < [$that yMax]}} {{
      puts "MHE-FAIL macro $name overlaps [$other getName]"
    }}
  }}
}}

# Supplies: every supply pin on a net of its kind
set open 0
foreach inst [$block getInsts] {{
  foreach iterm [$inst getITerms] {{
    set kind [[$iterm getMTerm] getSigType]
    if {{$kind ni {{POWER GROUND}}}} {{
      continue
    }}
    set net [$iterm getNet]
    if {{$net eq "NULL" || [$net getSigType] ne $kind}} {{
      incr open
      if {{$open <= 20}} {{
        puts "MHE-FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }}
    }}
  }}
}}
puts "MHE-CHECK open supply pins $open"

# Each supply net's grid reaches its block pins and every macro
foreach net {{VDD VSS}} {{
  if {{[catch {{check_power_grid -net $net -floorplanning}} message]}} {{
    puts "MHE-FAIL grid $net: $message"
  }}
}}
puts "MHE-CHECK done"
"""


def liberty_files():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                sys.exit(f"check_place.py: no SS Liberty for {group} {vt}")
            files.append(found[-1])
    for macro in ("fakeram_256x64", "fakeram7_64x256"):
        files.append(os.path.join(PLATFORM, "lib", "NLDM", macro + ".lib"))
    return files


def run(script, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", path],
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write("openroad timed out\n")
        return None
    finally:
        os.unlink(path)
    output = result.stdout + result.stderr
    log.write(output)
    if result.returncode != 0 or "MHE-CHECK done" not in output:
        return None
    return output


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_mode(name, sdc, odb, log):
    libs = " ".join(liberty_files())
    liberty = f"set libs {{{libs}}}\n" + LIBERTY
    # With scan_en held high, OpenSTA passes no clock edge through an ICG
    # and leaves every gated register unclocked, which sign-off does not.
    # The shift SDC is read as written for the object check, and its
    # coverage is checked with scan_en released and given a delay, since
    # its own paths are constant in that mode.
    release = ""
    if name == "shift":
        release = ("unset_case_analysis [get_ports scan_en]\n"
                   "set_input_delay 0 -clock core_clk [get_ports scan_en]\n"
                   "set_input_delay 0 -clock cfg_clk -add_delay [get_ports scan_en]")
    output = run(TIMING.format(odb=odb, sdc=sdc, liberty=liberty, release=release), log)
    if output is None:
        return [f"{name}: the timing session failed (see the log)"]
    failures = []
    sdc_part = output.split("MHE-CHECK begin sdc", 1)[1].split("MHE-CHECK end sdc", 1)[0]
    for line in sdc_part.splitlines():
        if re.search(r"not found|matches nothing|\[ERROR", line):
            failures.append(f"{name}: {line.strip()}")
    endpoints = []
    listing = re.search(r"There (?:are|is) \d+ unconstrained endpoints?\.\n((?:  \S.*\n)*)", output)
    if listing:
        endpoints = [line.strip() for line in listing.group(1).splitlines()]
    if endpoints:
        failures.append(f"{name}: {len(endpoints)} unconstrained endpoints, first {endpoints[:5]}")
    print(f"check_place.py: {name}: {len(failures)} problems")
    return failures


def check_physical(odb, log):
    set_rc = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "set_rc.tcl")
    output = run(PHYSICAL.format(odb=odb, unit_lib=liberty_files()[0], platform=PLATFORM,
                                 set_rc=os.path.abspath(set_rc)), log)
    if output is None:
        return ["physical: the session failed (see the log)"]
    failures = [line.replace("MHE-FAIL ", "physical: ") for line in output.splitlines()
                if line.startswith("MHE-FAIL")]
    if not re.search(r"MHE-CHECK macros 7\b", output):
        failures.append("physical: the database does not hold the seven macros")
    for line in output.splitlines():
        if re.search(r"\[(ERROR|WARNING) PSM-\d+\]", line):
            failures.append("physical: " + line.strip())
    print(f"check_place.py: physical: {len(failures)} problems")
    return failures


def check_flow_sdc(path):
    """The flow's own SDC must keep every clock exception tied to its pins."""
    if not os.path.exists(path):
        return [f"flow sdc: {path} does not exist"]
    text = open(path).read().replace("\\\n", " ")
    failures = []
    for statement in re.findall(r"^set_(?:max_delay|min_delay|false_path|multicycle_path)[^\n]*", text, re.M):
        if "get_clocks" in statement and "-to" not in statement and "-through" not in statement:
            failures.append("flow sdc: exception on a whole clock: " + " ".join(statement.split())[:160])
    print(f"check_place.py: flow sdc: {len(failures)} problems")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--log", required=True)
    parser.add_argument("--flow-sdc", help="an SDC that the flow wrote, held to its exceptions")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        sys.exit(f"check_place.py: {args.odb} does not exist")
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    failures = []
    with open(args.log, "w") as log:
        for entry in args.sdc:
            name, path = entry.split("=", 1)
            if not os.path.exists(path):
                failures.append(f"{name}: {path} does not exist")
                continue
            failures += check_mode(name, path, args.odb, log)
        failures += check_physical(args.odb, log)
    if args.flow_sdc:
        failures += check_flow_sdc(args.flow_sdc)

    for failure in failures:
        print("FAIL " + failure)
    print(f"check_place.py: {'FAIL' if failures else 'PASS'} ({len(failures)} problems)")
    sys.exit(1 if failures else 0)


main()
