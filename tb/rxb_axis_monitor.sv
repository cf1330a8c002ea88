// AXI4-Stream rules at the frame output
module rxb_axis_monitor (
  input logic        clk,
  input logic        enable,
  input logic        rst_n,
  input logic [31:0] tdata,
  input logic [3:0]  tkeep,
  input logic        tlast,
  input logic        tvalid,
  input logic        tready
);

  int unsigned violations = 0;

  logic        held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic [3:0]  held_keep = '0;
  logic        held_last = 1'b0;
  logic        was_in_reset = 1'b1;

  task automatic report(input string text);
    violations++;
    if (violations <= 10) begin
      $display("ERROR %t axis: %s", $realtime, text);
    end
  endtask

  always @(posedge clk) begin
    if (enable) begin
      // Qualified outputs are zero while tvalid is low
      if (!tvalid && (tdata != '0 || tkeep != '0 || tlast)) begin
        report($sformatf("tvalid low with tdata %h tkeep %h tlast %b", tdata, tkeep, tlast));
      end

      // A stalled beat stays until it transfers, unless a core reset or BIST ends it
      if (held_valid && rst_n && !was_in_reset) begin
        if (!tvalid) begin
          report("tvalid fell before the beat transferred");
        end else if (tdata != held_data || tkeep != held_keep || tlast != held_last) begin
          report($sformatf("stalled beat changed from %h/%h/%b to %h/%h/%b",
                           held_data, held_keep, held_last, tdata, tkeep, tlast));
        end
      end

      held_valid   <= tvalid && !tready;
      held_data    <= tdata;
      held_keep    <= tkeep;
      held_last    <= tlast;
      was_in_reset <= !rst_n;
    end
  end

endmodule
