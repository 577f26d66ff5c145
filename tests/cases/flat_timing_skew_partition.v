// Two registers behind the partition's clock pin, with no tree
module lfe_partition (core_clk, req_key, rsp_hit);
  input core_clk;
  input req_key;
  output rsp_hit;
  wire key_n;
  wire stage_n;
  wire stage;
  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(core_clk), .D(req_key), .QN(key_n));
  INVx1_ASAP7_75t_R invert_0 (.A(key_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_R result_reg (.CLK(core_clk), .D(stage), .QN(stage_n));
  INVx1_ASAP7_75t_R invert_1 (.A(stage_n), .Y(rsp_hit));
endmodule
