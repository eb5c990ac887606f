#!/usr/bin/env python3
# ======================================================================
# check_views.py
# Scan arcs in the shift-mode timing views
# ======================================================================
#
# The chip's formatter times its scan paths into the block from the shift
# views (Integration notes, Section 1). Each view read here must give every
# scan input, scan_en and test_mode a setup and a hold check against a
# clock port, and every scan output an arc from a clock port. The
# functional views hold the scan controls by case analysis and give these
# ports no arcs, so this check fails on them.
#
# Usage: check_views.py LIB [LIB ...]
# Exit status 0 only when every file was read whole and every port passed.

import re
import sys

SCAN_CHAINS = 16
CLOCKS = {"clk", "hclk", "tck"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}

INPUTS = [f"scan_in[{i}]" for i in range(SCAN_CHAINS)] + ["scan_en", "test_mode"]
OUTPUTS = [f"scan_out[{i}]" for i in range(SCAN_CHAINS)]


class LibertyError(Exception):
    pass


def read_pins(path):
    """Map each pin of the one cell to its direction and its list of
    (related_pin, timing_type) arcs."""
    with open(path) as f:
        text = f.read()
    # Comments out, then one token stream of braces, statements and headers
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pins = {}
    stack = []          # group names, outermost first
    pin = None
    arc = None
    pos = 0
    token = re.compile(r'\s*(?:([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w]*)\s*:\s*([^;]*);'
                       r'|([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*;)', re.S)
    while pos < len(text):
        if text[pos:].strip() == "":
            break
        m = token.match(text, pos)
        if not m:
            line = text.count("\n", 0, pos) + 1
            raise LibertyError(f"{path}:{line}: unparsed text '{text[pos:pos + 40].strip()}'")
        pos = m.end()
        if m.group(1) is not None:
            group = m.group(1)
            name = m.group(2).strip().strip('"')
            stack.append(group)
            if group == "pin":
                pin = name
                if pin in pins:
                    raise LibertyError(f"{path}: pin {pin} appears twice")
                pins[pin] = {"direction": None, "arcs": []}
            elif group == "timing":
                if pin is None:
                    raise LibertyError(f"{path}: timing group outside a pin")
                arc = {"related_pin": None, "timing_type": "combinational"}
        elif m.group(0).strip() == "}":
            if not stack:
                line = text.count("\n", 0, pos) + 1
                raise LibertyError(f"{path}:{line}: unbalanced closing brace")
            group = stack.pop()
            if group == "timing":
                pins[pin]["arcs"].append((arc["related_pin"], arc["timing_type"]))
                arc = None
            elif group == "pin":
                pin = None
        elif m.group(3) is not None:
            key = m.group(3)
            value = m.group(4).strip().strip('"')
            if arc is not None and key in ("related_pin", "timing_type"):
                arc[key] = value
            elif pin is not None and arc is None and key == "direction" and stack[-1] == "pin":
                pins[pin]["direction"] = value
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")
    if not pins:
        raise LibertyError(f"{path}: no pin groups")
    return pins


def check(path):
    failures = []
    try:
        pins = read_pins(path)
    except (OSError, LibertyError) as error:
        return [f"cannot read the view: {error}"]

    for name in INPUTS + OUTPUTS:
        if name not in pins:
            failures.append(f"{name}: no pin group")
            continue
        arcs = [(related, kind) for related, kind in pins[name]["arcs"] if related in CLOCKS]
        kinds = {kind for _, kind in arcs}
        if name in INPUTS:
            if pins[name]["direction"] != "input":
                failures.append(f"{name}: direction {pins[name]['direction']}, not input")
            if not kinds & SETUP_TYPES:
                failures.append(f"{name}: no setup or recovery check against a clock")
            if not kinds & HOLD_TYPES:
                failures.append(f"{name}: no hold or removal check against a clock")
        else:
            if pins[name]["direction"] != "output":
                failures.append(f"{name}: direction {pins[name]['direction']}, not output")
            if not kinds & OUTPUT_TYPES:
                failures.append(f"{name}: no arc from a clock edge")
    return failures


def main():
    if len(sys.argv) < 2:
        print("usage: check_views.py LIB [LIB ...]", file=sys.stderr)
        return 2
    failed = 0
    for path in sys.argv[1:]:
        failures = check(path)
        if failures:
            failed += 1
            print(f"FAIL  shift_view_arcs  {path}: {len(failures)} problems")
            for failure in failures[:12]:
                print(f"      {failure}")
            if len(failures) > 12:
                print(f"      and {len(failures) - 12} more")
        else:
            print(f"PASS  shift_view_arcs  {path}: {len(INPUTS)} scan inputs with setup and hold, "
                  f"{len(OUTPUTS)} scan outputs with a clock arc")
    if failed:
        print(f"VIEWS CHECK FAILED on {failed} of {len(sys.argv) - 1} views")
        return 1
    print(f"VIEWS CHECK PASSED on {len(sys.argv) - 1} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
