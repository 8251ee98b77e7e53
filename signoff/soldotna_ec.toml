# Release 1.3.1: release 1.3's routed top after the metal-only change list,
# judged with the release's settings in the included file. Equivalence
# proves the change against the resynthesized RTL.
include = "signoff/soldotna_ec.common.toml"

[vars]
base = "build/base-1.3/build"
eco = "build/metal-eco/soldotna_ec"

[files]
synth = "build/soldotna_ec/synth/soldotna_ec.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# release 1.3's partition, as its release run built it
[[macro]]
name = "ec_port"
lef = "$base/ec_port/views/ec_port.lef"
gds = "$base/ec_port/final.gds"
lib = { slow = "$base/ec_port/views/ec_port_slow.lib", typical = "$base/ec_port/views/ec_port_typical.lib", fast = "$base/ec_port/views/ec_port_fast.lib" }

# Every cell, filler and pin stays where release 1.3 has it. The netlist, the
# logic and the clock tree may differ.
[frozen]
start = "$base/soldotna_ec/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
