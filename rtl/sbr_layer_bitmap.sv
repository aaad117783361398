module sbr_layer_bitmap (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_valid,
  input  logic        set_buffer,
  input  logic [8:0]  set_prb,
  input  logic        set_repeat,

  input  logic        clear_valid,
  input  logic        clear_buffer,
  input  logic [8:0]  clear_prb,

  input  logic        look_buffer,
  input  logic        look_repeat,
  input  logic [3:0]  look_group,
  input  logic [31:0] look_offset,
  output logic        look_bit
);

  localparam int NUM_PRB = sbr_pkg::NUM_PRB_MAX;

  logic [NUM_PRB-1:0] written  [2];
  logic [NUM_PRB-1:0] repeated [2];

  // a set and a clear never meet on one bit; the set is written last all the same
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written[0]  <= '0;
      written[1]  <= '0;
      repeated[0] <= '0;
      repeated[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < NUM_PRB; p++) begin
          if (clear_valid && (clear_buffer == b[0]) && (clear_prb == p[8:0])) begin
            written[b][p]  <= 1'b0;
            repeated[b][p] <= 1'b0;
          end
          if (set_valid && (set_buffer == b[0]) && (set_prb == p[8:0])) begin
            written[b][p] <= 1'b1;
            if (set_repeat) begin
              repeated[b][p] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // lookup for the readout in two register stages: a bit of each 32-bit group, then the group.
  // the position within the group arrives one-hot from a register. the buffer and pass
  // select only the nine group bits, which keeps their fan-out low.
  localparam int NUM_GROUPS = (NUM_PRB + 31) / 32;

  logic [NUM_GROUPS-1:0] group_bit [4];
  logic [NUM_GROUPS-1:0] group_bit_q;
  logic [3:0]            look_group_q;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_bit[0][g] = 1'b0;
      group_bit[1][g] = 1'b0;
      group_bit[2][g] = 1'b0;
      group_bit[3][g] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (32 * g + i < NUM_PRB) begin
          group_bit[0][g] = group_bit[0][g] | (written[0][(32 * g + i) % NUM_PRB] & look_offset[i]);
          group_bit[1][g] = group_bit[1][g] | (written[1][(32 * g + i) % NUM_PRB] & look_offset[i]);
          group_bit[2][g] = group_bit[2][g] | (repeated[0][(32 * g + i) % NUM_PRB] & look_offset[i]);
          group_bit[3][g] = group_bit[3][g] | (repeated[1][(32 * g + i) % NUM_PRB] & look_offset[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_bit_q  <= group_bit[{look_repeat, look_buffer}];
    look_group_q <= look_group;
    look_bit     <= (look_group_q < 4'(NUM_GROUPS)) ? group_bit_q[look_group_q] : 1'b0;
  end

endmodule
