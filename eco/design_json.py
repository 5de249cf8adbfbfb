import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())


def inside(paths):
    return [str(source / path) for path in paths]


design["files"] = inside(design["files"])
design["bench"]["files"] = inside(design["bench"]["files"])
design["flow"]["sdc"] = inside(design["flow"]["sdc"])
for path in design["files"] + design["bench"]["files"] + design["flow"]["sdc"]:
    if not Path(path).is_file():
        sys.exit(f"design_json: {path} is missing")
Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
