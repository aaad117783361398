module sbr_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // byte offsets are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [1:0]  s_axil_rresp,
  output logic [31:0] s_axil_rdata,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_strobe,
  input  logic        ack_toggle,
  input  logic [31:0] response_rdata,
  input  logic [1:0]  response_resp
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANSWER,
    RESPOND
  } phase_t;

  phase_t phase;

  // Requests that a core reset clears out of the skid buffers are counted as
  // lost and answered with SLVERR. A buffer stays in reset while its channel
  // has lost requests, so its own entries can never overtake them.
  logic [1:0] aw_lost;
  logic [1:0] w_lost;
  logic [1:0] ar_lost;
  logic       aw_skid_rst_n;
  logic       w_skid_rst_n;
  logic       ar_skid_rst_n;

  assign aw_skid_rst_n = rst_n && core_rst_n && (aw_lost == 2'd0);
  assign w_skid_rst_n  = rst_n && core_rst_n && (w_lost == 2'd0);
  assign ar_skid_rst_n = rst_n && core_rst_n && (ar_lost == 2'd0);

  // request skid buffers at the pins
  logic        aw_valid;
  logic        aw_pop;
  logic [11:2] aw_addr;
  logic        w_valid;
  logic        w_pop;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_valid;
  logic        ar_pop;
  logic [11:2] ar_addr;

  sbr_skid #(
    .WIDTH (10)
  ) u_aw_skid (
    .clk       (clk),
    .rst_n     (aw_skid_rst_n),
    .in_valid  (s_axil_awvalid),
    .in_ready  (s_axil_awready),
    .in_data   (s_axil_awaddr[11:2]),
    .out_valid (aw_valid),
    .out_ready (aw_pop),
    .out_data  (aw_addr)
  );

  sbr_skid #(
    .WIDTH (36)
  ) u_w_skid (
    .clk       (clk),
    .rst_n     (w_skid_rst_n),
    .in_valid  (s_axil_wvalid),
    .in_ready  (s_axil_wready),
    .in_data   ({s_axil_wstrb, s_axil_wdata}),
    .out_valid (w_valid),
    .out_ready (w_pop),
    .out_data  ({w_strobe, w_data})
  );

  sbr_skid #(
    .WIDTH (10)
  ) u_ar_skid (
    .clk       (clk),
    .rst_n     (ar_skid_rst_n),
    .in_valid  (s_axil_arvalid),
    .in_ready  (s_axil_arready),
    .in_data   (s_axil_araddr[11:2]),
    .out_valid (ar_valid),
    .out_ready (ar_pop),
    .out_data  (ar_addr)
  );

  // Handshakes at the pins, registered. They give the order of the requests,
  // and a request taken at an edge where its buffer is reset is lost.
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic aw_skid_cleared;
  logic w_skid_cleared;
  logic ar_skid_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_taken        <= 1'b0;
      w_taken         <= 1'b0;
      ar_taken        <= 1'b0;
      aw_skid_cleared <= 1'b0;
      w_skid_cleared  <= 1'b0;
      ar_skid_cleared <= 1'b0;
    end else begin
      aw_taken        <= s_axil_awvalid && s_axil_awready;
      w_taken         <= s_axil_wvalid && s_axil_wready;
      ar_taken        <= s_axil_arvalid && s_axil_arready;
      aw_skid_cleared <= !aw_skid_rst_n;
      w_skid_cleared  <= !w_skid_rst_n;
      ar_skid_cleared <= !ar_skid_rst_n;
    end
  end

  // A write is complete once both its parts are taken. The difference of the
  // two counts stays within the depth of the buffers.
  logic signed [2:0] aw_ahead;
  logic              write_complete;

  assign write_complete = (aw_taken && w_taken) || (aw_taken && aw_ahead < 0) || (w_taken && aw_ahead > 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ahead <= 3'sd0;
    end else begin
      aw_ahead <= aw_ahead + 3'(aw_taken) - 3'(w_taken);
    end
  end

  // Order of service: reads and complete writes in the order in which they
  // were taken, a read first when both arrive together. The newest arrivals
  // are visible at once, so a request can start one cycle after its handshake.
  logic [3:0] order;        // 1 for a write, entry 0 the oldest
  logic [2:0] order_count;
  logic [4:0] order_all;
  logic [2:0] order_all_count;

  always_comb begin
    order_all       = {1'b0, order};
    order_all_count = order_count;
    if (ar_taken) begin
      order_all[order_all_count] = 1'b0;
      order_all_count            = order_all_count + 3'd1;
    end
    if (write_complete) begin
      order_all[order_all_count] = 1'b1;
      order_all_count            = order_all_count + 3'd1;
    end
  end

  // one transaction at a time
  logic aw_head;
  logic w_head;
  logic ar_head;
  logic start_read;
  logic start_write;
  logic start;
  logic start_lost;
  logic core_done;
  logic response_accept;

  assign aw_head     = aw_valid || (aw_lost != 2'd0);
  assign w_head      = w_valid || (w_lost != 2'd0);
  assign ar_head     = ar_valid || (ar_lost != 2'd0);
  assign start_read  = (phase == IDLE) && (order_all_count != 3'd0) && !order_all[0] && ar_head;
  assign start_write = (phase == IDLE) && (order_all_count != 3'd0) && order_all[0] && aw_head && w_head;
  assign start       = start_read || start_write;
  assign start_lost  = start_read ? (ar_lost != 2'd0) : ((aw_lost != 2'd0) || (w_lost != 2'd0));
  assign core_done   = (request_toggle == ack_toggle);
  assign response_accept = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);

  assign aw_pop = start_write;
  assign w_pop  = start_write;
  assign ar_pop = start_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 3'd0;
    end else begin
      order_count <= order_all_count - 3'(start);
    end
  end

  always_ff @(posedge clk) begin
    order <= start ? order_all[4:1] : order_all[3:0];
  end

  // lost requests: the output entry if it is not started, the second entry,
  // which a full buffer shows by its low ready, and one taken at the edge
  logic [1:0] aw_cleared;
  logic [1:0] w_cleared;
  logic [1:0] ar_cleared;

  assign aw_cleared = aw_skid_rst_n ? 2'd0 : 2'(aw_valid && !aw_pop) + 2'(aw_valid && !s_axil_awready);
  assign w_cleared  = w_skid_rst_n ? 2'd0 : 2'(w_valid && !w_pop) + 2'(w_valid && !s_axil_wready);
  assign ar_cleared = ar_skid_rst_n ? 2'd0 : 2'(ar_valid && !ar_pop) + 2'(ar_valid && !s_axil_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_lost <= 2'd0;
      w_lost  <= 2'd0;
      ar_lost <= 2'd0;
    end else begin
      aw_lost <= aw_lost - 2'(start_write && (aw_lost != 2'd0)) + aw_cleared + 2'(aw_taken && aw_skid_cleared);
      w_lost  <= w_lost - 2'(start_write && (w_lost != 2'd0)) + w_cleared + 2'(w_taken && w_skid_cleared);
      ar_lost <= ar_lost - 2'(start_read && (ar_lost != 2'd0)) + ar_cleared + 2'(ar_taken && ar_skid_cleared);
    end
  end

  // held request for the core
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= start_write;
      request_addr  <= start_write ? aw_addr : ar_addr;
    end
    if (start_write) begin
      request_wdata  <= w_data;
      request_strobe <= |w_strobe;
    end
  end

  // The toggle belongs to the crossing and is cleared with the core, together
  // with the acknowledge, so that a reset of this slave alone never changes it.
  // A lost request has no address or data and never reaches the core.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (rst_n && start && !start_lost) begin
      request_toggle <= !request_toggle;
    end
  end

  // A transaction that sees the core in reset is answered with SLVERR. The
  // answer is loaded one cycle after the wait ends, to keep the core's reset
  // net off the response registers.
  logic caught;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase  <= IDLE;
      caught <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase  <= WAIT;
            caught <= !core_rst_n || start_lost;
          end
        end
        WAIT: begin
          caught <= caught || !core_rst_n;
          if (!core_rst_n || core_done) begin
            phase <= ANSWER;
          end
        end
        ANSWER: begin
          phase <= RESPOND;
        end
        default: begin
          if (response_accept) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // responses
  logic answer;

  assign answer = (phase == ANSWER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (answer && request_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (answer && !request_write) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer && request_write) begin
      s_axil_bresp <= caught ? RESP_SLVERR : response_resp;
    end
    if (answer && !request_write) begin
      s_axil_rresp <= caught ? RESP_SLVERR : response_resp;
      s_axil_rdata <= caught ? 32'd0 : response_rdata;
    end
  end

endmodule
