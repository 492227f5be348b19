import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--patch", nargs="+", required=True)
parser.add_argument("--sdc", nargs="+", help="the constraints that the design description names, if not its own")
parser.add_argument("--period", nargs="+", default=[], metavar="CLOCK=NS",
                    help="clock periods of the design description, if not its own")
args = parser.parse_args()

# COPY
# The RTL, the testbench and the models are copied as they stand, with the
# design description, and every patch must apply without offset or fuzz.
out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ["rtl", "tb", "models"]:
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "-F0", "-N", "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr, end="")
        sys.exit(f"PATCH {patch} does not apply cleanly")
    print(f"PATCH {patch} applied")

# DESIGN DESCRIPTION
# The sign-off command reads every path from the project's root.
design = json.loads((out / "design.json").read_text())
prefix = out.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
if args.sdc:
    design["flow"]["sdc"] = args.sdc
for setting in args.period:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"PATCH the design description has no clock {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"PATCH sources in {out}")
