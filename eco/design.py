import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("design")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{arguments.source}/{path}"


# sources and bench from the patched copy, documents and model as they stand
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
print(json.dumps(design, indent=2))
