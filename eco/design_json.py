import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())


def inside(paths):
    return [str(source / path) for path in paths]


# The sources and the bench come from the patched copy. The constraints, the bench's data and the
# specification are the release's own.
design["files"] = inside(design["files"])
design["bench"]["files"] = inside(design["bench"]["files"])
for path in design["files"] + design["bench"]["files"]:
    if not Path(path).is_file():
        sys.exit(f"design_json: {path} is missing")
Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
