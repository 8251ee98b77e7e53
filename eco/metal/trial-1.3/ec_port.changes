# Release 1.3 trial of the metal-only ECO on the partition. A spare NAND2 of
# module 12 reads two update-word registers on the leaf clock that passes the
# module, and a spare flop of the module takes its output on the same leaf.
# The flop's scan enable stays on the low tie, so that it loads D, and its
# output stays open.
new eco_trial_d
join spare_12_nand2_0/A u_update._0016_
join spare_12_nand2_0/B u_update._0018_
join spare_12_nand2_0/Y eco_trial_d
join spare_12_sdfh_0/D eco_trial_d
join spare_12_sdfh_0/CLK clknet_leaf_16__2518_
