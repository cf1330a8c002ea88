// Memory BIST of the partition's PSDU store, and the partition's functional reset.
// A rising mbist_en holds the rest of the partition in reset, switches the SRAM to
// its BIST port and runs March C- at speed. Both memory enables stay low for at
// least one edge on each side of every change of bist_enable. The result holds
// until the next BIST starts or rst_n is asserted.
module rxb_demod_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        functional_rst_n,
  output logic        bist_enable,
  output logic        bist_mem_enable,
  output logic        bist_write_enable,
  output logic        bist_read_enable,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_write_data,
  input  logic [31:0] bist_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ARM,
    RUN,
    DISARM,
    LEAVE,
    HOLD
  } bist_state_t;

  bist_state_t state;
  logic        request;
  logic        wait_count;
  logic        bist_hold;
  logic        functional_release;
  logic        march_start;
  logic        march_done;
  logic        march_fail;

  // boundary register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= mbist_en;
    end
  end

  // sequence around the march
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= 1'b0;
      bist_hold   <= 1'b0;
      bist_enable <= 1'b0;
      march_start <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state      <= ENTER;
            bist_hold  <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end
        end
        ENTER: begin
          wait_count <= !wait_count;
          if (wait_count) begin
            state       <= ARM;
            bist_enable <= 1'b1;
          end
        end
        ARM: begin
          state       <= RUN;
          march_start <= 1'b1;
        end
        RUN: begin
          if (!request) begin
            state       <= DISARM;
            march_start <= 1'b0;
          end else if (march_done) begin
            state       <= DISARM;
            march_start <= 1'b0;
            mbist_done  <= 1'b1;
            mbist_fail  <= march_fail;
          end
        end
        DISARM: begin
          wait_count <= !wait_count;
          if (wait_count) begin
            state       <= LEAVE;
            bist_enable <= 1'b0;
          end
        end
        LEAVE: begin
          state <= HOLD;
        end
        default: begin
          if (!request) begin
            state     <= IDLE;
            bist_hold <= 1'b0;
          end
        end
      endcase
    end
  end

  // Release the functional reset from a flop so that it never glitches. The tester
  // drives rst_n straight through in test mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_release <= 1'b0;
    end else begin
      functional_release <= !bist_hold;
    end
  end

  assign functional_rst_n = test_mode ? rst_n : functional_release;

  rxb_march #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (32)
  ) u_march (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (march_start),
    .done              (march_done),
    .fail              (march_fail),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

endmodule
