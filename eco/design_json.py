import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())


def inside(paths):
    return [str(source / path) for path in paths]


# A grade's description gives the clocks and the constraints, so that the fast grade's copy runs the
# benches at 7.576 ns. The file list stays the patched copy's own, since the patches add files to it.
if len(sys.argv) > 3:
    grade = json.loads((source / sys.argv[3]).read_text())
    design["clocks"] = grade["clocks"]
    design["flow"]["sdc"] = grade["flow"]["sdc"]

# The sources, the bench and the constraints come from the patched copy. The bench's data and the
# specification are the release's own.
design["files"] = inside(design["files"])
design["bench"]["files"] = inside(design["bench"]["files"])
design["flow"]["sdc"] = inside(design["flow"]["sdc"])
for path in design["files"] + design["bench"]["files"] + design["flow"]["sdc"]:
    if not Path(path).is_file():
        sys.exit(f"design_json: {path} is missing")
Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
