"""Write the design.json of the patched copy: the release one with every source under the copy."""
import json
import sys

copy = sys.argv[1].rstrip("/") + "/"
design = json.load(open("design.json"))
design["files"] = [copy + name for name in design["files"]]
design["bench"]["files"] = [copy + name for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
