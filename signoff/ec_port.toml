# Release 1.3.1 keeps release 1.3's partition: its layout and views as its
# release run built them, judged again with the release's testbench. The
# settings shared with the partition's metal-only ECO stand in the included file.
include = "signoff/ec_port.common.toml"

[vars]
base = "build/base-1.3/build"

[files]
synth = "$base/ec_port/synth/ec_port.v"
def = "$base/ec_port/final.def"
gds = "$base/ec_port/final.gds"
