// A top whose own register hangs behind twelve buffers, while the partitions take the clock pin direct
module lfe_top (core_clk, key_data, res_hit);
  input core_clk;
  input key_data;
  output res_hit;
  wire [12:0] clock_chain;
  wire [4:0] chain;
  wire key_n;
  assign clock_chain[0] = core_clk;
  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clock_chain[0]), .Y(clock_chain[1]));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_chain[1]), .Y(clock_chain[2]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_chain[2]), .Y(clock_chain[3]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_chain[3]), .Y(clock_chain[4]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_chain[4]), .Y(clock_chain[5]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_chain[5]), .Y(clock_chain[6]));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_chain[6]), .Y(clock_chain[7]));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clock_chain[7]), .Y(clock_chain[8]));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clock_chain[8]), .Y(clock_chain[9]));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.A(clock_chain[9]), .Y(clock_chain[10]));
  BUFx2_ASAP7_75t_R clock_buffer_10 (.A(clock_chain[10]), .Y(clock_chain[11]));
  BUFx2_ASAP7_75t_R clock_buffer_11 (.A(clock_chain[11]), .Y(clock_chain[12]));
  DFFHQNx1_ASAP7_75t_R ingress_reg (.CLK(clock_chain[12]), .D(key_data), .QN(key_n));
  INVx1_ASAP7_75t_R invert (.A(key_n), .Y(chain[0]));
  lfe_partition u_partition_0 (.core_clk(core_clk), .req_key(chain[0]), .rsp_hit(chain[1]));
  lfe_partition u_partition_1 (.core_clk(core_clk), .req_key(chain[1]), .rsp_hit(chain[2]));
  lfe_partition u_partition_2 (.core_clk(core_clk), .req_key(chain[2]), .rsp_hit(chain[3]));
  lfe_partition u_partition_3 (.core_clk(core_clk), .req_key(chain[3]), .rsp_hit(chain[4]));
  assign res_hit = chain[4];
endmodule
