"""Copies the frozen RTL and bench, applies late-change patches to the copy,
and writes a design description whose paths point into the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy(args.design, out / "design.json")

    # Each patch must apply whole, with no fuzz and no offset guessing.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            print("eco sources: %s does not apply" % patch)
            return 1
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            print("eco sources: %s left %s" % (patch, rejects[0]))
            return 1

    # Paths in the description count from the project's root.
    with open(out / "design.json") as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/"):
            return str(out / path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    if isinstance(design.get("model"), str):
        design["model"] = moved(design["model"])
    bench = design.get("bench") or {}
    bench["files"] = [moved(path) for path in bench.get("files", [])]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    for path in design["files"] + bench["files"]:
        if not Path(path).is_file():
            print("eco sources: %s is listed but missing" % path)
            return 1
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco sources: %s with %s" % (out / "design.json", " ".join(args.patches) or "no patch"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
