#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_dropin.py    New abstract against the released one
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import tempfile

ORIGIN = """\
The references are the abstracts of the released bases (views/README.rst):
views/v1.1/mhe.lef of release 1.1, written by make views in run r21 at
commit b536a5a, and views/v1.2/mhe.lef of release 1.2, written in run r25
at commit 6b1b46c, each copied byte for byte (65011 bytes, sha256
f04698a244d311f693aa243dd5383c81dc6ace754da8469a8ceede62dbd4f4d8 for
both, as in the releases' hand-off manifests)."""

OBS_NOTE = ("note: OBS is not compared, so a change of the obstructions "
            "(the open M7 columns among them) passes this check")

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        words = re.findall(r'"[^"]*"|;|[^\s;]+', line)
        for index, word in enumerate(words):
            yield number, word, index == len(words) - 1


def statements(text):
    # PORT, OBS and UNITS open a block, MACRO and PIN a named one. A bare
    # END closes a PORT or OBS, END NAME the rest. Every other statement
    # runs to its semicolon.
    current = []
    first = None
    for number, word, last_on_line in tokens(text):
        if not current:
            first = number
        current.append(word)
        head = current[0]
        if head == "END":
            done = last_on_line or len(current) == 2
        elif head in ("MACRO", "PIN"):
            done = len(current) == 2
        elif head in ("PORT", "OBS", "UNITS"):
            done = True
        else:
            done = word == ";"
        if done:
            yield first, [w for w in current if w != ";"]
            current = []
    if current:
        raise LefError(f"line {first}: statement without an end: {' '.join(current)[:60]}")


def read_lef(path):
    text = open(path).read()
    lef = {"header": {}, "macros": {}}
    stack = []
    macro = pin = port = None
    layer = None
    for number, words in statements(text):
        head = words[0]
        where = f"{os.path.basename(path)} line {number}"

        # A bare END closes a PORT or the OBS section
        if head == "END" and len(words) == 1:
            if not stack or stack[-1] not in ("PORT", "OBS"):
                raise LefError(f"{where}: END without an open PORT or OBS")
            stack.pop()
            port = None
            layer = None
            continue
        if head == "END":
            name = words[1]
            if name == "LIBRARY" and not stack:
                continue
            if not stack or stack[-1] != name:
                raise LefError(f"{where}: END {name} does not close {stack[-1] if stack else 'anything'}")
            closed = stack.pop()
            if pin is not None and closed == pin["name"]:
                pin = None
            elif macro is not None and closed == macro["name"]:
                macro = None
            continue

        if stack and stack[-1] == "UNITS":
            lef["header"][" ".join(words[:-1])] = words[-1]
            continue

        if stack and stack[-1] == "OBS":
            macro["obs"].append(words)
            continue

        if port is not None:
            if head == "LAYER":
                layer = words[1]
                port["shapes"].setdefault(layer, [])
            elif head in ("RECT", "POLYGON"):
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None:
                    raise LefError(f"{where}: {head} before any LAYER")
                try:
                    shape = (head,) + tuple(round(float(v), 4) for v in values)
                except ValueError:
                    raise LefError(f"{where}: unparsed {head} {' '.join(values)}")
                if head == "RECT" and len(values) != 4:
                    raise LefError(f"{where}: RECT with {len(values)} values")
                port["shapes"][layer].append(shape)
            elif head == "CLASS":
                port["class"] = words[1]
            else:
                raise LefError(f"{where}: unparsed port statement {' '.join(words)[:60]}")
            continue

        if head == "UNITS":
            stack.append("UNITS")
        elif head == "MACRO":
            if macro is not None:
                raise LefError(f"{where}: MACRO inside MACRO {macro['name']}")
            macro = {"name": words[1], "properties": {}, "pins": {}, "obs": []}
            lef["macros"][words[1]] = macro
            stack.append(words[1])
        elif macro is None:
            lef["header"][head] = " ".join(words[1:])
        elif head == "PIN":
            pin = {"name": words[1], "properties": {}, "ports": []}
            if words[1] in macro["pins"]:
                raise LefError(f"{where}: pin {words[1]} given twice")
            macro["pins"][words[1]] = pin
            stack.append(words[1])
        elif head == "PORT":
            if pin is None:
                raise LefError(f"{where}: PORT outside a PIN")
            port = {"shapes": {}, "class": None}
            pin["ports"].append(port)
            stack.append("PORT")
        elif head == "OBS":
            stack.append("OBS")
        elif pin is not None:
            pin["properties"].setdefault(head, []).append(" ".join(words[1:]))
        else:
            macro["properties"].setdefault(head, []).append(" ".join(words[1:]))
    if stack:
        raise LefError(f"{os.path.basename(path)}: {stack[-1]} is not closed")
    if not lef["macros"]:
        raise LefError(f"{os.path.basename(path)}: no MACRO")
    return lef


def shapes_of(pin):
    merged = {}
    for port in pin["ports"]:
        for layer, shapes in port["shapes"].items():
            merged.setdefault(layer, []).extend(shapes)
    return {layer: sorted(shapes) for layer, shapes in merged.items()}


def other_statements(pin):
    return {key: value for key, value in pin["properties"].items() if key not in ("DIRECTION", "USE")}


def one(pin, name):
    values = pin["properties"].get(name, [])
    return values[0] if len(values) == 1 else ("/".join(values) if values else None)


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

class Results:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def say(self, text):
        if not self.quiet:
            print(text, flush=True)

    def check(self, name, ok, figure, reasons=()):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {figure}"
        reasons = list(reasons)
        if not ok and reasons:
            line += " [" + "; ".join(reasons[:4]) + (f" and {len(reasons) - 4} more" if len(reasons) > 4 else "") + "]"
        self.say(line)
        if not ok:
            self.failures.append(f"{name}: " + (reasons[0] if reasons else figure))


def compare(reference_path, new_path, results):
    reference = read_lef(reference_path)
    new = read_lef(new_path)

    # Units and macro header
    units = {k: v for k, v in reference["header"].items() if k.startswith("DATABASE")}
    new_units = {k: v for k, v in new["header"].items() if k.startswith("DATABASE")}
    results.check("units", units == new_units,
                  ", ".join(f"{k} {v}" for k, v in sorted(new_units.items())) or "none given",
                  [f"reference {units}, new {new_units}"])

    names = sorted(reference["macros"])
    new_names = sorted(new["macros"])
    results.check("macro", names == new_names, " ".join(new_names),
                  [f"reference {names}, new {new_names}"])
    if names != new_names:
        return

    for name in names:
        old_macro = reference["macros"][name]
        new_macro = new["macros"][name]
        old_size = old_macro["properties"].get("SIZE")
        new_size = new_macro["properties"].get("SIZE")
        results.check("size", old_size == new_size and old_size is not None,
                      f"{name} {(new_size or ['none'])[0].replace(' BY ', ' x ')} um",
                      [f"reference {old_size}, new {new_size}"])
        differing = []
        for key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            if old_macro["properties"].get(key) != new_macro["properties"].get(key):
                differing.append(f"{key} {old_macro['properties'].get(key)} against "
                                 f"{new_macro['properties'].get(key)}")
        results.check("macro header", not differing,
                      "CLASS " + " ".join(new_macro["properties"].get("CLASS", ["none"])) +
                      ", FOREIGN " + " ".join(new_macro["properties"].get("FOREIGN", ["none"])), differing)

        # Pin names, directions and uses
        old_pins = old_macro["pins"]
        new_pins = new_macro["pins"]
        missing = sorted(set(old_pins) - set(new_pins))
        extra = sorted(set(new_pins) - set(old_pins))
        reasons = [f"missing {p}" for p in missing] + [f"new {p}" for p in extra]
        results.check("pin names", not reasons, f"{len(new_pins)} pins, reference {len(old_pins)}", reasons)

        common = sorted(set(old_pins) & set(new_pins))
        reasons = []
        for pin in common:
            for key in ("DIRECTION", "USE"):
                before = one(old_pins[pin], key)
                after = one(new_pins[pin], key)
                if before != after:
                    reasons.append(f"{pin} {key} {before} -> {after}")
        directions = {}
        for pin in new_pins.values():
            directions[one(pin, "DIRECTION")] = directions.get(one(pin, "DIRECTION"), 0) + 1
        results.check("directions and uses", not reasons,
                      ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items(), key=str)),
                      reasons)

        # Shapes, exact
        reasons = []
        shape_count = 0
        for pin in common:
            before = shapes_of(old_pins[pin])
            after = shapes_of(new_pins[pin])
            shape_count += sum(len(s) for s in after.values())
            if before == after:
                continue
            for layer in sorted(set(before) | set(after)):
                lost = sorted(set(before.get(layer, [])) - set(after.get(layer, [])))
                gained = sorted(set(after.get(layer, [])) - set(before.get(layer, [])))
                if lost or gained or len(before.get(layer, [])) != len(after.get(layer, [])):
                    reasons.append(f"{pin} {layer}: {' '.join(map(str, lost[0][1:])) if lost else '-'} -> "
                                   f"{' '.join(map(str, gained[0][1:])) if gained else '-'}")
            classes = ({p["class"] for p in old_pins[pin]["ports"]}, {p["class"] for p in new_pins[pin]["ports"]})
            if classes[0] != classes[1]:
                reasons.append(f"{pin} port class {classes[0]} -> {classes[1]}")
        results.check("pin shapes", not reasons, f"{shape_count} shapes on {len(common)} common pins", reasons)

        # Supply pins
        old_supply = sorted(p for p in old_pins if one(old_pins[p], "USE") in SUPPLY_USES)
        new_supply = sorted(p for p in new_pins if one(new_pins[p], "USE") in SUPPLY_USES)
        reasons = []
        if not old_supply:
            reasons.append("the reference has no supply pin")
        if old_supply != new_supply:
            reasons.append(f"reference {old_supply}, new {new_supply}")
        figures = []
        for pin in new_supply:
            shapes = shapes_of(new_pins[pin])
            figures.append(f"{pin} {one(new_pins[pin], 'USE')} " +
                           " ".join(f"{layer}:{len(s)}" for layer, s in sorted(shapes.items())))
            if pin in old_pins and shapes_of(old_pins[pin]) != shapes:
                reasons.append(f"{pin} shapes differ")
        results.check("supply pins", not reasons, ", ".join(figures) or "none", reasons)

        # Other pin statements are reported only
        changed = [pin for pin in common if other_statements(old_pins[pin]) != other_statements(new_pins[pin])]
        if changed:
            results.say(f"note: {len(changed)} pins differ in statements other than DIRECTION and USE "
                        f"(first {changed[0]}), which are not compared")
    results.say(OBS_NOTE)


def run(reference, new, quiet=False):
    results = Results(quiet)
    for path in (reference, new):
        if not os.path.isfile(path):
            results.failures.append(f"cannot read {path}")
    if not results.failures:
        try:
            compare(reference, new, results)
        except (LefError, OSError, UnicodeDecodeError) as error:
            results.failures.append(f"unreadable abstract ({error})")
    return results.failures


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

def track_pitches(tech_path):
    text = open(tech_path).read()
    pitches = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if direction and pitch and re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            pitches[match.group(1)] = (direction.group(1), float(pitch.group(1)))
    return pitches


def first_signal_pin(text):
    match = re.search(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n    PORT\n      LAYER (\S+) ;\n"
                      r"        RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n", text, re.M)
    if match is None:
        raise LefError("no signal pin with a single rectangle to alter")
    return match


def self_test(base, tech):
    print(f"self-test on a copy of {base}")
    text = open(base).read()
    pitches = track_pitches(tech)
    match = first_signal_pin(text)
    pin, layer = match.group(1), match.group(2)
    if layer not in pitches:
        raise LefError(f"{tech} gives no pitch for {layer}")
    direction, pitch = pitches[layer]
    x0, y0, x1, y1 = (float(v) for v in match.group(3, 4, 5, 6))
    if direction == "VERTICAL":
        x0, x1 = x0 + pitch, x1 + pitch
    else:
        y0, y1 = y0 + pitch, y1 + pitch
    moved = (text[:match.start(3)] + " ".join(f"{round(v, 4):g}" for v in (x0, y0, x1, y1)) + text[match.end(6):])

    renamed_pin = re.findall(r"^  PIN (\S+)$", text, re.M)[-3]
    renamed = re.sub(rf"^(  (?:END|PIN) ){re.escape(renamed_pin)}$", rf"\1{renamed_pin}_x", text, flags=re.M)

    cases = [("unchanged copy", text, None),
             (f"{pin} moved by one {layer} track ({pitch} um, {direction.lower()} layer)", moved, "pin shapes"),
             (f"{renamed_pin} renamed {renamed_pin}_x", renamed, "pin names")]
    passed = 0
    with tempfile.TemporaryDirectory() as folder:
        for index, (label, content, expected) in enumerate(cases):
            path = os.path.join(folder, f"case{index}.lef")
            open(path, "w").write(content)
            failures = run(base, path, quiet=True)
            if expected is None:
                ok = not failures
                verdict = "PASS" if not failures else "FAIL " + "; ".join(failures)
            else:
                ok = any(f.startswith(expected + ":") for f in failures)
                verdict = "FAIL " + "; ".join(failures) if failures else "PASS"
            passed += ok
            print(f"{'pass' if ok else 'FAIL'}  {label}: check_dropin {verdict} "
                  f"(want {'PASS' if expected is None else 'FAIL on ' + expected})")
    print(f"self-test {passed} of {len(cases)} cases as expected")
    return passed == len(cases)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Compares an abstract LEF with the released one: macro, size, pin names,\n"
                    "directions and uses, pin shapes and the supply pins. OBS is not compared.",
        epilog=ORIGIN, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="the released abstract")
    parser.add_argument("--lef", help="the new abstract")
    parser.add_argument("--self-test", action="store_true",
                        help="alter copies of the new abstract (or of the reference) and expect FAIL on each")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef/asap7_tech_1x_201209.lef"),
                        help="technology LEF giving the track pitches for the self-test")
    args = parser.parse_args()

    if args.self_test:
        base = args.lef or args.reference
        try:
            ok = self_test(base, args.tech)
        except (LefError, OSError) as error:
            print(f"check_dropin: FAIL self-test cannot run ({error})")
            sys.exit(1)
        print(f"check_dropin: {'PASS' if ok else 'FAIL'} self-test")
        sys.exit(0 if ok else 1)

    if not args.lef:
        print("check_dropin: FAIL no --lef given")
        sys.exit(1)
    for label, path in (("reference", args.reference), ("new", args.lef)):
        if os.path.isfile(path):
            print(f"{label:9s} {path} ({os.path.getsize(path)} bytes, sha256 {sha256(path)})")
    failures = run(args.reference, args.lef)
    if failures:
        print("check_dropin: FAIL " + "; ".join(failures))
        sys.exit(1)
    print("check_dropin: PASS")


if __name__ == "__main__":
    main()
