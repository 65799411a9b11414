# ----------------------------------------------------------------------
# triage.py    Stall and broadcast triage report from both corners
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = {"slow": "setup", "fast": "hold"}

# Class tag, label and heading, in report order
CLASSES = [
    ("stall_flag", "Flag to copies", "stall"),
    ("stall_enable", "Copies to enables", "stall"),
    ("row_to_group", "Row to group", "broadcast"),
    ("group_to_lane", "Group to lane", "broadcast"),
]

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"

LINES = {
    "corner": re.compile(rf"corner name=(\w+) check=(\w+) odb={NAME} spef={NAME}$"),
    "parasitics": re.compile(r"parasitics unannotated=(\d+)$"),
    "class": re.compile(rf"class (\w+) paths=(\d+)(?: slack={NUMBER} start={NAME} end={NAME})?$"),
    "fanout": re.compile(rf"fanout (\w+) loads=(\d+) drivers=(\d+) driver={NAME} net={NAME}$"),
    "done": re.compile(r"done$"),
    "error": re.compile(r"error (.*)$"),
}

TAG = "MHE-TRIAGE "


# ----------------------------------------------------------------------
# Raw output
# ----------------------------------------------------------------------

def read_corner(path, corner, errors):
    """Results of one corner's session, or None when the file is unusable."""
    if not os.path.isfile(path):
        errors.append(f"{corner}: no output file {path}")
        return None

    result = {"classes": {}, "fanouts": {}, "empty": set(), "done": False}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.startswith(TAG):
                continue
            text = line[len(TAG):]
            where = f"{corner}: line {number}"
            if result["done"]:
                errors.append(f"{where}: output after the done line")
            kind = text.split(" ", 1)[0]
            match = LINES[kind].match(text) if kind in LINES else None
            if match is None:
                errors.append(f"{where}: unparsed: {text}")
                continue

            if kind == "corner":
                if "corner" in result:
                    errors.append(f"{where}: second corner line")
                name, check, odb, spef = match.groups()
                if name != corner or check != CORNERS[corner]:
                    errors.append(f"{where}: {name} {check} where {corner} {CORNERS[corner]} was expected")
                result.update(corner=name, check=check, odb=odb, spef=spef)
            elif kind == "parasitics":
                result["unannotated"] = int(match.group(1))
            elif kind == "class":
                tag, paths, slack, start, end = match.groups()
                if tag in result["classes"]:
                    errors.append(f"{where}: class {tag} given twice")
                if int(paths) == 0:
                    errors.append(f"{where}: class {tag} matches no path")
                    result["empty"].add(tag)
                    continue
                if slack is None:
                    errors.append(f"{where}: class {tag} has paths but no slack")
                    continue
                result["classes"][tag] = {"paths": int(paths), "slack": float(slack), "start": start, "end": end}
            elif kind == "fanout":
                tag, loads, drivers, driver, net = match.groups()
                if tag in result["fanouts"]:
                    errors.append(f"{where}: fanout of {tag} given twice")
                result["fanouts"][tag] = {"loads": int(loads), "drivers": int(drivers), "driver": driver, "net": net}
            elif kind == "error":
                errors.append(f"{where}: session error: {match.group(1)}")
            else:
                result["done"] = True

    if "corner" not in result:
        errors.append(f"{corner}: no corner line")
    if "unannotated" not in result:
        errors.append(f"{corner}: no parasitics line")
    elif result["unannotated"]:
        errors.append(f"{corner}: {result['unannotated']} driven nets without parasitics")
    for tag, _, _ in CLASSES:
        if tag in result["empty"]:
            continue
        if tag not in result["classes"]:
            errors.append(f"{corner}: no paths of class {tag}")
        if tag not in result["fanouts"]:
            errors.append(f"{corner}: no fanout of class {tag}")
        elif result["fanouts"][tag]["loads"] < 1 or result["fanouts"][tag]["drivers"] < 1:
            errors.append(f"{corner}: fanout of class {tag} has no load or no driver")
    if not result["done"]:
        errors.append(f"{corner}: no done line, so the session did not finish")
    return result


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def class_rows(results, heading):
    rows = []
    for tag, label, group in CLASSES:
        if group != heading:
            continue
        for corner in CORNERS:
            paths = results[corner]["classes"][tag]
            fanout = results[corner]["fanouts"][tag]
            rows.append([
                label,
                CORNERS[corner],
                str(paths["paths"]),
                f"{paths['slack']:.1f}",
                f"``{paths['start']}`` -> ``{paths['end']}``",
                str(fanout["loads"]) + (f" ({fanout['drivers']} drivers)" if fanout["drivers"] > 1 else ""),
                f"``{fanout['driver']}``",
                f"``{fanout['net']}``",
            ])
    return rows


def report(results):
    header = ["Class", "Check", "Paths", "Slack (ps)", "Worst start -> end", "Fanout", "Driver", "Net"]
    odb = os.path.basename(results["slow"]["odb"])
    spef = os.path.basename(results["slow"]["spef"])
    title = "Stall and broadcast path triage"
    lines = [title, "=" * len(title), ""]
    lines.append(f"The routed database ``{odb}`` with its extraction ``{spef}`` was timed in functional mode, "
                 "for setup at the slow corner and for hold at the fast corner, with one path to every endpoint.")
    lines += ["", "1 Stall-enable paths", "--------------------", ""]
    lines.append("The queue-full flag paths to the stall copies and the paths from the copies to the "
                 "enables they drive are given below.")
    lines += [""] + table(header, class_rows(results, "stall"))
    lines += ["", "2 Broadcast paths", "-----------------", ""]
    lines.append("The paths from the central broadcast register to the groups and from each group "
                 "to the operand stage of its lanes are given below.")
    lines += [""] + table(header, class_rows(results, "broadcast"))
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stall and broadcast triage report")
    parser.add_argument("--slow", required=True, help="tagged output of the slow corner (setup)")
    parser.add_argument("--fast", required=True, help="tagged output of the fast corner (hold)")
    parser.add_argument("--out", required=True, help="report written")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)

    errors = []
    results = {
        "slow": read_corner(args.slow, "slow", errors),
        "fast": read_corner(args.fast, "fast", errors),
    }
    if results["slow"] and results["fast"]:
        for key in ("odb", "spef"):
            if key in results["slow"] and results["slow"].get(key) != results["fast"].get(key):
                errors.append(f"the corners read different {key} files")

    if errors:
        for error in errors:
            print(f"triage: error: {error}", file=sys.stderr)
        count = len(errors)
        print(f"triage: {count} error{'s' if count > 1 else ''}, no report written", file=sys.stderr)
        return 1

    with open(args.out, "w") as stream:
        stream.write(report(results))
    print(f"triage: report written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
