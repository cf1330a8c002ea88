// March C- test of one SRAM through its wrapper's BIST port, with all-zero and all-one
// words: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up. Each read is compared
// two cycles after its request, when the wrapper's read register holds it. The engine
// runs while start is high, holds done and fail at the end, and returns to idle as
// soon as start falls.
module rxb_march #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     done,
  output logic                     fail,
  output logic                     bist_mem_enable,
  output logic                     bist_write_enable,
  output logic                     bist_read_enable,
  output logic [ADDRESS_WIDTH-1:0] bist_addr,
  output logic [DATA_WIDTH-1:0]    bist_write_data,
  input  logic [DATA_WIDTH-1:0]    bist_read_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                     running;
  logic [2:0]               element;
  logic                     second_operation;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [1:0]               drain_count;

  logic                     element_read;
  logic                     element_write;
  logic                     element_down;
  logic                     read_value;
  logic                     write_value;
  logic                     operation_is_read;
  logic                     operation_is_write;
  logic                     element_end;
  logic [ADDRESS_WIDTH-1:0] first_address;

  logic                     write_bit;
  logic                     read_expect;
  logic                     check_stage1;
  logic                     check_stage2;
  logic                     expect_stage1;
  logic                     expect_stage2;

  // element table
  always_comb begin
    element_read  = 1'b1;
    element_write = 1'b1;
    element_down  = 1'b0;
    read_value    = 1'b0;
    write_value   = 1'b1;
    case (element)
      3'd0: begin
        element_read = 1'b0;
        write_value  = 1'b0;
      end
      3'd2: begin
        read_value  = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        element_down = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_value   = 1'b1;
        write_value  = 1'b0;
      end
      3'd5: begin
        element_write = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // operation of this cycle
  assign operation_is_read  = element_read && !second_operation;
  assign operation_is_write = element_write && (second_operation || !element_read);
  assign element_end        = element_down ? (address == '0) : (address == '1);
  assign first_address      = (element == 3'd2 || element == 3'd3) ? '1 : '0;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      element          <= '0;
      second_operation <= 1'b0;
      address          <= '0;
      drain_count      <= '0;
      done             <= 1'b0;
    end else if (!start) begin
      running          <= 1'b0;
      element          <= '0;
      second_operation <= 1'b0;
      address          <= '0;
      drain_count      <= '0;
      done             <= 1'b0;
    end else if (running) begin
      if (element_read && element_write && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (!element_end) begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= first_address;
        end
      end
    end else if (!done) begin
      // the first cycle after start, then the last reads in the pipeline
      if (element == '0 && drain_count == '0) begin
        running     <= 1'b1;
        drain_count <= 2'd1;
      end else if (drain_count == 2'd3) begin
        done <= 1'b1;
      end else begin
        drain_count <= drain_count + 2'd1;
      end
    end
  end

  // registered BIST port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mem_enable   <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable  <= 1'b0;
      bist_addr         <= '0;
      write_bit         <= 1'b0;
      read_expect       <= 1'b0;
    end else begin
      bist_mem_enable   <= start && running;
      bist_write_enable <= start && running && operation_is_write;
      bist_read_enable  <= start && running && operation_is_read;
      bist_addr         <= address;
      write_bit         <= write_value;
      read_expect       <= read_value;
    end
  end

  assign bist_write_data = {DATA_WIDTH{write_bit}};

  // read check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1  <= 1'b0;
      check_stage2  <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
      fail          <= 1'b0;
    end else begin
      check_stage1  <= bist_read_enable;
      check_stage2  <= check_stage1;
      expect_stage1 <= read_expect;
      expect_stage2 <= expect_stage1;
      if (!start) begin
        fail <= 1'b0;
      end else if (check_stage2 && bist_read_data != {DATA_WIDTH{expect_stage2}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
