import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))

# PATCHED COPIES
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

# HALT CAUSE TEST
design["bench"]["plusargs"].append("+test=halt_cause +seed=7")

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
