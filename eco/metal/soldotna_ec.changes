# Release 1.3.1: the READY interrupt (IRQ_STATUS and IRQ_ENABLE bit 13), the
# ready bits of STATUS masked until a fresh snapshot, and metal revision 0x01,
# on release 1.3's routed top. The READY registers are spare flops of modules
# 52 and 53 beside the register file, on the leaf clock net that reaches
# irq_status[12], and the snapshot's fresh bit is a spare flop of module 47
# on the leaf of the valid flag's synchronizer. Their SE stays on the
# module's low tie, so they load D, and their QN is the inverse of the
# register. Every register resets synchronously through its D logic, as the
# register file's own do.
#
# Existing nets that the change reads, from the routed netlist:
#   u_regs._0001_   apb_status[0] QN, the snapshot's CORE_READY inverted
#   u_regs._0709_   core_valid_apb QN, the core's valid flag inverted
#   net5425         no snapshot load in this cycle, and out of reset
#   u_regs._1630_   OR gate whose B input masks the ready bits' read data
#   net988          register file reset, active high
#   u_regs._1115_   write access to IRQ_STATUS, without the reset
#   u_regs._1089_   write access to IRQ_ENABLE
#   u_regs._1090_   no write to IRQ_ENABLE, and out of reset
#   net25           pwdata[13] behind its input buffer
#   u_regs._0749_   word address is not IRQ_STATUS
#   u_regs._0743_   word address is not IRQ_ENABLE
#   u_regs._0758_   read setup phase to a mapped address, out of reset
#   u_regs._0982_   prdata[13]'s next value so far
#   u_regs._1572_   no enabled event among bits 3 to 5, one factor of irq's
#                   next value

strap 0 1

# the snapshot's fresh bit, and the ready bits masked until it is set
new eco_snapshot_held
new eco_fresh_d
new eco_fresh_n
new eco_ready_valid
new eco_ready_valid_n
join spare_47_ao22_0/A1 eco_fresh_n
join spare_47_ao22_0/A2 net5425
join spare_47_ao22_0/B1 u_regs._0709_
join spare_47_ao22_0/Y eco_snapshot_held
join spare_47_nor2_0/A net988
join spare_47_nor2_0/B eco_snapshot_held
join spare_47_nor2_0/Y eco_fresh_d
join spare_47_sdfh_0/D eco_fresh_d
join spare_47_sdfh_0/CLK clknet_leaf_1_pclk
join spare_47_sdfh_0/QN eco_fresh_n
join spare_47_nor2_1/A u_regs._0709_
join spare_47_nor2_1/B eco_fresh_n
join spare_47_nor2_1/Y eco_ready_valid
join spare_47_inv_0/A eco_ready_valid
join spare_47_inv_0/Y eco_ready_valid_n
join u_regs._1630_/B eco_ready_valid_n

# CORE_READY as STATUS reads it, and the value kept from the last edge
new eco_core_ready
new eco_core_ready_n
new eco_ready_seen_d
new eco_ready_seen_n
join spare_52_nor2_1/A u_regs._0001_
join spare_52_nor2_1/B eco_ready_valid_n
join spare_52_nor2_1/Y eco_core_ready
join spare_53_inv_0/A eco_core_ready
join spare_53_inv_0/Y eco_core_ready_n
join spare_53_nor2_1/A net988
join spare_53_nor2_1/B eco_core_ready_n
join spare_53_nor2_1/Y eco_ready_seen_d
join spare_53_sdfh_0/D eco_ready_seen_d
join spare_53_sdfh_0/CLK clknet_leaf_3_pclk
join spare_53_sdfh_0/QN eco_ready_seen_n

# READY: set on a rise, cleared by a 1 written to bit 13, the rise winning
new eco_ready_clear_n
new eco_ready_irq
new eco_ready_irq_n
new eco_ready_next_n
new eco_ready_irq_d
join spare_53_nand2_0/A u_regs._1115_
join spare_53_nand2_0/B net25
join spare_53_nand2_0/Y eco_ready_clear_n
join spare_53_inv_1/A eco_ready_irq_n
join spare_53_inv_1/Y eco_ready_irq
join spare_53_aoi22_0/A1 eco_core_ready
join spare_53_aoi22_0/A2 eco_ready_seen_n
join spare_53_aoi22_0/B1 eco_ready_irq
join spare_53_aoi22_0/B2 eco_ready_clear_n
join spare_53_aoi22_0/Y eco_ready_next_n
join spare_52_nor2_0/A net988
join spare_52_nor2_0/B eco_ready_next_n
join spare_52_nor2_0/Y eco_ready_irq_d
join spare_53_sdfh_1/D eco_ready_irq_d
join spare_53_sdfh_1/CLK clknet_leaf_3_pclk
join spare_53_sdfh_1/QN eco_ready_irq_n

# IRQ_ENABLE bit 13
new eco_ready_enable
new eco_ready_enable_n
new eco_ready_enable_d
join spare_52_inv_0/A eco_ready_enable_n
join spare_52_inv_0/Y eco_ready_enable
join spare_52_ao22_0/A1 u_regs._1089_
join spare_52_ao22_0/A2 net25
join spare_52_ao22_0/B1 u_regs._1090_
join spare_52_ao22_0/B2 eco_ready_enable
join spare_52_ao22_0/Y eco_ready_enable_d
join spare_52_sdfh_0/D eco_ready_enable_d
join spare_52_sdfh_0/CLK clknet_leaf_3_pclk
join spare_52_sdfh_0/QN eco_ready_enable_n

# read data bit 13 of IRQ_STATUS and IRQ_ENABLE, ORed into prdata[13]
new eco_ready_read
new eco_prdata13_d
join spare_52_oai22_0/A1 u_regs._0749_
join spare_52_oai22_0/A2 eco_ready_irq_n
join spare_52_oai22_0/B1 u_regs._0743_
join spare_52_oai22_0/B2 eco_ready_enable_n
join spare_52_oai22_0/Y eco_ready_read
join spare_53_ao22_0/A1 u_regs._0758_
join spare_53_ao22_0/A2 eco_ready_read
join spare_53_ao22_0/B1 u_regs._0982_
join spare_53_ao22_0/Y eco_prdata13_d
join u_regs.prdata[13]$_SDFF_PP0_/D eco_prdata13_d

# READY with its enable into irq's next value
new eco_irq_factor_n
new eco_irq_factor
join spare_53_oai22_0/A1 eco_ready_irq_n
join spare_53_oai22_0/A2 eco_ready_enable_n
join spare_53_oai22_0/B1 u_regs._1572_
leave spare_53_oai22_0/B2 low
join spare_53_oai22_0/Y eco_irq_factor_n
join spare_52_inv_1/A eco_irq_factor_n
join spare_52_inv_1/Y eco_irq_factor
join u_regs._2424_/A3 eco_irq_factor
