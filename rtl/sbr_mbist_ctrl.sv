module sbr_mbist_ctrl #(
  parameter int NUM_LAYERS = 4,
  parameter int LAYER_MEMS = 8,
  parameter int TABLE_MEMS = 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             tap_select,
  input  logic                             tap_start,
  output logic                             bist_mode,
  output logic                             bist_start,
  output logic                             table_start,
  output logic                             engine_rst_n,
  input  logic [NUM_LAYERS-1:0]            layer_done,
  input  logic [NUM_LAYERS*LAYER_MEMS-1:0] layer_fail,
  input  logic                             table_done,
  input  logic [TABLE_MEMS-1:0]            table_fail,
  output logic                             status_done,
  output logic [NUM_LAYERS*LAYER_MEMS+TABLE_MEMS-1:0] status_fail
);

  // select and start from the TAP
  logic select_sync;
  logic start_sync;

  sbr_sync u_select_sync (
    .clk (clk),
    .d   (tap_select),
    .q   (select_sync)
  );

  sbr_sync u_start_sync (
    .clk (clk),
    .d   (tap_start),
    .q   (start_sync)
  );

  // BIST select, held by case analysis in the timing constraints
  logic bist_mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
    end else begin
      bist_mode_q <= select_sync;
    end
  end

  assign bist_mode = bist_mode_q;

  // The start edge is taken two cycles after the synchronizer, so that a select
  // written in the same update has already reached bist_mode_q.
  logic [2:0] start_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 3'b000;
      bist_start  <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], start_sync};
      bist_start  <= start_delay[1] && !start_delay[2] && bist_mode_q;
    end
  end

  // Each partition registers bist_start before its engine, so the tables'
  // engine takes a copy delayed by one cycle to start on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_start <= 1'b0;
    end else begin
      table_start <= bist_start;
    end
  end

  // the tables' engine stops and clears whenever select is low
  assign engine_rst_n = rst_n && bist_mode_q;

  // status for the TAP, stable while done is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_fail <= '0;
    end else begin
      status_done <= bist_mode_q && table_done && (&layer_done);
      status_fail <= {table_fail, layer_fail};
    end
  end

endmodule
