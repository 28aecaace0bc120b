# Written by `make eco2-frozen` from the ECO stage's cell report. Do not edit.
# 121 new flops on the clk tree and 0 removed cells
[frozen]
reason = "the test points add the input hold, the eight bypass flops and the observation flops as sinks of the clk tree, whose cells stay as they are"
except = [
  'u_test_points.input_hold$_SDFF_PP0_',
  'u_test_points.bypass\[0\]$_SDFF_PP0_',
  'u_test_points.bypass\[1\]$_SDFF_PP0_',
  'u_test_points.bypass\[2\]$_SDFF_PP0_',
  'u_test_points.bypass\[3\]$_SDFF_PP0_',
  'u_test_points.bypass\[4\]$_SDFF_PP0_',
  'u_test_points.bypass\[5\]$_SDFF_PP0_',
  'u_test_points.bypass\[6\]$_SDFF_PP0_',
  'u_test_points.bypass\[7\]$_SDFF_PP0_',
  'u_sram_smp0.g_observe.observe\[0\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[1\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[2\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[3\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[4\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[5\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[6\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[7\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[8\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[9\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[10\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[11\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[12\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[13\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[14\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[15\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[16\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[17\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[18\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[19\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[20\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[21\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[22\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[23\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[24\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[25\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[26\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[27\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[28\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[29\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[30\]$_DFF_P_',
  'u_sram_smp0.g_observe.observe\[31\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[0\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[1\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[2\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[3\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[4\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[5\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[6\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[7\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[8\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[9\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[10\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[11\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[12\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[13\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[14\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[15\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[16\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[17\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[18\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[19\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[20\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[21\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[22\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[23\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[24\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[25\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[26\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[27\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[28\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[29\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[30\]$_DFF_P_',
  'u_sram_smp1.g_observe.observe\[31\]$_DFF_P_',
  'u_sram_tbl0.observe\[0\]$_DFF_P_',
  'u_sram_tbl0.observe\[1\]$_DFF_P_',
  'u_sram_tbl0.observe\[2\]$_DFF_P_',
  'u_sram_tbl0.observe\[3\]$_DFF_P_',
  'u_sram_tbl0.observe\[4\]$_DFF_P_',
  'u_sram_tbl0.observe\[5\]$_DFF_P_',
  'u_sram_tbl0.observe\[6\]$_DFF_P_',
  'u_sram_tbl0.observe\[7\]$_DFF_P_',
  'u_sram_tbl0.observe\[8\]$_DFF_P_',
  'u_sram_tbl0.observe\[9\]$_DFF_P_',
  'u_sram_tbl0.observe\[10\]$_DFF_P_',
  'u_sram_tbl0.observe\[11\]$_DFF_P_',
  'u_sram_tbl0.observe\[12\]$_DFF_P_',
  'u_sram_tbl0.observe\[13\]$_DFF_P_',
  'u_sram_tbl0.observe\[14\]$_DFF_P_',
  'u_sram_tbl0.observe\[15\]$_DFF_P_',
  'u_sram_tbl1.observe\[0\]$_DFF_P_',
  'u_sram_tbl1.observe\[1\]$_DFF_P_',
  'u_sram_tbl1.observe\[2\]$_DFF_P_',
  'u_sram_tbl1.observe\[3\]$_DFF_P_',
  'u_sram_tbl1.observe\[4\]$_DFF_P_',
  'u_sram_tbl1.observe\[5\]$_DFF_P_',
  'u_sram_tbl1.observe\[6\]$_DFF_P_',
  'u_sram_tbl1.observe\[7\]$_DFF_P_',
  'u_sram_tbl1.observe\[8\]$_DFF_P_',
  'u_sram_tbl1.observe\[9\]$_DFF_P_',
  'u_sram_tbl1.observe\[10\]$_DFF_P_',
  'u_sram_tbl1.observe\[11\]$_DFF_P_',
  'u_sram_tbl1.observe\[12\]$_DFF_P_',
  'u_sram_tbl1.observe\[13\]$_DFF_P_',
  'u_sram_tbl1.observe\[14\]$_DFF_P_',
  'u_sram_tbl1.observe\[15\]$_DFF_P_',
  'u_sram_tbl2.observe\[0\]$_DFF_P_',
  'u_sram_tbl2.observe\[1\]$_DFF_P_',
  'u_sram_tbl2.observe\[2\]$_DFF_P_',
  'u_sram_tbl2.observe\[3\]$_DFF_P_',
  'u_sram_tbl2.observe\[4\]$_DFF_P_',
  'u_sram_tbl2.observe\[5\]$_DFF_P_',
  'u_sram_tbl2.observe\[6\]$_DFF_P_',
  'u_sram_tbl2.observe\[7\]$_DFF_P_',
  'u_sram_tbl2.observe\[8\]$_DFF_P_',
  'u_sram_tbl2.observe\[9\]$_DFF_P_',
  'u_sram_tbl2.observe\[10\]$_DFF_P_',
  'u_sram_tbl2.observe\[11\]$_DFF_P_',
  'u_sram_tbl2.observe\[12\]$_DFF_P_',
  'u_sram_tbl2.observe\[13\]$_DFF_P_',
  'u_sram_tbl2.observe\[14\]$_DFF_P_',
  'u_sram_tbl2.observe\[15\]$_DFF_P_',
]
