import json
import os
import sys

source = sys.argv[1]
with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(source, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
cases = moved("tests/cases")
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
