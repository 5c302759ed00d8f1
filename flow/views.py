#!/usr/bin/env python3
"""Run-time copies of the views: SRAM Liberty without the 0.04 ns pin limit, SRAM LEF with antenna gate areas,
and the technology LEF with the kit's minimum hole areas on met3 to met5."""
import re
import sys
from pathlib import Path

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


# no cell can drive the 0.04 ns that the kit asks on address and mask pins, so the SDC's limit applies there
def liberty(text):
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


# without a gate area on the macro inputs, antenna repair leaves the nets into them unprotected
def lef(text):
    def pin(match):
        body = match.group(0)
        if re.search(r"DIRECTION\s+INPUT\s*;", body) and "ANTENNAGATEAREA" not in body:
            body = re.sub(r"(DIRECTION\s+INPUT\s*;)", r"\1\n      " + GATE_AREA, body, count=1)
        return body
    return re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$", pin, text, flags=re.M | re.S)


# The platform's technology LEF gives a minimum enclosed area on met1 and met2 only, so the router left a
# 0.09 um2 hole in met4 beside a port, which the kit's rule m4.7 (0.2 um2) fails. Those of m3.7, m4.7 and
# m5.7 are added.
HOLE_AREAS = {"met3": "0.2", "met4": "0.2", "met5": "0.14"}


def technology(text):
    for layer, area in HOLE_AREAS.items():
        pattern = rf"(^LAYER {layer}\n.*?^(\s*)AREA [^\n]*\n)(.*?^END {layer}\s*$)"
        match = re.search(pattern, text, flags=re.M | re.S)
        if not match:
            sys.exit(f"views.py: no LAYER {layer} with an AREA in the technology LEF")
        if "MINENCLOSEDAREA" in match.group(3):
            sys.exit(f"views.py: LAYER {layer} already has a MINENCLOSEDAREA")
        text = text[:match.end(1)] + f"{match.group(2)}MINENCLOSEDAREA {area} ;\n" + text[match.end(1):]
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: views.py OUTPUT_DIR VIEW...")
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        text = source.read_text()
        if source.suffix == ".lib":
            copy = liberty(text)
            if "max_transition       : 0.04" in copy or copy == text:
                sys.exit(f"views.py: no 0.04 ns limit removed from {source}")
        elif source.suffix == ".lef":
            copy = lef(text)
            if copy.count(GATE_AREA) == 0:
                sys.exit(f"views.py: no input pin found in {source}")
        elif source.suffix == ".tlef":
            copy = technology(text)
        else:
            sys.exit(f"views.py: unknown view {source}")
        (output / source.name).write_text(copy)


if __name__ == "__main__":
    main()
