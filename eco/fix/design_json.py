import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))

# PATCHED COPIES
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

# HALT CAUSE TEST
# The bench takes at most 12 runs, so the halt cause test shares the run of the error
# test, which follows it from a new power-up.
runs = design["bench"]["plusargs"]
if runs.count("+test=errors") != 1:
    sys.exit("design_json: no single +test=errors run to share")
runs[runs.index("+test=errors")] = "+test=halt_cause +seed=7 +then=errors"

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
