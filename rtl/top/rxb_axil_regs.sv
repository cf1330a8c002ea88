// Register block. Each level request from the AXI4-Lite slave becomes exactly one
// access in clk, either to a top register or over the register bus to a partition.
// Event counters count in clk and the ring level drives the interrupt.
module rxb_axil_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             adc_rst_n,
  input  logic             scan_en,
  input  logic             axil_clk,
  input  logic             axil_rst_n,
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             irq,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic [31:0]      adc_overflow_gray,
  input  logic [31:0]      timestamp,
  input  logic [6:0]       write_pointer,
  input  logic [6:0]       release_pointer,
  input  logic             frame_stored,
  input  logic             fcs_error,
  input  logic             frame_delivered,
  output logic             enable,
  output logic             keep_bad_fcs,
  output logic [15:0]      channel_enable,
  output logic [3:0]       reg_valid,
  output logic             reg_write,
  output logic [5:0]       reg_addr,
  output logic [15:0]      reg_wdata,
  input  logic [3:0][15:0] reg_rdata
);

  logic             cross_request;
  logic             cross_write;
  logic [9:0]       cross_address;
  logic [15:0]      cross_write_data;
  logic             cross_ack;
  logic [31:0]      cross_read_data;

  logic [2:0]       settle_count;
  logic             settled;
  logic             taken;
  logic             access;
  logic             top_access;
  logic             partition_access;
  logic             broadcast_access;
  logic [1:0]       access_partition;
  logic [31:0]      top_read_data;
  logic             bus_wait;
  logic [2:0]       bus_count;
  logic [1:0]       bus_partition;
  logic [3:0][15:0] rdata_in;
  logic             core_run;
  logic             bist_run;
  logic             response_ready;
  logic [31:0]      response_data;
  logic             response_held;
  logic [31:0]      response_held_data;
  logic [2:0]       bist_state;
  logic [6:0]       status_ring_level;
  logic             status_mbist_running;
  logic             status_mbist_done;
  logic             status_mbist_fail;

  logic             irq_enable;
  logic [6:0]       ring_level;
  logic [2:0]       counter_event;
  logic [31:0]      frames_delivered;
  logic [31:0]      fcs_errors;
  logic [31:0]      frames_stored;

  rxb_axil_slave u_slave (
    .clk               (axil_clk),
    .rst_n             (axil_rst_n),
    .cross_rst_n       (rst_n),
    .core_reset        (!rst_n),
    .adc_rst_n         (adc_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .mbist_running     (status_mbist_running),
    .mbist_done        (status_mbist_done),
    .mbist_fail        (status_mbist_fail),
    .frame_available   (status_ring_level != 7'd0),
    .ring_level        (status_ring_level),
    .adc_overflow_gray (adc_overflow_gray),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_ack         (cross_ack),
    .cross_read_data   (cross_read_data)
  );

  // Requests wait until the core has been out of reset for seven cycles. A reset
  // shorter than the slave's synchronizer could otherwise let an access go through
  // that the slave has already answered with SLVERR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count == 3'd7;

  // one access per request
  assign access           = cross_request && !taken && settled;
  assign top_access       = cross_address[9:6] == 4'h0;
  assign broadcast_access = cross_address[9:6] == 4'h1;
  assign partition_access = cross_address[9:8] == 2'b01;
  assign access_partition = broadcast_access ? 2'd0 : cross_address[7:6];

  always_comb begin
    case (cross_address[5:0])
      6'h01:   top_read_data = {30'd0, keep_bad_fcs, enable};
      6'h02:   top_read_data = {16'd0, channel_enable};
      6'h04:   top_read_data = {31'd0, irq_enable};
      6'h05:   top_read_data = timestamp;
      6'h06:   top_read_data = frames_delivered;
      6'h07:   top_read_data = fcs_errors;
      6'h09:   top_read_data = frames_stored;
      default: top_read_data = '0;
    endcase
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      keep_bad_fcs   <= 1'b0;
      channel_enable <= 16'hFFFF;
      irq_enable     <= 1'b0;
    end else if (access && cross_write && top_access) begin
      case (cross_address[5:0])
        6'h01: begin
          enable       <= cross_write_data[0];
          keep_bad_fcs <= cross_write_data[1];
        end
        6'h02:   channel_enable <= cross_write_data;
        6'h04:   irq_enable     <= cross_write_data[0];
        default: begin
        end
      endcase
    end
  end

  // register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid     <= '0;
      reg_write     <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
      rdata_in      <= '0;
      bus_wait      <= 1'b0;
      bus_count     <= '0;
      bus_partition <= '0;
    end else begin
      rdata_in  <= reg_rdata;
      reg_valid <= '0;
      if (access && broadcast_access && cross_write) begin
        reg_valid <= 4'hF;
      end else if (access && (broadcast_access || partition_access)) begin
        reg_valid[access_partition] <= 1'b1;
      end
      if (access) begin
        reg_write     <= cross_write;
        reg_addr      <= cross_address[5:0];
        reg_wdata     <= cross_write_data;
        bus_partition <= access_partition;
      end
      // The partition's read data is valid from its third edge after the request
      // cycle, whether that count starts at the edge ending the cycle or the next.
      // Our input register adds one edge, so the data is taken at the sixth edge.
      if (access && (broadcast_access || partition_access) && !cross_write) begin
        bus_wait  <= 1'b1;
        bus_count <= '0;
      end else if (bus_wait) begin
        bus_count <= bus_count + 3'd1;
        if (bus_count == 3'd5) begin
          bus_wait <= 1'b0;
        end
      end
    end
  end

  // request taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (!cross_request) begin
      taken <= 1'b0;
    end else if (access) begin
      taken <= 1'b1;
    end
  end

  // response to the slave
  assign response_ready = (access && (top_access || cross_write)) || (bus_wait && bus_count == 3'd5);
  assign response_data  = access ? (top_access && !cross_write ? top_read_data : 32'd0)
                                 : {16'd0, rdata_in[bus_partition]};

  // response, held until the request drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_held      <= 1'b0;
      response_held_data <= '0;
    end else if (!cross_request) begin
      response_held <= 1'b0;
    end else if (response_ready) begin
      response_held      <= 1'b1;
      response_held_data <= response_data;
    end
  end

  // BIST state on the reset that clears the BIST sequencer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_state <= '0;
    end else begin
      bist_state <= {mbist_running, mbist_done, mbist_fail};
    end
  end

  // Crossings into axil_clk, which runs on through both resets. The acknowledge, read
  // data and status reach the slave only through stages without a reset that force zero
  // once the reset is seen, so an assertion close to a clk edge never hands the slave a
  // torn or metastable value.
  rxb_synchronizer u_core_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_run)
  );

  rxb_synchronizer u_bist_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (bist_run)
  );

  rxb_clear_crossing #(
    .WIDTH (33)
  ) u_response_crossing (
    .clk (clk),
    .run (core_run),
    .d   ({response_held, response_held_data}),
    .q   ({cross_ack, cross_read_data})
  );

  rxb_clear_crossing #(
    .WIDTH (7)
  ) u_ring_crossing (
    .clk (clk),
    .run (core_run),
    .d   (ring_level),
    .q   (status_ring_level)
  );

  rxb_clear_crossing #(
    .WIDTH (3)
  ) u_bist_crossing (
    .clk (clk),
    .run (bist_run),
    .d   (bist_state),
    .q   ({status_mbist_running, status_mbist_done, status_mbist_fail})
  );

  // counters
  assign counter_event = {frame_stored, fcs_error, frame_delivered};

  for (genvar k = 0; k < 3; k++) begin : g_counter
    logic        gated_clk;
    logic [31:0] count;

    rxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[k]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end
  end

  assign frames_delivered = g_counter[0].count;
  assign fcs_errors       = g_counter[1].count;
  assign frames_stored    = g_counter[2].count;

  // ring level and interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_level <= '0;
      irq        <= 1'b0;
    end else begin
      ring_level <= write_pointer - release_pointer;
      irq        <= ring_level != 7'd0 && irq_enable;
    end
  end

endmodule
