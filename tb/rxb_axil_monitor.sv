// AXI4-Lite slave rules at the register port
module rxb_axil_monitor (
  input logic        clk,
  input logic        enable,
  input logic        rst_n,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready
);

  int unsigned violations = 0;

  // Accepted requests not yet answered
  int reads_open = 0;
  int writes_open = 0;

  logic        held_r = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0]  held_rresp = '0;
  logic        held_b = 1'b0;
  logic [1:0]  held_bresp = '0;

  task automatic report(input string text);
    violations++;
    if (violations <= 10) begin
      $display("ERROR %t axil: %s", $realtime, text);
    end
  endtask

  always @(posedge clk) begin
    if (enable) begin
      // Qualified outputs are zero while their valid is low
      if (!rvalid && (rdata != '0 || rresp != '0)) begin
        report($sformatf("rvalid low with rdata %h rresp %0d", rdata, rresp));
      end
      if (!bvalid && bresp != '0) begin
        report($sformatf("bvalid low with bresp %0d", bresp));
      end

      if (!rst_n) begin
        if (awready || wready || arready || bvalid || rvalid) begin
          report($sformatf("slave active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                           awready, wready, arready, bvalid, rvalid));
        end
        reads_open  = 0;
        writes_open = 0;
        held_r <= 1'b0;
        held_b <= 1'b0;
      end else begin
        // Responses hold until taken
        if (held_r && (!rvalid || rdata != held_rdata || rresp != held_rresp)) begin
          report("read response changed or fell before rready");
        end
        if (held_b && (!bvalid || bresp != held_bresp)) begin
          report("write response changed or fell before bready");
        end

        // Address and data of a write are taken together
        if (awvalid && wvalid && awready != wready) begin
          report($sformatf("awready %b and wready %b differ", awready, wready));
        end

        // A response needs an accepted request
        if (arvalid && arready) begin
          reads_open++;
        end
        if (awvalid && awready) begin
          writes_open++;
        end
        if (rvalid && reads_open == 0) begin
          report("read response without an accepted read");
        end
        if (bvalid && writes_open == 0) begin
          report("write response without an accepted write");
        end
        if (rvalid && rready) begin
          reads_open--;
        end
        if (bvalid && bready) begin
          writes_open--;
        end

        held_r     <= rvalid && !rready;
        held_rdata <= rdata;
        held_rresp <= rresp;
        held_b     <= bvalid && !bready;
        held_bresp <= bresp;
      end
    end
  end

endmodule
