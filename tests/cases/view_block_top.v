module view_block_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  view_block u_block (.clk(clk), .data_in(data_in), .data_out(data_out));
endmodule
