module sbr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:2] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_strobe,
  output logic        ack_toggle,
  output logic [31:0] response_rdata,
  output logic [1:0]  response_resp,
  input  logic [1:0]  table_busy,
  input  logic [5:0]  drop_event,
  output logic [8:0]  cfg_num_prb
);

  localparam logic [31:0] ID_VALUE = 32'h5342_0100;
  localparam logic [8:0] NUM_PRB_DEFAULT = 9'(sbr_pkg::NUM_PRB_MAX);
  localparam int NUM_COUNTERS = 6;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // a request is pending while the toggles differ; it is served on the first edge
  logic pending;
  assign pending = (request_toggle != ack_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (pending) begin
      ack_toggle <= request_toggle;
    end
  end

  // address decode on word address, byte lanes ignored
  logic [9:0] word;
  logic       hit_id;
  logic       hit_config;
  logic       hit_status;
  logic [NUM_COUNTERS-1:0] hit_counter;

  assign word       = request_addr[11:2];
  assign hit_id     = (word == 10'h000);
  assign hit_config = (word == 10'h001);
  assign hit_status = (word == 10'h002);

  always_comb begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      hit_counter[c] = (word == 10'(4 + c));
    end
  end

  logic config_valid;
  logic write_effective;
  logic config_write;
  logic [NUM_COUNTERS-1:0] counter_clear;

  assign config_valid    = (request_wdata != 32'd0) && (request_wdata <= 32'(sbr_pkg::NUM_PRB_MAX));
  assign write_effective = pending && request_write && request_strobe;
  assign config_write    = write_effective && hit_config && config_valid;
  assign counter_clear   = {NUM_COUNTERS{write_effective}} & hit_counter;


  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_num_prb <= NUM_PRB_DEFAULT;
    end else if (config_write) begin
      cfg_num_prb <= request_wdata[8:0];
    end
  end

  // drop counters, saturating; a clearing write wins over an event
  logic [NUM_COUNTERS-1:0] event_q;
  logic [15:0]             count [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (!rst_n) begin
        count[c] <= 16'd0;
      end else if (counter_clear[c]) begin
        count[c] <= 16'd0;
      end else if (event_q[c] && count[c] != 16'hFFFF) begin
        count[c] <= count[c] + 16'd1;
      end
    end
  end

  // response
  logic [31:0] read_data;
  logic [1:0]  resp;

  always_comb begin
    read_data = 32'd0;
    resp      = RESP_OKAY;
    if (hit_id) begin
      read_data = ID_VALUE;
      if (request_write) begin
        resp = RESP_SLVERR;
      end
    end else if (hit_config) begin
      read_data = {23'd0, cfg_num_prb};
      if (request_write && request_strobe && !config_valid) begin
        resp = RESP_SLVERR;
      end
    end else if (hit_status) begin
      read_data = {30'd0, table_busy};
      if (request_write) begin
        resp = RESP_SLVERR;
      end
    end else if (|hit_counter) begin
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        if (hit_counter[c]) begin
          read_data = {16'd0, count[c]};
        end
      end
    end else begin
      resp = RESP_DECERR;
    end
    if (request_write || resp != RESP_OKAY) begin
      read_data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      response_rdata <= read_data;
      response_resp  <= resp;
    end
  end

endmodule
