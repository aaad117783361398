module sbr_layer_handover (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [383:0] head_data,
  input  logic [3:0]   head_sym,
  input  logic [8:0]   head_prb,
  input  logic [2:0]   head_offset,
  input  logic [6:0]   head_row,
  input  logic         head_rep,
  input  logic         head_eos,
  input  logic         head_marker,
  output logic         head_pop,

  input  logic [7:0]   queue_room,
  input  logic [1:0]   queue_drained,
  output logic [7:0]   queue_push,
  output logic [7:0]   queue_row  [8],
  output logic [127:0] queue_data [8],

  output logic         set_valid,
  output logic         set_buffer,
  output logic [8:0]   set_prb,
  output logic         set_repeat,

  input  logic         read_running,
  input  logic         read_buffer,
  input  logic         read_last_pass,
  input  logic [8:0]   read_prb,
  input  logic         read_release,

  output logic [1:0]   buffer_ready,
  output logic [1:0]   buffer_copy,
  output logic [1:0]   copy_ready,
  output logic [3:0]   buffer_sym [2]
);

  // write side
  logic fill_buffer;
  logic fill_open;
  logic fill_copy;
  logic copy_pending;

  // read side, per buffer
  logic [1:0] occupied;

  // head classification
  logic       new_symbol;
  logic       target;
  logic       is_data;
  logic       copy_next;
  logic       passed;
  logic       handover_ok;
  logic       room_ok;
  logic       accept;
  logic [7:0] bank_hit;
  logic [1:0] quad_select [8];
  logic [7:0] row_step;
  logic [6:0] head_row_next;

  assign new_symbol = !fill_open && !copy_pending;
  assign target     = new_symbol ? !fill_buffer : fill_buffer;
  assign is_data    = !head_marker && !copy_pending;
  assign copy_next  = (fill_copy && !new_symbol) || (is_data && head_rep);

  // quad k of PRB p goes to bank (3p + k + 4b) mod 8, one row further on when 3p + k wraps
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [2:0] local_bank;
      logic [2:0] distance;
      local_bank     = 3'(x) ^ {target, 2'b00};
      distance       = local_bank - head_offset;
      bank_hit[x]    = distance < 3'd3;
      quad_select[x] = distance[1:0];
      row_step[x]    = local_bank < head_offset;
    end
  end

  assign room_ok = &(~bank_hit | queue_room);

  // hand-over: the buffer's last pass must have read past the PRB
  assign passed      = read_running && (read_buffer == target) && read_last_pass && (read_prb > head_prb);
  assign handover_ok = !occupied[target] || passed;

  assign accept = copy_pending
               || ((!is_data || (room_ok && handover_ok)) && (!head_eos || !occupied[target]));

  assign head_pop = head_valid && accept;

  // queue and bitmap writes
  assign head_row_next = head_row + 7'd1;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      queue_push[x] = head_pop && is_data && bank_hit[x];
      queue_row[x]  = {target, row_step[x] ? head_row_next : head_row};
      case (quad_select[x])
        2'd0:    queue_data[x] = head_data[127:0];
        2'd1:    queue_data[x] = head_data[255:128];
        default: queue_data[x] = head_data[383:256];
      endcase
    end
  end

  assign set_valid  = head_pop && is_data;
  assign set_buffer = target;
  assign set_prb    = head_prb;
  assign set_repeat = head_rep;

  // symbol and buffer state
  logic [1:0] copy_flag;
  logic [1:0] copy_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer  <= 1'b1;
      fill_open    <= 1'b0;
      fill_copy    <= 1'b0;
      copy_pending <= 1'b0;
      occupied     <= '0;
      copy_flag    <= '0;
      copy_done    <= '0;
    end else begin
      if (read_release) begin
        occupied[read_buffer]  <= 1'b0;
        copy_flag[read_buffer] <= 1'b0;
        copy_done[read_buffer] <= 1'b0;
      end
      if (head_pop) begin
        if (copy_pending) begin
          // the copy symbol carries no data; its end starts the second pass
          if (head_eos) begin
            copy_pending           <= 1'b0;
            copy_done[fill_buffer] <= 1'b1;
          end
        end else begin
          fill_buffer <= target;
          fill_open   <= !head_eos;
          fill_copy   <= copy_next;
          if (head_eos) begin
            occupied[target]  <= 1'b1;
            copy_flag[target] <= copy_next;
            copy_pending      <= copy_next;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && !copy_pending && head_eos) begin
      buffer_sym[target] <= head_sym;
    end
  end

  assign buffer_ready = occupied & queue_drained;
  assign buffer_copy  = copy_flag;
  assign copy_ready   = copy_done;

endmodule
