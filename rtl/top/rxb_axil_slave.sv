// AXI4-Lite slave on axil_clk, one transaction at a time. ID, STATUS and
// ADC_OVERFLOW are answered here, and every other listed register is passed to clk
// as a request that stays high until clk acknowledges it. While the core is seen in
// reset, addresses behind it are not accepted and a waiting access gets SLVERR.
module rxb_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,
  input  logic        core_reset,
  input  logic        adc_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic        frame_available,
  input  logic [6:0]  ring_level,
  input  logic [31:0] adc_overflow_gray,
  output logic        cross_request,
  output logic        cross_write,
  output logic [9:0]  cross_address,
  output logic [15:0] cross_write_data,
  input  logic        cross_ack,
  input  logic [31:0] cross_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } slave_state_t;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h5258_4231;

  slave_state_t state;
  logic         core_in_reset;
  logic         write_first;
  logic         write_allowed;
  logic         read_allowed;
  logic         access_write;
  logic [9:0]   access_address;
  logic [15:0]  access_write_data;
  logic [31:0]  local_read_data;
  logic [31:0]  adc_overflow_synced;
  logic [31:0]  adc_overflow_binary;
  logic [31:0]  adc_overflow_count;
  logic         slave_run;
  logic         adc_run;
  slave_state_t state_next;
  logic         write_first_next;
  logic         access_write_next;
  logic         awready_next;
  logic         wready_next;
  logic         arready_next;
  logic         bvalid_next;
  logic [1:0]   bresp_next;
  logic         rvalid_next;
  logic [1:0]   rresp_next;
  logic [31:0]  rdata_next;

  // Reset states. Both synchronizers have no reset of their own, so that neither
  // reset can change them between edges, and the state below sees each reset only
  // on an edge.
  rxb_synchronizer u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  rxb_synchronizer u_slave_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (slave_run)
  );

  // ADC overflow count. The ADC reset clears every bit of the Gray count at once, so the
  // count crosses through the same clearing stages as the core's values and reads zero
  // while the ADC reset is seen.
  rxb_synchronizer u_adc_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (adc_rst_n),
    .q     (adc_run)
  );

  rxb_clear_crossing #(
    .WIDTH (32)
  ) u_overflow_crossing (
    .clk (clk),
    .run (adc_run),
    .d   (adc_overflow_gray),
    .q   (adc_overflow_synced)
  );

  assign adc_overflow_binary[31] = adc_overflow_synced[31];

  for (genvar b = 0; b < 31; b++) begin : g_overflow_binary
    assign adc_overflow_binary[b] = adc_overflow_binary[b+1] ^ adc_overflow_synced[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_overflow_count <= '0;
    end else begin
      adc_overflow_count <= adc_overflow_binary;
    end
  end

  // everything but ID and STATUS
  function automatic logic behind_core(input logic [9:0] word);
    behind_core = !(word == 10'h000 || word == 10'h003);
  endfunction

  // clk and partition registers
  function automatic logic crosses(input logic [9:0] word);
    logic top_page;
    top_page = word[9:6] == 4'h0;
    case (word[5:0])
      6'h01, 6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h09: crosses = top_page;
      default:                                         crosses = 1'b0;
    endcase
    if (word[9:6] == 4'h1 || word[9:8] == 2'b01) begin
      crosses = 1'b1;
    end
  endfunction

  assign write_allowed = s_axil_awvalid && s_axil_wvalid
                         && (!behind_core(s_axil_awaddr[11:2]) || (!core_in_reset && !cross_ack));
  assign read_allowed  = s_axil_arvalid
                         && (!behind_core(s_axil_araddr[11:2]) || (!core_in_reset && !cross_ack));

  always_comb begin
    local_read_data = '0;
    case (access_address)
      10'h000: local_read_data = ID_VALUE;
      10'h003: local_read_data = {17'd0, ring_level, 3'd0, frame_available, mbist_fail, mbist_done,
                                  mbist_running, core_in_reset};
      10'h008: local_read_data = adc_overflow_count;
      default: local_read_data = '0;
    endcase
  end

  // transaction
  always_comb begin
    state_next        = state;
    write_first_next  = write_first;
    access_write_next = access_write;
    awready_next      = s_axil_awready;
    wready_next       = s_axil_wready;
    arready_next      = s_axil_arready;
    bvalid_next       = s_axil_bvalid;
    bresp_next        = s_axil_bresp;
    rvalid_next       = s_axil_rvalid;
    rresp_next        = s_axil_rresp;
    rdata_next        = s_axil_rdata;
    case (state)
      IDLE: begin
        if (write_allowed && (write_first || !read_allowed)) begin
          state_next       = WRITE_ACCEPT;
          write_first_next = 1'b0;
          awready_next     = 1'b1;
          wready_next      = 1'b1;
        end else if (read_allowed) begin
          state_next       = READ_ACCEPT;
          write_first_next = 1'b1;
          arready_next     = 1'b1;
        end
      end
      WRITE_ACCEPT: begin
        awready_next      = 1'b0;
        wready_next       = 1'b0;
        access_write_next = 1'b1;
        if (behind_core(access_address) && core_in_reset) begin
          state_next  = WRITE_RESPONSE;
          bvalid_next = 1'b1;
          bresp_next  = RESP_SLVERR;
        end else if (crosses(access_address)) begin
          state_next = WAIT_CORE;
        end else begin
          state_next  = WRITE_RESPONSE;
          bvalid_next = 1'b1;
          bresp_next  = RESP_OKAY;
        end
      end
      READ_ACCEPT: begin
        arready_next      = 1'b0;
        access_write_next = 1'b0;
        if (behind_core(access_address) && core_in_reset) begin
          state_next  = READ_RESPONSE;
          rvalid_next = 1'b1;
          rresp_next  = RESP_SLVERR;
        end else if (crosses(access_address)) begin
          state_next = WAIT_CORE;
        end else begin
          state_next  = READ_RESPONSE;
          rvalid_next = 1'b1;
          rresp_next  = RESP_OKAY;
          rdata_next  = local_read_data;
        end
      end
      WAIT_CORE: begin
        if (cross_ack || core_in_reset) begin
          if (access_write) begin
            state_next  = WRITE_RESPONSE;
            bvalid_next = 1'b1;
            bresp_next  = cross_ack ? RESP_OKAY : RESP_SLVERR;
          end else begin
            state_next  = READ_RESPONSE;
            rvalid_next = 1'b1;
            rresp_next  = cross_ack ? RESP_OKAY : RESP_SLVERR;
            rdata_next  = cross_ack ? cross_read_data : 32'd0;
          end
        end
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          state_next  = IDLE;
          bvalid_next = 1'b0;
          bresp_next  = RESP_OKAY;
        end
      end
      default: begin
        if (s_axil_rready) begin
          state_next  = IDLE;
          rvalid_next = 1'b0;
          rresp_next  = RESP_OKAY;
          rdata_next  = '0;
        end
      end
    endcase
  end

  // The state feeds the crossing flops, which run on through the register reset,
  // so it has no asynchronous reset and is cleared on an edge from slave_run.
  always_ff @(posedge clk) begin
    if (!slave_run) begin
      state        <= IDLE;
      write_first  <= 1'b1;
      access_write <= 1'b0;
    end else begin
      state        <= state_next;
      write_first  <= write_first_next;
      access_write <= access_write_next;
    end
  end

  // The access's address and data are taken on the edge that leaves IDLE, while the
  // valid signals hold them. The state runs on for two edges into axil_rst_n, when the
  // master may drive anything on the bus, so nothing after IDLE reads the bus.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_address    <= state_next == WRITE_ACCEPT ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
      access_write_data <= s_axil_wdata[15:0];
    end
  end

  // Bus outputs, low at once in reset and held with the state until slave_run rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
      s_axil_rdata   <= '0;
    end else if (!slave_run) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
      s_axil_rdata   <= '0;
    end else begin
      s_axil_awready <= awready_next;
      s_axil_wready  <= wready_next;
      s_axil_arready <= arready_next;
      s_axil_bvalid  <= bvalid_next;
      s_axil_bresp   <= bresp_next;
      s_axil_rvalid  <= rvalid_next;
      s_axil_rresp   <= rresp_next;
      s_axil_rdata   <= rdata_next;
    end
  end

  // The flops that cross into clk are cleared on an axil_clk edge from slave_run,
  // never asynchronously by axil_rst_n, so clk never sees them change between
  // edges. The request drops first, then address and data. Their
  // asynchronous reset is the core reset, which also holds everything that reads them.
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      cross_request <= 1'b0;
    end else if (!slave_run) begin
      cross_request <= 1'b0;
    end else if (state == WAIT_CORE && (cross_ack || core_in_reset)) begin
      cross_request <= 1'b0;
    end else if ((state == WRITE_ACCEPT || state == READ_ACCEPT) && !core_in_reset
                 && crosses(access_address)) begin
      cross_request <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      cross_write      <= 1'b0;
      cross_address    <= '0;
      cross_write_data <= '0;
    end else if (!slave_run && !cross_request) begin
      cross_write      <= 1'b0;
      cross_address    <= '0;
      cross_write_data <= '0;
    end else if (state == WRITE_ACCEPT) begin
      cross_write      <= 1'b1;
      cross_address    <= access_address;
      cross_write_data <= access_write_data;
    end else if (state == READ_ACCEPT) begin
      cross_write      <= 1'b0;
      cross_address    <= access_address;
      cross_write_data <= '0;
    end
  end

endmodule
