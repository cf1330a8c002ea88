// Value from flops that a reset clears asynchronously, for flops that run on through that
// reset. An assertion close to an edge can leave the first stage torn or metastable, so the
// value passes three stages without a reset and leaves as zero from the edge after the
// synchronized reset reads low, which comes before a torn stage can reach the output.
module rxb_clear_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             run,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
    stage3 <= stage2;
    q      <= run ? stage3 : '0;
  end

endmodule
