# the release layout, with the settings in the included file
include = "signoff/soldotna_ec.common.toml"

[files]
synth = "build/soldotna_ec/synth/soldotna_ec.v"
def = "build/soldotna_ec/final.def"
gds = "build/soldotna_ec/final.gds"

# the port partition, hardened by its own run
[[macro]]
name = "ec_port"
lef = "build/ec_port/views/ec_port.lef"
gds = "build/ec_port/final.gds"
lib = { slow = "build/ec_port/views/ec_port_slow.lib", typical = "build/ec_port/views/ec_port_typical.lib", fast = "build/ec_port/views/ec_port_fast.lib" }
