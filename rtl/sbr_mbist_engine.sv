module sbr_mbist_engine #(
  parameter int NUM_MEM = 8,
  parameter int WIDTH = 128,
  parameter int ADDR_WIDTH = 8,
  // bits of each macro's read word that are compared; narrower macros clear their upper bits
  parameter logic [NUM_MEM*WIDTH-1:0] COMPARE_MASK = '1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     done,
  output logic [NUM_MEM-1:0]       fail,
  output logic                     mem_ce,
  output logic                     mem_we,
  output logic [ADDR_WIDTH-1:0]    mem_addr,
  output logic [WIDTH-1:0]         mem_wdata,
  input  logic [NUM_MEM*WIDTH-1:0] mem_rdata
);

  localparam logic [ADDR_WIDTH-1:0] ADDR_LAST = '1;

  // March C- elements:
  //   0 up (w0)  1 up (r0,w1)  2 up (r1,w0)  3 down (r0,w1)  4 down (r1,w0)  5 up (r0)
  // run once with a solid background and once with a checkerboard
  logic                  running;
  logic [2:0]            element;
  logic                  op_second;
  logic [ADDR_WIDTH-1:0] addr;
  logic                  checkerboard;
  logic                  down;

  logic                  op_write;
  logic                  op_value;
  logic                  op_last;
  logic                  element_end;
  logic                  data_even;
  logic                  data_odd;

  always_comb begin
    op_write     = (element == 3'd0) || op_second;
    op_last      = (element == 3'd0) || (element == 3'd5) || op_second;
    element_end  = down ? (addr == '0) : (addr == ADDR_LAST);

    case (element)
      3'd1, 3'd3: op_value = op_second;
      3'd2, 3'd4: op_value = !op_second;
      default:    op_value = 1'b0;
    endcase

    // checkerboard word is 0101... on even addresses and 1010... on odd ones
    data_even = op_value ^ (checkerboard && !addr[0]);
    data_odd  = op_value ^ (checkerboard && addr[0]);
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      element      <= 3'd0;
      op_second    <= 1'b0;
      addr         <= '0;
      checkerboard <= 1'b0;
      down         <= 1'b0;
    end else if (start) begin
      running      <= 1'b1;
      element      <= 3'd0;
      op_second    <= 1'b0;
      addr         <= '0;
      checkerboard <= 1'b0;
      down         <= 1'b0;
    end else if (running) begin
      if (!op_last) begin
        op_second <= 1'b1;
      end else begin
        op_second <= 1'b0;
        if (!element_end) begin
          addr <= down ? addr - 1'b1 : addr + 1'b1;
        end else if (element == 3'd5) begin
          element      <= 3'd0;
          addr         <= '0;
          checkerboard <= 1'b1;
          running      <= !checkerboard;
        end else begin
          // elements 3 and 4 walk down from the top address
          element <= element + 3'd1;
          down    <= (element == 3'd2) || (element == 3'd3);
          addr    <= (element == 3'd2 || element == 3'd3) ? ADDR_LAST : '0;
        end
      end
    end
  end

  // memory port registers
  logic mem_data_even;
  logic mem_data_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= running && !start;
      mem_we <= running && !start && op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      mem_addr      <= addr;
      mem_data_even <= data_even;
      mem_data_odd  <= data_odd;
    end
  end

  assign mem_wdata = {(WIDTH / 2){mem_data_odd, mem_data_even}};

  // read check pipeline: issue, macro read edge, compare
  logic       issue_read;
  logic       check_read;
  logic [1:0] issue_expect;
  logic [1:0] check_expect;
  logic       draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      check_read <= 1'b0;
    end else begin
      issue_read <= running && !start && !op_write;
      check_read <= issue_read && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      issue_expect <= {data_odd, data_even};
    end
    if (issue_read) begin
      check_expect <= issue_expect;
    end
  end

  // The expected word holds one value on even bits and one on odd bits, so each
  // half is checked with an AND and an OR tree instead of a full comparator.
  logic [NUM_MEM-1:0] mismatch;

  always_comb begin
    for (int m = 0; m < NUM_MEM; m++) begin
      logic all_even;
      logic all_odd;
      logic any_even;
      logic any_odd;
      all_even = 1'b1;
      all_odd  = 1'b1;
      any_even = 1'b0;
      any_odd  = 1'b0;
      for (int b = 0; b < WIDTH; b += 2) begin
        if (COMPARE_MASK[m*WIDTH + b]) begin
          all_even = all_even && mem_rdata[m*WIDTH + b];
          any_even = any_even || mem_rdata[m*WIDTH + b];
        end
        if (COMPARE_MASK[m*WIDTH + b + 1]) begin
          all_odd = all_odd && mem_rdata[m*WIDTH + b + 1];
          any_odd = any_odd || mem_rdata[m*WIDTH + b + 1];
        end
      end
      mismatch[m] = (check_expect[0] ? !all_even : any_even) || (check_expect[1] ? !all_odd : any_odd);
    end
  end

  // one compare per macro for every read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (check_read) begin
      fail <= fail | mismatch;
    end
  end

  // done once the last read has been compared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      done     <= 1'b0;
    end else if (start) begin
      draining <= 1'b1;
      done     <= 1'b0;
    end else if (draining && !running && !mem_ce && !issue_read && !check_read) begin
      draining <= 1'b0;
      done     <= 1'b1;
    end
  end

endmodule
