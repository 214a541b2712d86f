#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_settings.py  Flow settings of chosen stages, for stamps
# ----------------------------------------------------------------------------
import os
import re
import sys

wanted = set(sys.argv[1:]) | {"Kit"}
level = os.environ.get("FLOW_LEVEL", "xcor")


# A section title is a comment line right below a ruled line
def emit(path):
    section = ""
    previous = ""
    with open(path) as handle:
        for line in handle:
            if re.match(r"^# =+$", previous) and line.startswith("# "):
                section = line[2:].strip()
            previous = line
            if section == "" or section in wanted:
                sys.stdout.write(line)


emit("flow/config.tcl")

# A derivative level's own file overrides the sections above
if level != "xcor":
    print(f"level {level}")
    emit(f"flow/levels/{level}.tcl")
