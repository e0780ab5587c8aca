#!/usr/bin/env python3
"""Run OpenROAD in a fixed environment, so that a stage repeats exactly.

Some of OpenROAD's steps order their work by memory address: with the same
database, script and thread count, optimize_mirroring mirrored 9,701 or
9,702 instances depending only on the size of the process environment
(runs/repeatable_runs.rst). The process therefore gets only the variables
that the flow's scripts read, a fixed PATH and a fixed locale, whatever the
shell, make or CI around it holds. The values must still agree between two
runs that are to repeat: the same BUILD_DIR, THREADS and stage settings.
"""

import os
import shutil
import sys

# Variables that the flow's Tcl scripts read (grep '::env(' flow scripts)
KEPT = (
    "BUILD_DIR", "THREADS", "DECODE_WIDTH", "FLOW_HOME", "RTL_FILES",
    "MODE", "HOLD_SOURCE", "EXTRACT_SOURCE", "EXTRACT_SPEF",
    "ECO_SOURCE", "ECO_SPEF", "ECO_ROUTE", "VT_SPEF", "VT_CHECK_SOURCE",
    "HANDOFF_SOURCE", "HANDOFF_DIR", "HANDOFF_CORNER", "HANDOFF_MODE", "HANDOFF_LEF",
    "REPORT_STAGE", "DATABASE", "BAD_DATABASE", "SETTINGS", "CHECK_DIR",
    "UTILIZATION_DATABASE", "ROUTED_DATABASE",
)
PATH = "/usr/local/bin:/usr/bin:/bin"

program = shutil.which("openroad", path=PATH)
if program is None:
    sys.exit(f"openroad_env: no openroad on {PATH}")
environment = {"PATH": PATH, "LC_ALL": "C"}
for name in KEPT:
    if name in os.environ:
        environment[name] = os.environ[name]
os.execve(program, [program] + sys.argv[1:], environment)
