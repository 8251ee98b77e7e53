# the release layout; the settings shared with its metal-only ECO stand in the included file
include = "signoff/ec_port.common.toml"

[files]
synth = "build/ec_port/synth/ec_port.v"
def = "build/ec_port/final.def"
gds = "build/ec_port/final.gds"
