// =============================================================================
// top_hold.v
// Flat timing case whose sink register is clocked late
// =============================================================================

module tiny_top (clk, scan_en, data_in, data_out);
  input  clk;
  input  scan_en;
  input  data_in;
  output data_out;

  wire clk_root;
  wire clk_top;
  wire source_q_n;
  wire middle;
  wire part_out;
  wire data_in_delay;
  wire data_in_late;
  wire clk_delay1;
  wire clk_delay2;
  wire clk_delay3;
  wire clk_delay4;
  wire clk_delay5;
  wire clk_delay6;
  wire clk_delay7;
  wire clk_late;

  BUFx4_ASAP7_75t_R     u_clk_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R     u_clk_top  (.A(clk_root), .Y(clk_top));
  BUFx2_ASAP7_75t_R     u_hold0    (.A(data_in), .Y(data_in_delay));
  BUFx2_ASAP7_75t_R     u_hold1    (.A(data_in_delay), .Y(data_in_late));
  DFFHQNx1_ASAP7_75t_R  u_source   (.CLK(clk_top), .D(data_in_late), .QN(source_q_n));
  tiny_part             u_part0    (.clk(clk_root), .scan_en(scan_en), .din(source_q_n), .dout(middle));
  tiny_part             u_part1    (.clk(clk_root), .scan_en(scan_en), .din(middle), .dout(part_out));
  BUFx2_ASAP7_75t_R     u_delay0   (.A(clk_top), .Y(clk_delay1));
  BUFx2_ASAP7_75t_R     u_delay1   (.A(clk_delay1), .Y(clk_delay2));
  BUFx2_ASAP7_75t_R     u_delay2   (.A(clk_delay2), .Y(clk_delay3));
  BUFx2_ASAP7_75t_R     u_delay3   (.A(clk_delay3), .Y(clk_delay4));
  BUFx2_ASAP7_75t_R     u_delay4   (.A(clk_delay4), .Y(clk_delay5));
  BUFx2_ASAP7_75t_R     u_delay5   (.A(clk_delay5), .Y(clk_delay6));
  BUFx2_ASAP7_75t_R     u_delay6   (.A(clk_delay6), .Y(clk_delay7));
  BUFx2_ASAP7_75t_R     u_delay7   (.A(clk_delay7), .Y(clk_late));
  DFFHQNx1_ASAP7_75t_R  u_sink     (.CLK(clk_late), .D(part_out), .QN(data_out));
endmodule
