"""Writes a design JSON whose RTL and bench files are the patched copies."""
import json
import sys

source, copy_root, output = sys.argv[1:4]
extra_runs = sys.argv[4:]

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy_root}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"] += [f"+test={name}" for name in extra_runs]
for macro in design.get("macros", []):
    if "model" in macro:
        macro["model"] = moved(macro["model"])

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
