#!/usr/bin/env python3
"""Run the views check on copies of the hand-off views that carry one fault each.

Every faulty copy must fail the check and the views themselves must pass it. The command to
run follows '--', with @DIR@ in place of the folder that holds the views.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def view_names(top):
    names = [f"{top}.gds", f"{top}.v", f"{top}.lef", f"{top}.spef"]
    for corner in CORNERS:
        names.append(f"{top}_{corner}.lib")
        names += [f"{top}_{corner}.{mode}.sdc" for mode in MODES]
    return names


def read(path):
    with open(path) as file:
        return file.read()


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        raise RuntimeError(f"the views hold no {what} to break")
    return result


def group_span(text, header):
    start = text.find(header)
    if start < 0:
        raise RuntimeError(f"the views hold no {header}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise RuntimeError(f"{header} has no end")


def faults(top):
    lef = f"{top}.lef"

    def drop_lef_pin(text):
        return replace_once(text, r"^\s*PIN bb_data\[5\]\n.*?^\s*END bb_data\[5\]\n", "", "LEF pin bb_data[5]")

    def flip_lef_direction(text):
        return replace_once(text, r"(^\s*PIN bb_valid\n\s*DIRECTION )INPUT", r"\1OUTPUT", "LEF pin bb_valid")

    def strip_lef_shapes(text):
        start, end = re.search(r"^\s*PIN clk\n.*?^\s*END clk\n", text, re.S | re.M).span()
        pin, count = re.subn(r"^\s*(LAYER \S+ ;|RECT .*;)\n", "", text[start:end], flags=re.M)
        if count == 0:
            raise RuntimeError("the LEF pin clk has no shape to remove")
        return text[:start] + pin + text[end:]

    def drop_overlap(text):
        return replace_once(text, r"^\s*LAYER OVERLAP ;\n(\s*RECT [^\n]*;\n)+", "", "overlap geometry")

    def drop_lib_pin(text):
        start, end = group_span(text, 'pin("st_data[3]")')
        return text[:start] + text[end:]

    def flip_lib_direction(text):
        start, end = group_span(text, 'pin("bb_cfg")')
        return text[:start] + replace_once(text[start:end], r"direction : input;", "direction : output;",
                                           "direction of bb_cfg") + text[end:]

    # the view as the timer writes it with the synchronizer's preset and clear arcs left out
    def drop_reset_arcs(text):
        start, end = group_span(text, 'pin("st_valid")')
        pin = text[start:end]
        kept = []
        position = 0
        dropped = 0
        for match in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", pin, re.M):
            if match.start() < position:
                continue
            group_start, group_end = group_span(pin[match.start():], match.group(0).strip())
            group = pin[match.start():match.start() + group_end]
            if re.search(r'related_pin\s*:\s*"?rst_n"?\s*;', group):
                kept.append(pin[position:match.start()])
                position = match.start() + group_end
                dropped += 1
        if dropped == 0:
            raise RuntimeError("st_valid has no arc from rst_n to drop")
        kept.append(pin[position:])
        return text[:start] + "".join(kept) + text[end:]

    def drop_spef_net(text):
        return replace_once(text, r"^\*D_NET .*?^\*END\n\n?", "", "SPEF net")

    def add_source(text):
        return replace_once(text, r"^(create_clock )", r"source /opt/signoff/sdc.tcl\n\1", "create_clock")

    def drop_reference(text):
        result, count = re.subn(r" -reference_pin \[get_pins (\{[^}]*\}|\S+)\]", "", text)
        if count == 0:
            raise RuntimeError("the views hold no reference pin to drop")
        return result

    # the clk port stands where a register should, so every port reading moves by the insertion delay
    def move_reference(text):
        result, count = re.subn(r"-reference_pin \[get_pins (\{[^}]*\}|\S+)\]", "-reference_pin [get_ports clk]", text)
        if count == 0:
            raise RuntimeError("the views hold no reference pin to move")
        return result

    swapped = {
        f"{top}_SS.lib": lambda text, views: read(os.path.join(views, f"{top}_FF.lib")).replace(
            f"library ({top}_FF)", f"library ({top}_SS)"),
        f"{top}_FF.lib": lambda text, views: read(os.path.join(views, f"{top}_SS.lib")).replace(
            f"library ({top}_SS)", f"library ({top}_FF)"),
    }
    return {
        "lef_port_dropped": ({lef: drop_lef_pin}, rf"{top}\.lef lacks the port bb_data\[5\]"),
        "lef_direction_flipped": ({lef: flip_lef_direction}, r"bb_valid is output, the RTL has input"),
        "lef_pin_without_shapes": ({lef: strip_lef_shapes}, r"clk has no shape"),
        "lef_without_l": ({lef: drop_overlap}, r"has no L of overlap geometry"),
        "liberty_port_dropped": ({f"{top}_TT.lib": drop_lib_pin},
                                 rf"{top}_TT\.lib (lacks the port|has no pin) st_data\[3\]"),
        "liberty_direction_flipped": ({f"{top}_FF.lib": flip_lib_direction},
                                      rf"{top}_FF\.lib: bb_cfg is output, the RTL has input"),
        "liberty_reset_arc_dropped": ({f"{top}_SS.lib": drop_reset_arcs},
                                      rf"{top}_SS\.lib has no fall delay arc from rst_n to st_valid"),
        "corner_missing": ({f"{top}_FF.lib": None}, rf"No such file.*{top}_FF\.lib"),
        "corners_swapped": (swapped, rf"liberty corners: .* above \S+ of \S*{top}_SS\.lib"),
        "sdc_sources_a_script": ({f"{top}_SS.func.sdc": add_source},
                                 rf"{top}_SS\.func\.sdc line \d+: source is no plain SDC command"),
        "sdc_missing": ({f"{top}_TT.shift.sdc": None}, rf"{top}_TT\.shift\.sdc is missing"),
        "sdc_without_reference": ({f"{top}_SS.func.sdc": drop_reference},
                                  rf"{top}_SS\.func\.sdc line \d+: set_input_delay has no reference pin"),
        "sdc_reference_at_clk": ({f"{top}_FF.shift.sdc": move_reference},
                                 r"ports: shift FF \S+ \S+: sign-off [-+0-9.]+, table [-+0-9.]+, read-back"),
        "spef_missing": ({f"{top}.spef": None}, rf"{top}\.spef is missing"),
        "spef_net_dropped": ({f"{top}.spef": drop_spef_net}, rf"{top}\.spef: [1-9]\d* nets with loads lack parasitics"),
    }


def build_case(views, folder, top, changes):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in view_names(top):
        source = os.path.abspath(os.path.join(views, name))
        target = os.path.join(folder, name)
        if name not in changes:
            os.symlink(source, target)
            continue
        change = changes[name]
        if change is None:
            continue
        text = read(source)
        text = change(text, views) if change.__code__.co_argcount == 2 else change(text)
        if text == read(source):
            raise RuntimeError(f"the fault left {name} unchanged")
        with open(target, "w") as file:
            file.write(text)


def run(command, folder, pattern):
    result = subprocess.run([part.replace("@DIR@", folder) for part in command],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    matches = [line.strip() for line in lines if re.search(pattern, line)]
    return result.returncode, matches[0] if matches else None, (lines or ["no output"])[-1].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command or not any("@DIR@" in part for part in command):
        parser.error("give the check command after '--', with @DIR@ for the folder of the views")

    missing = [name for name in view_names(options.top) if not os.path.isfile(os.path.join(options.views, name))]
    if missing:
        print(f"views selftest: {options.views} lacks {', '.join(missing)}")
        return 1

    wrong = 0
    for case, (changes, pattern) in faults(options.top).items():
        folder = os.path.join(options.work, case)
        try:
            build_case(options.views, folder, options.top, changes)
        except (OSError, RuntimeError, AttributeError) as error:
            print(f"views selftest: {case}: no faulty copy made: {error}")
            wrong += 1
            continue
        code, message, last = run(command, folder, pattern)
        if code == 0:
            print(f"views selftest: {case}: PASSED the check, which must fail")
            wrong += 1
        elif message is None:
            print(f"views selftest: {case}: failed, but not on its fault: {last}")
            wrong += 1
        else:
            print(f"views selftest: {case}: fails as it must: {message}")

    code, message, last = run(command, options.views, r"^views: the LEF and")
    if code != 0 or message is None:
        print(f"views selftest: the views themselves fail: {last}")
        wrong += 1
    else:
        print(f"views selftest: the views themselves pass: {message}")

    cases = len(faults(options.top))
    print(f"views selftest: {cases + 1 - wrong} of {cases + 1} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
