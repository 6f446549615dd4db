#!/usr/bin/env python3
import json
import sys

# the design file of the patched copy: its sources, bench, cases and model, and each run told where the cases lie
source, copy, output = sys.argv[1:]
design = json.load(open(source))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{copy}/{name}" for name in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{arguments} +cases={copy}/tests/cases" for arguments in design["bench"]["plusargs"]]
design["model"] = f"{copy}/{design['model']}"
with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
