# The kit's register file draws each signal pin as a 24 nm square on M4, under
# the 44 nm horizontal width rule, and starts its M4 supply strips 24 nm east
# of the pins, under the 40 nm horizontal spacing. This copy widens each
# signal pin eastward to 48 nm on its own track and starts every strip at the
# obstruction's west edge. The obstruction and every other line stay as they
# are.

import re
import sys

PIN_WIDTH = 0.048
SPACE = 0.040
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(text):
    sys.exit(f"macro_lef: {text}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_lef.py KIT_LEF OUT_LEF")
    lines = open(sys.argv[1]).read().splitlines()

    # first pass: pin uses and the M4 obstruction
    uses = {}
    obstruction = []
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_obs and layer == "M4":
            obstruction.append([float(value) for value in words[1:5]])
        elif words == ["END"] and in_obs:
            in_obs = False
    if len(obstruction) != 1:
        fail(f"expected one M4 obstruction rectangle, found {len(obstruction)}")
    obstruction_west = obstruction[0][0]
    if PIN_WIDTH + SPACE > obstruction_west + 1e-9:
        fail(f"a {PIN_WIDTH} um pin would stand within {SPACE} um of the obstruction at x {obstruction_west}")
    signals = sorted(name for name, use in uses.items() if use in ("SIGNAL", "CLOCK"))
    supplies = sorted(name for name, use in uses.items() if use in ("POWER", "GROUND"))
    if not signals or not supplies:
        fail(f"found {len(signals)} signal and {len(supplies)} supply pins")

    # second pass: rewrite the M4 rectangles of the pins
    out = []
    pin = None
    layer = None
    widened = {}
    trimmed = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "PIN":
            pin = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
        elif words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT" and pin and layer == "M4":
            if not re.fullmatch(rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;", " ".join(words)):
                fail(f"cannot parse '{line.strip()}' in pin {pin}")
            left, bottom, right, top = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            if uses[pin] in ("SIGNAL", "CLOCK"):
                if left != 0.0 or abs(right - 0.024) > 1e-9:
                    fail(f"pin {pin} is not a 24 nm shape at the west edge: {line.strip()}")
                right = left + PIN_WIDTH
                widened[pin] = widened.get(pin, 0) + 1
            elif left < obstruction_west:
                left = obstruction_west
                trimmed += 1
            line = f"{indent}RECT {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;"
        elif words and words[0] == "RECT" and pin and uses[pin] in ("SIGNAL", "CLOCK"):
            fail(f"pin {pin} has a shape on {layer}, which this copy does not handle")
        out.append(line)

    if sorted(widened) != signals or any(count != 1 for count in widened.values()):
        fail("every signal pin must have exactly one M4 shape")
    if trimmed == 0:
        fail("no supply strip reached west of the obstruction; the kit's view has changed")

    with open(sys.argv[2], "w") as lef:
        lef.write("# written by scripts/macro_lef.py from the kit's view, pins widened and strips trimmed\n")
        lef.write("\n".join(out) + "\n")
    print(f"{sys.argv[2]}: {len(widened)} signal pins widened to {PIN_WIDTH} um, "
          f"{trimmed} supply strips start at x {obstruction_west} um")


main()
