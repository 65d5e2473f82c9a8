import json
import sys

rtl, target = sys.argv[1], sys.argv[2]

with open("design.json") as source:
    design = json.load(source)

# B0 sources and the bench's B0 mode
design["files"] = [f"{rtl}/{path.rsplit('/', 1)[-1]}" for path in design["files"]]
design["bench"]["plusargs"] = [f"{args} +revision_b0" for args in design["bench"]["plusargs"]]

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
