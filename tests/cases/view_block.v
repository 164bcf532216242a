module view_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clk_1, clk_2, clk_3, clk_4, clk_5, clk_6, clk_7, clk_8, in_1, in_2, in_3, q;

  // clock insertion
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clk_5), .Y(clk_6));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clk_6), .Y(clk_7));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clk_7), .Y(clk_8));

  // input path
  BUFx2_ASAP7_75t_R input_buffer_1 (.A(data_in), .Y(in_1));
  BUFx2_ASAP7_75t_R input_buffer_2 (.A(in_1), .Y(in_2));
  BUFx2_ASAP7_75t_R input_buffer_3 (.A(in_2), .Y(in_3));

  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_8), .D(in_3), .QN(q));
  BUFx2_ASAP7_75t_R output_buffer (.A(q), .Y(data_out));
endmodule
