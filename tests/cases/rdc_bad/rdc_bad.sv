// Bad input for the reset-crossing check: a flop that rst_n clears feeds a flop
// without reset through an AND gate, and a two-flop synchronizer directly
module rdc_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic d,
  output logic held_q,
  output logic synced_q
);

  logic cleared;
  logic held;
  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= d;
    end
  end

  always_ff @(posedge clk) begin
    held        <= cleared & enable;
    first_stage <= cleared;
    synced_q    <= first_stage;
  end

  assign held_q = held;

endmodule
