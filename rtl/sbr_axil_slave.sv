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

  logic aw_held;
  logic w_held;
  logic ar_held;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;

  assign aw_accept = s_axil_awvalid && s_axil_awready;
  assign w_accept  = s_axil_wvalid && s_axil_wready;
  assign ar_accept = s_axil_arvalid && s_axil_arready;

  // channel holds, which also serve as the held request for the core
  logic [11:2] aw_addr;
  logic [11:2] ar_addr;

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_addr <= s_axil_awaddr[11:2];
    end
    if (w_accept) begin
      request_wdata  <= s_axil_wdata;
      request_strobe <= |s_axil_wstrb;
    end
    if (ar_accept) begin
      ar_addr <= s_axil_araddr[11:2];
    end
  end

  assign request_addr = request_write ? aw_addr : ar_addr;

  // one transaction at a time; a read waiting with a write is served first
  logic aw_pending;
  logic w_pending;
  logic ar_pending;
  logic start_read;
  logic start_write;
  logic start;
  logic core_done;
  logic response_accept;

  assign aw_pending  = aw_held || aw_accept;
  assign w_pending   = w_held || w_accept;
  assign ar_pending  = ar_held || ar_accept;
  assign start_read  = (phase == IDLE) && ar_pending;
  assign start_write = (phase == IDLE) && !ar_pending && aw_pending && w_pending;
  assign start       = start_read || start_write;
  assign core_done   = (request_toggle == ack_toggle);
  assign response_accept = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);

  // The toggle belongs to the crossing and is cleared with the core, together
  // with the acknowledge, so that a reset of this slave alone never changes it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (rst_n && start) begin
      request_toggle <= !request_toggle;
    end
  end

  // A transaction that sees the core in reset is answered with SLVERR. The
  // answer is loaded one cycle after the wait ends, to keep the core's reset
  // net off the response registers.
  logic caught;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= IDLE;
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
      caught  <= 1'b0;
    end else begin
      aw_held <= aw_pending && !start_write;
      w_held  <= w_pending && !start_write;
      ar_held <= ar_pending && !start_read;
      case (phase)
        IDLE: begin
          if (start) begin
            phase  <= WAIT;
            caught <= !core_rst_n;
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

  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= start_write;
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

  // readies are low while busy and while either domain is in reset; a complete
  // write that is waiting keeps new reads out so that it is not passed again
  logic accepting;

  assign accepting = core_rst_n && !start && (phase == IDLE || (phase == RESPOND && response_accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= accepting && !aw_pending;
      s_axil_wready  <= accepting && !w_pending;
      s_axil_arready <= accepting && !ar_pending && !(aw_pending && w_pending);
    end
  end

endmodule
