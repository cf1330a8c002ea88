// Memory BIST. A synchronized mbist_en holds the core in reset, switches the top's
// five SRAMs to their BIST ports with idle memory enables around the switch, and runs
// one March C- engine per SRAM while each partition tests its own. The result
// combines all nine SRAMs and holds until the next BIST starts.
module rxb_top_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             mbist_en,
  output logic             functional_rst_n,
  output logic             partition_mbist_en,
  input  logic [3:0]       partition_done,
  input  logic [3:0]       partition_fail,
  output logic             mbist_running,
  output logic             mbist_done,
  output logic             mbist_fail,
  output logic             bist_enable,
  output logic [3:0]       bank_mem_enable,
  output logic [3:0]       bank_write_enable,
  output logic [3:0]       bank_read_enable,
  output logic [3:0][8:0]  bank_addr,
  output logic [3:0][31:0] bank_write_data,
  input  logic [3:0][31:0] bank_read_data,
  output logic             queue_mem_enable,
  output logic             queue_write_enable,
  output logic             queue_read_enable,
  output logic [5:0]       queue_addr,
  output logic [63:0]      queue_write_data,
  input  logic [63:0]      queue_read_data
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
  logic [4:0]  march_done;
  logic [4:0]  march_fail;
  logic [3:0]  partition_done_in;
  logic [3:0]  partition_fail_in;
  logic        all_done;
  logic        any_fail;

  // request and partition results
  rxb_synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_mbist_en <= 1'b0;
      partition_done_in  <= '0;
      partition_fail_in  <= '0;
    end else begin
      partition_mbist_en <= request;
      partition_done_in  <= partition_done;
      partition_fail_in  <= partition_fail;
    end
  end

  assign all_done = &march_done && &partition_done_in;
  assign any_fail = |march_fail || |partition_fail_in;

  // sequence around the marches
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
          end else if (all_done) begin
            state       <= DISARM;
            march_start <= 1'b0;
            mbist_done  <= 1'b1;
            mbist_fail  <= any_fail;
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

  assign mbist_running = state != IDLE;

  // Release the core from a flop so that its reset never glitches. The tester
  // drives rst_n straight through in test mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_release <= 1'b0;
    end else begin
      functional_release <= !bist_hold;
    end
  end

  assign functional_rst_n = test_mode ? rst_n : functional_release;

  // engines
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rxb_march #(
      .ADDRESS_WIDTH (9),
      .DATA_WIDTH    (32)
    ) u_march (
      .clk               (clk),
      .rst_n             (rst_n),
      .start             (march_start),
      .done              (march_done[b]),
      .fail              (march_fail[b]),
      .bist_mem_enable   (bank_mem_enable[b]),
      .bist_write_enable (bank_write_enable[b]),
      .bist_read_enable  (bank_read_enable[b]),
      .bist_addr         (bank_addr[b]),
      .bist_write_data   (bank_write_data[b]),
      .bist_read_data    (bank_read_data[b])
    );
  end

  rxb_march #(
    .ADDRESS_WIDTH (6),
    .DATA_WIDTH    (64)
  ) u_queue_march (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (march_start),
    .done              (march_done[4]),
    .fail              (march_fail[4]),
    .bist_mem_enable   (queue_mem_enable),
    .bist_write_enable (queue_write_enable),
    .bist_read_enable  (queue_read_enable),
    .bist_addr         (queue_addr),
    .bist_write_data   (queue_write_data),
    .bist_read_data    (queue_read_data)
  );

endmodule
