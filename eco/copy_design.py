"""Write design.json for a patched copy of the sources: every RTL, bench and model path that the copy
holds is renamed to the copy, and the rest (documents, flow) stays as it is.

usage: python3 eco/copy_design.py design.json COPY_DIR > COPY_DIR/design.json
"""
import json
import os
import sys


def main():
    source, copy_dir = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        candidate = os.path.join(copy_dir, path)
        if not os.path.exists(candidate):
            sys.exit(f"{path} has no copy in {copy_dir}")
        return candidate

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
