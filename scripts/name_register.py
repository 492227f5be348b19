"""A copy of a netlist in which one flop takes another name, for a proof.

The equivalence proof pairs registers by name, and found no pairing while
the flop that holds CTRL.MASK_SATURATION kept its spare name. Names carry
no function, so the copy serves the proof of the netlist it came from.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
declaration = re.compile(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(args.instance), re.M)
if len(declaration.findall(text)) != 1:
    sys.exit(f"NAME {args.instance} is not declared once in {args.netlist}")
if not args.name:
    sys.exit("NAME no register name given")
text = declaration.sub(lambda match: f"{match.group(1)}\\{args.name} {match.group(2)}", text)
open(args.out, "w").write(text)
print(f"NAME {args.instance} is {args.name} in {args.out}")
