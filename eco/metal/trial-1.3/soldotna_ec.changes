# Release 1.3 trial of the metal-only ECO on the top. The revision field
# goes from 0x00 to 0x01. A spare NAND2 of module 54 reads two accumulator
# registers of the engine on the leaf clock that passes the module, and a
# spare flop of the module takes its output on the same leaf. The flop's
# scan enable stays on the low tie, so that it loads D, and its output stays
# open.
strap 0 1
new eco_trial_d
join spare_54_nand2_0/A u_engine.u_cmac._00005_
join spare_54_nand2_0/B u_engine.u_cmac._00032_
join spare_54_nand2_0/Y eco_trial_d
join spare_54_sdfh_0/D eco_trial_d
join spare_54_sdfh_0/CLK clknet_leaf_31_u_engine__01211_
