import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--slots", type=int, help="SLOTS set on the copy's top")
    parser.add_argument("--top", help="module name of the copy's top")
    parser.add_argument("--period", type=float, help="core_clk period in ns of the copy (a speed grade)")
    parser.add_argument("--constraints", help="folder of the copy's mode files (a speed grade)")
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

    # DERIVATIVE
    # Each edit must match exactly once, so a changed top stops the build.
    top_file = out / "rtl" / (design["top"] + ".sv")
    edits = []
    if args.slots is not None:
        if not 12 <= args.slots <= 24:
            print("eco sources: SLOTS %d is outside 12 to 24" % args.slots)
            return 1
        edits.append((top_file, r"(parameter int SLOTS = )\d+", r"\g<1>%d" % args.slots))
    if args.top:
        edits.append((top_file, r"^module %s\b" % design["top"], "module %s" % args.top))
        for bench_file in design.get("bench", {}).get("files", []):
            if Path(bench_file).parent.name == "tb":
                edits.append((out / bench_file, r"^(\s*)%s(\s+dut\b)" % design["top"], r"\g<1>%s\g<2>" % args.top))
    for path, pattern, replacement in edits:
        text = path.read_text()
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1 and not (count == 0 and "dut" in pattern):
            print("eco sources: %s matches %s %d times" % (path, pattern, count))
            return 1
        path.write_text(text)
    if args.top:
        if not any(re.search(r"^\s*%s\s+dut\b" % args.top, (out / path).read_text(), re.M)
                   for path in design["bench"]["files"]):
            print("eco sources: no bench instantiates %s" % args.top)
            return 1
        renamed = top_file.with_name(args.top + ".sv")
        top_file.rename(renamed)
        design["files"] = [str(Path(path).with_name(renamed.name)) if Path(path).name == top_file.name else path
                           for path in design["files"]]
        design["top"] = args.top

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/"):
            return str(out / path)
        return path

    # SPEED GRADE
    # The core clock's period, the bench's +period_ns on every run and the
    # flow's constraints follow the grade.
    if args.period is not None:
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
        if len(clocks) != 1:
            print("eco sources: the description has %d core_clk clocks" % len(clocks))
            return 1
        clocks[0]["period_ns"] = args.period
        clocks[0]["target_ns"] = args.period
        bench = design.get("bench") or {}
        if not bench.get("plusargs"):
            print("eco sources: the bench has no runs to give +period_ns")
            return 1
        if any("+period_ns=" in run for run in bench["plusargs"]):
            print("eco sources: a bench run already sets +period_ns")
            return 1
        bench["plusargs"] = ["%s +period_ns=%g" % (run, args.period) for run in bench["plusargs"]]
    if args.constraints:
        if not (Path(args.constraints) / "func.sdc").is_file():
            print("eco sources: no func.sdc in %s" % args.constraints)
            return 1
        design["flow"]["sdc"] = [str(Path(args.constraints) / "func.sdc")]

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
    print("eco sources: %s with %s%s" % (out / "design.json", " ".join(args.patches) or "no patch",
                                          "" if args.slots is None else ", SLOTS %d, top %s" % (args.slots, design["top"]))
          + ("" if args.period is None else ", core_clk %g ns" % args.period))
    return 0


if __name__ == "__main__":
    sys.exit(main())
