import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Move revision bits to the other tie cell of their pair, as a metal-only change would.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--mask", required=True, help="bits to move, in hex")
parser.add_argument("--out", required=True)
parser.add_argument("--sources", help="a source tree to copy with ID_VALUE's revision byte changed by the mask")
parser.add_argument("--sources-out")
args = parser.parse_args()
mask = int(args.mask, 16)

# NETLIST
# Each bit's pair is a TIEHI (u_high, pin H) and a TIELO (u_low, pin L).
# Moving a bit swaps the nets on the two outputs.
text = pathlib.Path(args.netlist).read_text()
pattern = re.compile(r"(\\u_regs\.u_revision\.g_bit\[(\d)\]\.u_(high|low)\s+\(\s*\.[HL]\()([^)]*)(\))")
pins = {}
for match in pattern.finditer(text):
    pins[(int(match.group(2)), match.group(3))] = match
if len(pins) != 16:
    sys.exit(f"SWAP found {len(pins)} revision tie outputs in {args.netlist}, not 16")
edits = []
for bit in range(8):
    if mask >> bit & 1:
        high, low = pins[(bit, "high")], pins[(bit, "low")]
        edits.append((high.start(4), high.end(4), low.group(4)))
        edits.append((low.start(4), low.end(4), high.group(4)))
for start, end, net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]
pathlib.Path(args.out).write_text(text)
print(f"SWAP {len(edits) // 2} revision bits moved in {args.out}")

# SOURCES
if args.sources:
    out = pathlib.Path(args.sources_out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.sources, out)
    package = out / "rtl" / "mld_pkg.sv"
    source = package.read_text()
    found = re.search(r"ID_VALUE = 32'h([0-9A-Fa-f]{4})_([0-9A-Fa-f]{2})([0-9A-Fa-f]{2});", source)
    if not found:
        sys.exit(f"SWAP no ID_VALUE in {package}")
    revision = int(found.group(3), 16) ^ mask
    changed = f"ID_VALUE = 32'h{found.group(1)}_{found.group(2)}{revision:02X};"
    package.write_text(source[:found.start()] + changed + source[found.end():])
    print(f"SWAP sources in {out} with {changed}")
