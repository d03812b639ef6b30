# Design description of the patched RTL
import json
import sys

source, rtl_dir, out = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [name.replace("rtl/", rtl_dir + "/", 1) if name.startswith("rtl/") else name for name in design["files"]]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {len(design['files'])} files from {rtl_dir} in {out}")
