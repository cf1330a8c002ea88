// Free-running clk cycle counter for frame timestamps
module rxb_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
