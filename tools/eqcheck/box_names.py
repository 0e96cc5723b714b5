#!/usr/bin/env python3
"""Gives each box of HEAD's top that gatesyn named by its parameters the plain name of release 3.0's
reference, where the parameters are those under which the box's own unit job proved it."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: box_names.py SYNTH_LOG REFERENCE_BOXES NETLIST PARAMETERS")
    log, boxes, netlist, parameters = sys.argv[1:]
    declared = set(re.findall(r"^module\s+(\w+)", Path(boxes).read_text(), re.M))
    notes = re.findall(r"\[SV-071\] \S+ (\w+) stands for (\w+) #\((.*)\)$", Path(log).read_text(), re.M)
    text = Path(netlist).read_text()
    for name, module, given in notes:
        if name in declared:
            continue
        if module not in declared:
            sys.exit(f"box_names: {name}: the reference has no box {module}")
        if given != parameters:
            sys.exit(f"box_names: {name} stands for {module} #({given}), not #({parameters})")
        text, count = re.subn(rf"^(\s*){re.escape(name)}(\s)", rf"\g<1>{module}\g<2>", text, flags=re.M)
        if count == 0:
            sys.exit(f"box_names: {netlist} has no instance of {name}")
        print(f"box_names: {name} ({module} #({given})) is named {module}")
    Path(netlist).write_text(text)


if __name__ == "__main__":
    main()
