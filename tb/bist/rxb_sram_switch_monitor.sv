// Idle memory enables on both sides of every change of an SRAM's A_BIST_EN
module rxb_sram_switch_monitor (
  input logic clock,
  input logic bist_enable,
  input logic mem_enable,
  input logic bist_mem_enable
);

  import rxb_bist_monitor_pkg::*;

  string name;
  logic  last_enable = 1'b0;
  logic  last_busy = 1'b0;
  logic  busy;

  assign busy = mem_enable || bist_mem_enable;

  initial begin
    name = $sformatf("%m");
    switches[name] = 0;
  end

  // Pins seen at a falling edge are those that the next rising edge acts on. A change of
  // A_BIST_EN between two falling edges was made at the rising edge in between, so the
  // memory must be idle at that edge and at the next one.
  always @(negedge clock) begin
    if (monitors_on && bist_enable != last_enable) begin
      switches[name]++;
      if (busy || last_busy) begin
        violations++;
        $display("ERROR %0t: %s: A_BIST_EN to %b next to an access (A_MEN or A_BIST_MEN high)", $time, name, bist_enable);
      end
    end
    last_enable = bist_enable;
    last_busy = busy;
  end

endmodule
