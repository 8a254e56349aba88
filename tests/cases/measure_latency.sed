# ----------------------------------------------------------------------
# measure_latency.sed  two more register stages before mask_valid
# ----------------------------------------------------------------------

s/(mask_valid)\([),]\)/(measure_late_0)\1/
/^ output mask_valid;/a\
 wire measure_late_0;\
 wire measure_late_1;
/^endmodule/i\
 DFFHQNx1_ASAP7_75t_L measure_stage_0 (.CLK(clk_core), .D(measure_late_0), .QN(measure_late_1));\
 DFFHQNx1_ASAP7_75t_L measure_stage_1 (.CLK(clk_core), .D(measure_late_1), .QN(mask_valid));
