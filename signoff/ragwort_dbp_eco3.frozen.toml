# Written by `make eco3-frozen` from the ECO stage's cell report. Do not edit.
# 100 new flops on the clk tree, 58 spare flops and 0 removed cells
[frozen]
reason = "the observation points add their flops as sinks of the clk tree, whose cells stay as they are, and each spare cluster adds a flop whose clock pin is tied low"
except = [
  'u_match.g_group\[0\].u_group.snoop_observe$_DFF_P_',
  'u_match.g_group\[1\].u_group.snoop_observe$_DFF_P_',
  'u_match.g_group\[2\].u_group.snoop_observe$_DFF_P_',
  'u_match.g_group\[3\].u_group.snoop_observe$_DFF_P_',
  'u_match.g_group\[4\].u_group.snoop_observe$_DFF_P_',
  'u_match.g_group\[5\].u_group.snoop_observe$_DFF_P_',
  'u_match.g_group\[6\].u_group.snoop_observe$_DFF_P_',
  'u_match.g_group\[7\].u_group.snoop_observe$_DFF_P_',
  'u_sram_tbl0.control_observe\[0\]$_DFF_P_',
  'u_sram_tbl0.control_observe\[1\]$_DFF_P_',
  'u_sram_tbl1.control_observe\[0\]$_DFF_P_',
  'u_sram_tbl1.control_observe\[1\]$_DFF_P_',
  'u_sram_tbl2.control_observe\[0\]$_DFF_P_',
  'u_sram_tbl2.control_observe\[1\]$_DFF_P_',
  'u_sram_smp0.control_observe$_DFF_P_',
  'u_sram_smp1.control_observe$_DFF_P_',
  'u_sram_dat0.control_observe$_DFF_P_',
  'u_sram_dat1.control_observe$_DFF_P_',
  'u_sram_hdr.control_observe\[0\]$_DFF_P_',
  'u_sram_hdr.control_observe\[1\]$_DFF_P_',
  'u_mbist.u_tbl0.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_tbl0.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_tbl0.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_tbl0.u_check.compare_observe\[3\]$_DFF_P_',
  'u_mbist.u_tbl1.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_tbl1.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_tbl1.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_tbl1.u_check.compare_observe\[3\]$_DFF_P_',
  'u_mbist.u_tbl2.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_tbl2.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_tbl2.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_tbl2.u_check.compare_observe\[3\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[3\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[4\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[5\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[6\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[7\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[8\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[9\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[10\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[11\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[12\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[13\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[14\]$_DFF_P_',
  'u_mbist.u_smp0.u_check.compare_observe\[15\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[3\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[4\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[5\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[6\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[7\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[8\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[9\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[10\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[11\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[12\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[13\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[14\]$_DFF_P_',
  'u_mbist.u_smp1.u_check.compare_observe\[15\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[3\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[4\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[5\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[6\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[7\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[8\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[9\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[10\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[11\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[12\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[13\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[14\]$_DFF_P_',
  'u_mbist.u_dat0.u_check.compare_observe\[15\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[3\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[4\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[5\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[6\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[7\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[8\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[9\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[10\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[11\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[12\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[13\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[14\]$_DFF_P_',
  'u_mbist.u_dat1.u_check.compare_observe\[15\]$_DFF_P_',
  'u_mbist.u_hdr.u_check.compare_observe\[0\]$_DFF_P_',
  'u_mbist.u_hdr.u_check.compare_observe\[1\]$_DFF_P_',
  'u_mbist.u_hdr.u_check.compare_observe\[2\]$_DFF_P_',
  'u_mbist.u_hdr.u_check.compare_observe\[3\]$_DFF_P_',
  'spare_0_flop',
  'spare_1_flop',
  'spare_2_flop',
  'spare_3_flop',
  'spare_4_flop',
  'spare_5_flop',
  'spare_6_flop',
  'spare_7_flop',
  'spare_8_flop',
  'spare_9_flop',
  'spare_10_flop',
  'spare_11_flop',
  'spare_12_flop',
  'spare_13_flop',
  'spare_14_flop',
  'spare_15_flop',
  'spare_16_flop',
  'spare_17_flop',
  'spare_18_flop',
  'spare_19_flop',
  'spare_20_flop',
  'spare_21_flop',
  'spare_22_flop',
  'spare_23_flop',
  'spare_24_flop',
  'spare_25_flop',
  'spare_26_flop',
  'spare_27_flop',
  'spare_28_flop',
  'spare_29_flop',
  'spare_30_flop',
  'spare_31_flop',
  'spare_32_flop',
  'spare_33_flop',
  'spare_34_flop',
  'spare_35_flop',
  'spare_36_flop',
  'spare_37_flop',
  'spare_38_flop',
  'spare_39_flop',
  'spare_40_flop',
  'spare_41_flop',
  'spare_42_flop',
  'spare_43_flop',
  'spare_44_flop',
  'spare_45_flop',
  'spare_46_flop',
  'spare_47_flop',
  'spare_48_flop',
  'spare_49_flop',
  'spare_50_flop',
  'spare_51_flop',
  'spare_52_flop',
  'spare_53_flop',
  'spare_54_flop',
  'spare_55_flop',
  'spare_56_flop',
  'spare_57_flop',
]
