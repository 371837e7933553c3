# The sign-off configuration adds the specification's 3 mW to whatever the
# macro's Liberty states, and the kit's view carries placeholder power of its
# own (4.6 mW a macro at 830 MHz). This copy drops the internal power groups and
# the leakage figure and keeps every pin and timing group.

import re
import sys


def strip_groups(text, name):
    out = []
    position = 0
    removed = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out), removed
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"unbalanced braces in a {name} group at offset {match.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip():
            line_start = match.start()
        out.append(text[position:line_start])
        position = index
        if text[position:position + 1] == "\n":
            position += 1
        removed += 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_lib.py KIT_LIB OUT_LIB")
    text = open(sys.argv[1]).read()
    timing_before = len(re.findall(r"\btiming\s*\(", text))

    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit("no internal_power group found; the kit's view has changed")
    text, leakage = re.subn(r"(?<!default_)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", text)
    if leakage != 1:
        sys.exit(f"expected one cell_leakage_power, found {leakage}")

    timing_after = len(re.findall(r"\btiming\s*\(", text))
    if timing_after != timing_before or text.count("{") != text.count("}"):
        sys.exit("timing groups or braces changed while stripping power")

    with open(sys.argv[2], "w") as out:
        out.write("/* written by scripts/macro_lib.py from the kit's view, power removed */\n")
        out.write(text)
    print(f"{sys.argv[2]}: {removed} internal_power groups and the leakage figure removed, "
          f"{timing_after} timing groups kept")


main()
