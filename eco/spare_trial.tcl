# trial of the spares: a gate and a flip-flop of the group beside the register block take
# existing nets, and their outputs stay open
spare_connect spare_g10_nand2x1_1 A [net_of u_regs.busy_reg QN]
spare_connect spare_g10_nand2x1_1 B [net_of u_regs.irq_level_reg QN]
spare_connect spare_g10_sdfhx1_1 D [net_of u_regs.irq_level_reg QN]
spare_connect spare_g10_sdfhx1_1 CLK [net_of u_regs.irq_level_reg CLK]
