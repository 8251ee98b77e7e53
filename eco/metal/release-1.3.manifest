commit e2536d21c1088daba76b46788f98ff363e915c7a
tree clean
input b4599bba5298ab61b1b9058be063b00d9667874fddb9b2a0ab90919b8efab7e1 45860775 build/ec_port/final.def
input 8a84608139461fcc0c05e9aefa657a990333eb273b07b61b5249ea07e970384b 107488946 build/soldotna_ec/final.def
file 1153c1c94a8797c4f7606f8358a1a0705abc1af643270f93675e826af2caa729 49655158 gds/ec_port.gds build/ec_port/final.gds
file ac14e9a622a7cc1d13febf363809fd03bbf108927a3270a705b4345d1d741852 149586088 gds/soldotna_ec.gds build/soldotna_ec/final.gds
file 1c1f5c4534262715dfa4a364f7447d6572fca9272c1d99a958b149088b10a830 52245 lef/ec_port.lef build/ec_port/views/ec_port.lef
file daa7014e41c320e76b750374120616987df74f5dc731b2fd36d6c043fb6eb365 878282 lib/ec_port_fast.lib build/ec_port/views/ec_port_fast.lib
file 1c87ace37d19d065e247848551cf18a6b47663d679a7628e06f88ae8a76b3b49 878972 lib/ec_port_slow.lib build/ec_port/views/ec_port_slow.lib
file 3aa8255d72a7fed43ab1096d179a7dcce0641bb6ef2495b70ab1dacc0dae2da1 872941 lib/ec_port_typical.lib build/ec_port/views/ec_port_typical.lib
file c9966efe985bcb4eed32f14be24b2c52393ef9c22da9664da2556b27cdc966ea 4460424 netlist/ec_port.v build/ec_port/final.def, without physical-only cells
file 3fbe65b8f1a50824c1e783b622fe6109a50e08363b3d01317f55bbe09a83d018 17147761 netlist/ec_port_physical.v build/ec_port/final.def, every cell with its supplies
file 715deda0be69ec74ce51739e18c39d89307f212cc1fda5a1e59c6eee39f0737b 5048882 netlist/soldotna_ec.v build/soldotna_ec/final.def, without physical-only cells
file 8b71169040582b526ffed5b4a8bc9493193c285e5a66d762e47470740eb583dc 55577993 netlist/soldotna_ec_physical.v build/soldotna_ec/final.def, every cell with its supplies
file 75ff7a8181b93721a39bf1a35f194f57b11c84c2836827296811f057e82105b2 10978242 reports/clock_report.txt build/clock_report/clock_report.txt
file 310e92989dec46dcccd1d56e71865277451bea5d902e57221aa0d7de73719f0e 4487 sdc/ec_port_func.sdc constraints/ec_port_func.sdc
file c1c5e85cfd662b44026fa7774f16e1b7664259a43f4c8b55a0fdf621491e801e 2775 sdc/ec_port_shift.sdc constraints/ec_port_shift.sdc
file 5ca47ac9805214a7e992fd472d479f9b53ae9a81cd0ab9e45b5c4e6f65caf404 4655 sdc/soldotna_ec_func.sdc constraints/soldotna_ec_func.sdc
file 6c5e200739313c7c1756993867e4ba1e15fef6eb5d2bbe0d39eb17a3afa319b9 3192 sdc/soldotna_ec_shift.sdc constraints/soldotna_ec_shift.sdc
file 12ec31a756765aad41541789c1fa9270c0b27ba70a67c64842e15f8de84baa1b 25038 spares/ec_port_spares.csv build/ec_port/final.def, spare cells by module and kind
file eaafb53650074ea3351835fda4a26efa8262041a175e5978a17ec7020b526fa8 50192 spares/soldotna_ec_spares.csv build/soldotna_ec/final.def, spare cells by module and kind
file 182d21eec17ff0fc597e0fbe890d729ce36962efaa510f49b9b22e964eef3517 731 spares/soldotna_ec_straps.csv build/soldotna_ec/final.def, revision bits and their tie cells
file b46fa5013439b31e49dc6ff4d9179588bb57dac5dcd5cf909a822a3b0e6e908b 41511816 spef/ec_port_rc0.spef build/ec_port/final.def, model 0 of rcx_patterns.rules
file c89bde441f02ca4845020c716d69297cd00ddaee95b87fc933ed1beef95c6187 49913601 spef/soldotna_ec_rc0.spef build/soldotna_ec/final.def, model 0 of rcx_patterns.rules
