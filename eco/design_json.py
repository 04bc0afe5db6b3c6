"""Design description of the patched copy, with paths from the project's root."""
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "designs" / "cascavel.json").read_text())


def moved(path):
    return str(source / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
defines = bench.get("defines", {})
if "CASE_FOLDER" in defines:
    defines["CASE_FOLDER"] = '"' + moved(defines["CASE_FOLDER"].strip('"')) + '"'
json.dump(design, sys.stdout, indent=2)
print()
