"""Write the eqcheck job that proves the placed netlist against the RTL reference.

The scan outputs leave a copy of the netlist as they left the reference, scan_en is held low, and the
synthesis stages guide the search. Usage: eqcheck_job.py FOLDER NETLIST
"""
import json
import os
import re
import shutil
import sys
from pathlib import Path

folder = Path(sys.argv[1])
netlist = Path(sys.argv[2]).read_text()
design = json.loads(Path("design.json").read_text())
top = design["top"]

# The port list names scan_out once, and its declaration turns into a wire.
netlist = re.sub(r"(module\s+%s\s*\()([^;]*)\);" % re.escape(top),
                 lambda m: m.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m.group(2)) + ");",
                 netlist, count=1)
netlist = re.sub(r"\boutput(\s*\[7:0\]\s*)scan_out\s*;", r"wire\1scan_out;", netlist, count=1)
if re.search(r"\boutput[^;]*\bscan_out\b", netlist):
    sys.exit("eqcheck_job: scan_out is still an output of the netlist copy")
(folder / "in" / "net.v").write_text(netlist)

stages = Path("build/flow/synth/stages")
if not stages.is_dir():
    sys.exit("eqcheck_job: no synthesis stages in %s" % stages)
shutil.copytree(stages, folder / "in" / "stages")

# An x, an undriven net or a full or parallel case in the RTL leaves the netlist free to take any
# value there, so the reference's x must count as a don't-care. The findings that force it are printed.
findings = (folder / "ref.findings").read_text().splitlines()
loose = [line for line in findings
         if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
for line in loose:
    print("eqcheck_job: the reference has %s" % line)
golden_x = "dont_care" if loose else "free"

libraries = [os.environ["KIT_LIB_SLOW"]] + os.environ["KIT_MACRO_LIBS"].split()
clocks = [clock["port"] for clock in design["clocks"]]
job = {
    "input_paths": "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top": "'%s'" % top,
    "verilog_design2_top": "'%s'" % top,
    "liberty_files": "[%s]" % ", ".join("'%s'" % lib for lib in libraries),
    "mode": "replace",
    "golden_x": golden_x,
    "coarse_cells": "true",
    "clock": "[%s]" % ", ".join(clocks),
    "constants": "{scan_en: 0}",
    "control_rule": "off",
    "hints": "['in/stages']",
    "budget_wall_s": "1500",
    "threads": os.environ.get("THREADS", "8"),
    "report_json": "report.json",
}
(folder / "job.yaml").write_text("".join("%s: %s\n" % item for item in job.items()))
