# A metal-only ECO of the release layout, judged with the release's settings.
# -D eco=... names another ECO folder.
include = "signoff/soldotna_ec.common.toml"

[vars]
eco = "build/metal-eco/soldotna_ec"

[files]
synth = "build/soldotna_ec/synth/soldotna_ec.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Every cell, filler and pin stays where the release has it. The netlist, the
# logic and the clock tree may differ. The start is the copy of the release's
# routed database that the ECO stage took, with its sha256.
[frozen]
start = "$eco/start.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
