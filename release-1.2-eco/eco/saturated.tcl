# Release 1.2: STATUS[4] SATURATED, IRQ_ENABLE[4] and ID 0x4D4C4402 from spare cells, by
# metal alone, on release 1.1's final database (doc/spec.rst, Saturation status; the RTL
# change is eco/rtl.patch). Read by flow/scripts/spare_eco.tcl (make eco-final).
#
# Gate-level change, derived by hand from eco/rtl.patch. Existing nets are named by the
# pins that they come from where a register drives them; the other tapped nets were found
# by their function in 1.1's final netlist (scripts/eco_nets.py, random simulation of the
# netlist against the named function) and are named as 1.1's database names them. Release
# 1.1's database is fixed by its MD5 sum (eco/base_final.md5), so these names hold.
#
#   saturation     = issue_valid & (ovf0 | ovf1) | total_valid & (neg0 | high0 | neg1 | high1)
#   saturated'     = rst_n & (saturation | saturated & !(status_write_q & access_wdata[4]))
#   enable'        = rst_n & (config_select_q[3] ? access_wdata[4] : enable)
#   irq_level'     = old irq_level' | rst_n & saturated & enable
#   read_value_q[0]' = old & !(state[4] & hit_low & addr[5:2] == 0)          (ID bit 0 to 0)
#   read_value_q[1]' = old | granted_read & hit_low & addr[5:2] == 0        (ID bit 1 to 1)
#   read_value_q[4]' = old | granted_read & hit_low & (addr[5:2] == 2 & saturated | addr[5:2] == 3 & enable)
#
# state[4] is the one-hot bit of DECODE. Spare flip-flops have only QN: every register
# below is read through its inverted output, named *_n.

# nets of 1.1, by function (the search in scripts/eco_nets.py gives each; n = inverted)
set overflow0_n net4228             ;# !overflow of lane 0 (BUFx6f copy)
set overflow1_n net4230             ;# !overflow of lane 1 (BUFx3 copy)
set high0 _045015_                  ;# lane 0 clamps high: |quotient[19:16] | &quotient[15:0] & round up
set high1 _044940_                  ;# lane 1 clamps high
set write_data4_n net7844           ;# !access_wdata[4] (BUFx2 copy beside the register block)
set reset_n_inv net7886             ;# !rst_n, core reset (BUFx2 beside the register block)
set config_select3 _041314_         ;# config_select_q[3] (INVx1 of its QN)
set hit_low _038775_                ;# access_addr[11:6] == 0
set address0 _039052_               ;# access_addr[5:2] == 0
set address2_n _039263_             ;# !(access_addr[5:2] == 2)
set address3_n _039267_             ;# !(access_addr[5:2] == 3)
set granted_read _039245_           ;# granted_read (DECODE, no error, a read)

# nets of 1.1 driven by registers
set issue_valid_n [net_of u_resample.issue_valid_reg QN]
set total_valid_n [net_of u_resample.total_valid_reg QN]
set negative0_n [net_of {u_resample.g_lane\[0\].u_lane.total\[42\]_reg} QN]
set negative1_n [net_of {u_resample.g_lane\[1\].u_lane.total\[42\]_reg} QN]
set status_write_n [net_of u_regs.status_write_q_reg QN]
set config_select3_n [net_of {u_regs.config_select_q\[3\]_reg} QN]
set decode_n [net_of {u_regs.state\[4\]_reg} QN]
set irq_next [net_of u_regs.irq_level_reg D]
set read0_next [net_of {u_regs.read_value_q\[0\]_reg} D]
set read1_next [net_of {u_regs.read_value_q\[1\]_reg} D]
set read4_next [net_of {u_regs.read_value_q\[4\]_reg} D]

# new nets, each driven by one spare output
spare_drive spare_g15_nor2x1_1 Y eco_high_n
spare_drive spare_g15_ao22x1_1 Y eco_negative_n
spare_drive spare_g15_ao22x1_2 Y eco_clamp_event_n
spare_drive spare_g10_ao22x1_1 Y eco_input_event_n
spare_drive spare_g10_nand2x1_1 Y eco_event
spare_drive spare_g10_nor2x1_1 Y eco_clear
spare_drive spare_g10_nor2x1_2 Y eco_hold
spare_drive spare_g10_xnor2x2_1 Y eco_reset_n
spare_drive spare_g10_oa22x2_1 Y eco_saturated_d
spare_drive spare_g10_sdfhx1_1 QN eco_saturated_n
spare_drive spare_g10_aoi22x1_1 Y eco_enable_mux
spare_drive spare_g10_ao22x1_2 Y eco_enable_d
spare_drive spare_g10_sdfhx1_2 QN eco_enable_n
spare_drive spare_g10_nand2x1_2 Y eco_id_n
spare_drive spare_g10_invx2_1 Y eco_id
spare_drive spare_g10_oai22x1_1 Y eco_status_read
spare_drive spare_g20_nor2x1_1 Y eco_irq_term
spare_drive spare_g20_ao22x1_1 Y eco_irq_d
spare_drive spare_g20_oa22x2_1 Y eco_read0_d
spare_drive spare_g20_ao22x1_2 Y eco_read1_d
spare_drive spare_g13_oa22x2_1 Y eco_status_low
spare_drive spare_g13_ao22x1_1 Y eco_read4_d

# output clamp of either lane on a pixel taken (group 15, beside the lanes' totals):
# eco_clamp_event_n = !(total_valid & (neg0 | high0 | neg1 | high1))
spare_connect spare_g15_nor2x1_1 A $high0
spare_connect spare_g15_nor2x1_1 B $high1
spare_connect spare_g15_ao22x1_1 A1 $negative0_n
spare_connect spare_g15_ao22x1_1 A2 $negative1_n
spare_connect spare_g15_ao22x1_2 A1 eco_high_n
spare_connect spare_g15_ao22x1_2 A2 eco_negative_n
spare_connect spare_g15_ao22x1_2 B1 $total_valid_n
spare_tie spare_g15_ao22x1_2 B2 hi

# input saturation of either lane on a tap issued (group 10):
# eco_input_event_n = !(issue_valid & (ovf0 | ovf1))
spare_connect spare_g10_ao22x1_1 A1 $overflow0_n
spare_connect spare_g10_ao22x1_1 A2 $overflow1_n
spare_connect spare_g10_ao22x1_1 B1 $issue_valid_n
spare_tie spare_g10_ao22x1_1 B2 hi

# SATURATED (group 10): set wins over the clear, core reset clears
spare_connect spare_g10_nand2x1_1 A eco_input_event_n
spare_connect spare_g10_nand2x1_1 B eco_clamp_event_n
spare_connect spare_g10_nor2x1_1 A $status_write_n
spare_connect spare_g10_nor2x1_1 B $write_data4_n
spare_connect spare_g10_nor2x1_2 A eco_saturated_n
spare_connect spare_g10_nor2x1_2 B eco_clear
spare_connect spare_g10_xnor2x2_1 A $reset_n_inv
spare_connect spare_g10_oa22x2_1 A1 eco_event
spare_connect spare_g10_oa22x2_1 A2 eco_hold
spare_connect spare_g10_oa22x2_1 B1 eco_reset_n
spare_tie spare_g10_oa22x2_1 B2 lo
spare_connect spare_g10_sdfhx1_1 D eco_saturated_d

# IRQ_ENABLE[4] (group 10): loaded by a granted IRQ_ENABLE write, core reset clears
spare_connect spare_g10_aoi22x1_1 A1 $config_select3
spare_connect spare_g10_aoi22x1_1 A2 $write_data4_n
spare_connect spare_g10_aoi22x1_1 B1 $config_select3_n
spare_connect spare_g10_aoi22x1_1 B2 eco_enable_n
spare_connect spare_g10_ao22x1_2 A1 eco_reset_n
spare_connect spare_g10_ao22x1_2 A2 eco_enable_mux
spare_connect spare_g10_sdfhx1_2 D eco_enable_d

# both new flip-flops into the scan chains, each ahead of a host on the free clock's leaf
# beside group 10, whose clock, scan enable and scan input it takes: SATURATED into chain
# 6, its enable into chain 5. Chain 0, the shortest, lies in the west quarter of the core,
# away from every group near the register block.
# The scan enable net of the chain 6 host drives 32 pins, the fanout limit, so SATURATED
# takes the scan enable net of its neighbour in chain 5, which drives 26.
spare_scan spare_g10_sdfhx1_1 {u_regs.check_sum\[0\]_reg} eco_saturated_n [net_of {u_regs.read_value_q\[14\]_reg} SE]
spare_scan spare_g10_sdfhx1_2 {u_regs.read_value_q\[14\]_reg} eco_enable_n

# interrupt level (group 20): irq_level' = old | rst_n & saturated & enable
spare_connect spare_g20_nor2x1_1 A eco_saturated_n
spare_connect spare_g20_nor2x1_1 B eco_enable_n
spare_connect spare_g20_ao22x1_1 A1 eco_irq_term
spare_connect spare_g20_ao22x1_1 A2 eco_reset_n
spare_connect spare_g20_ao22x1_1 B1 $irq_next
spare_tie spare_g20_ao22x1_1 B2 hi
base_rewire u_regs.irq_level_reg D eco_irq_d

# ID 0x4D4C4402 (groups 10 and 20): bit 0 cleared and bit 1 set at address 0
spare_connect spare_g10_nand2x1_2 A $hit_low
spare_connect spare_g10_nand2x1_2 B $address0
spare_connect spare_g10_invx2_1 A eco_id_n
spare_connect spare_g20_oa22x2_1 A1 eco_id_n
spare_connect spare_g20_oa22x2_1 A2 $decode_n
spare_connect spare_g20_oa22x2_1 B1 $read0_next
spare_tie spare_g20_oa22x2_1 B2 lo
base_rewire {u_regs.read_value_q\[0\]_reg} D eco_read0_d
spare_connect spare_g20_ao22x1_2 A1 $granted_read
spare_connect spare_g20_ao22x1_2 A2 eco_id
spare_connect spare_g20_ao22x1_2 B1 $read1_next
spare_tie spare_g20_ao22x1_2 B2 hi
base_rewire {u_regs.read_value_q\[1\]_reg} D eco_read1_d

# bit 4 of the read data (groups 10 and 13): SATURATED at STATUS, its enable at IRQ_ENABLE
spare_connect spare_g10_oai22x1_1 A1 $address2_n
spare_connect spare_g10_oai22x1_1 A2 eco_saturated_n
spare_connect spare_g10_oai22x1_1 B1 $address3_n
spare_connect spare_g10_oai22x1_1 B2 eco_enable_n
spare_connect spare_g13_oa22x2_1 A1 $hit_low
spare_tie spare_g13_oa22x2_1 A2 lo
spare_connect spare_g13_oa22x2_1 B1 eco_status_read
spare_tie spare_g13_oa22x2_1 B2 lo
spare_connect spare_g13_ao22x1_1 A1 $granted_read
spare_connect spare_g13_ao22x1_1 A2 eco_status_low
spare_connect spare_g13_ao22x1_1 B1 $read4_next
spare_tie spare_g13_ao22x1_1 B2 hi
base_rewire {u_regs.read_value_q\[4\]_reg} D eco_read4_d
