#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_settings.py  Flow settings of chosen stages, for stamps
# ----------------------------------------------------------------------------
import re
import sys

# A section title is a comment line right below a ruled line
wanted = set(sys.argv[1:]) | {"Kit"}
section = ""
previous = ""
with open("flow/config.tcl") as handle:
    for line in handle:
        if re.match(r"^# =+$", previous) and line.startswith("# "):
            section = line[2:].strip()
        previous = line
        if section == "" or section in wanted:
            sys.stdout.write(line)
