// Four-bit Gray pointer into another clock: two synchronizer flops and one more stage
module rxb_gray_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] gray,
  output logic [3:0] seen
);

  logic [3:0] synced;

  for (genvar b = 0; b < 4; b++) begin : g_bit
    rxb_synchronizer u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[b]),
      .q     (synced[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen <= synced;
    end
  end

endmodule
