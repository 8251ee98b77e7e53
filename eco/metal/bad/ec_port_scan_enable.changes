# The partition's trial with the spare flop's scan enable moved to the high
# tie: the flop would shift SI and never take D, so the stage refuses it.
new eco_trial_d
join spare_12_nand2_0/A u_update._0016_
join spare_12_nand2_0/B u_update._0018_
join spare_12_nand2_0/Y eco_trial_d
join spare_12_sdfh_0/D eco_trial_d
join spare_12_sdfh_0/SE spare_12_high
join spare_12_sdfh_0/CLK clknet_leaf_16__2518_
