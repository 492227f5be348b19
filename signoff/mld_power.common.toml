# The parts of release 1.4's sign-off configuration that both revisions
# share: the patched sources and one synthesized netlist, from which the
# base is laid out and the strip re-fitted.
design = "build/power/src/design.json"

[files]
synth = "build/power/base/synth.v"
def = "build/power/$variant/final.def"
gds = "build/power/$variant/final.gds"

# DROP-IN FOR RELEASE 1.3.1
# Release 1.3.1 keeps release 1.3's ports, pins and outline in each
# revision, and so does release 1.4.
[frozen]
start = "build/spare/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
