// Ports of the partition that the blackbox case holds as a black box
module partition (data_in, scan_in, data_out, scan_out);
  input data_in;
  input scan_in;
  output data_out;
  output scan_out;
endmodule
