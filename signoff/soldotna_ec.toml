# the release layout; the settings shared with its metal-only ECO stand in the included file
include = "signoff/soldotna_ec.common.toml"

[files]
synth = "build/soldotna_ec/synth/soldotna_ec.v"
def = "build/soldotna_ec/final.def"
gds = "build/soldotna_ec/final.gds"
