module rast_channel (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;

  wire launch;
  wire delayed;
  wire stranded;
  wire open_end;

  sg13g2_dfrbpq_1 launch_reg (.CLK(clk), .D(data_in), .RESET_B(rst_n), .Q(launch));
  sg13g2_dlygate4sd3_1 hold1 (.A(launch), .X(delayed));
  sg13g2_dfrbpq_1 capture_reg (.CLK(clk), .D(delayed), .RESET_B(rst_n), .Q(data_out));
  sg13g2_dlygate4sd3_1 hold2 (.A(launch), .X(stranded));
  sg13g2_inv_1 spare_inv (.A(stranded), .Y(open_end));
endmodule
