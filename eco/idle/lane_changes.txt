# =============================================================================
# lane_changes.txt   Lane cells and nets of the idle-pattern ECO
# =============================================================================

# Written by flow/lane/idle.tcl and copied here by make idle-change-list.
# 19 spare cells connected and 53 nets whose connections changed.

# Spare cells
cell spare_18_10 sg13g2_mux2_1
cell spare_18_3 sg13g2_dfrbp_1
cell spare_18_7 sg13g2_nand2_1
cell spare_18_8 sg13g2_nor2_1
cell spare_18_9 sg13g2_a21oi_1
cell spare_19_3 sg13g2_dfrbp_1
cell spare_19_8 sg13g2_nor2_1
cell spare_19_9 sg13g2_a21oi_1
cell spare_24_7 sg13g2_nand2_1
cell spare_25_10 sg13g2_mux2_1
cell spare_25_3 sg13g2_dfrbp_1
cell spare_25_7 sg13g2_nand2_1
cell spare_25_8 sg13g2_nor2_1
cell spare_25_9 sg13g2_a21oi_1
cell spare_26_10 sg13g2_mux2_1
cell spare_26_4 sg13g2_inv_1
cell spare_26_7 sg13g2_nand2_1
cell spare_26_8 sg13g2_nor2_1
cell spare_26_9 sg13g2_a21oi_1

# Nets
net _00167__tree_0_131_net
net _00167__tree_0_152_net
net _00770_
net _04472_
net _14983_
net eco_idle_active
net eco_idle_active_n
net eco_idle_active_next
net eco_idle_address_01
net eco_idle_address_0134_n
net eco_idle_address_2567_n
net eco_idle_address_27
net eco_idle_address_34
net eco_idle_address_56
net eco_idle_address_hit
net eco_idle_bit_chosen
net eco_idle_bit_chosen_n
net eco_idle_boundary_n
net eco_idle_carrier_zero
net eco_idle_decided
net eco_idle_decided_next
net eco_idle_select
net eco_idle_shadow
net eco_idle_shadow_next
net eco_idle_write_n
net net2556
net port_net1730
net spare_18_high_0
net spare_18_low_1
net spare_18_low_2
net spare_19_high_0
net spare_19_low_1
net spare_19_low_2
net spare_24_low_1
net spare_25_high_0
net spare_25_low_1
net spare_25_low_2
net spare_26_low_1
net spare_26_low_2
net u_lane_regs.address\[0\]
net u_lane_regs.address\[1\]
net u_lane_regs.address\[3\]
net u_lane_regs.address\[4\]
net u_lane_regs.address\[5\]
net u_lane_regs.address\[6\]
net u_lane_regs.address\[7\]
net u_lane_regs.carrier\[0\]
net u_lane_regs.carrier\[1\]
net u_lane_regs.clear
net u_lane_regs.data\[0\]
net u_lane_regs.valid
net u_lane_regs.write
net u_noise_shaper.bit_out
