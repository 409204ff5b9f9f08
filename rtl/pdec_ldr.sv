module pdec_ldr #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [95:0]        llr_data,
  input  logic               llr_valid,
  input  logic               llr_last,
  output logic               llr_ready,
  input  logic               llr_hold,
  input  logic               restore_taken,
  input  logic [5:0]         cur_lift,
  input  logic [3:0]         cfg_max_iter,
  input  logic               cw_done,
  output logic [5:0]         lift,
  output logic [3:0]         max_iter,
  output logic               len_err,
  output logic               load_active,
  output logic               load_done,
  output logic [4:0]         load_rotate,
  input  logic [LANES*8-1:0] lane_data,
  output logic [LANES*8-1:0] shift_data,
  input  logic [LANES*8-1:0] shift_result,
  input  logic               decode_write,
  input  logic [5:0]         decode_column,
  output logic               write_enable,
  output logic [5:0]         write_address,
  output logic [LANES*8-1:0] write_data
);

  localparam int BEAT = 16;
  localparam int LAST_COLUMN = 51;

  typedef struct packed {
    logic       valid;
    logic       write;
    logic [4:0] pointer;
    logic [5:0] current_end;
    logic [4:0] next_end;
    logic [5:0] column;
  } chunk_t;

  logic       take;
  logic       ready;
  logic       accepting;
  logic       receiving;
  logic       busy;
  logic       taken;
  logic       restart;
  logic [6:0] beats;
  logic [6:0] total;
  logic       last_beat;
  logic [1:0] zero_count;
  logic [1:0] flush;
  logic       restore_cut;
  logic       abandon;
  logic       load_write;
  logic       zero_write;
  chunk_t     chunk_stage [3];

  assign take = llr_valid & llr_ready;
  // In the cycle of an abandon the port is open whatever the beat gap, so that a beat
  // of the dropped codeword that waits there leaves with it.
  assign llr_ready = (ready | abandon) & !rst & !llr_hold;
  assign last_beat = receiving && beats + 7'(taken) == total - 7'd1;
  assign load_active = busy | (zero_count != 2'd0) | (flush != 2'd0);

  // A restoring start drops a codeword that began before it and has not had its
  // last beat, in the cycle after the start, with the beat taken in that cycle.
  assign abandon = restore_cut & receiving & accepting;

  logic load_clk;

  pdec_icg u_load_icg (
    .clk       (clk),
    .enable    (rst | load_active),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  // the beat register follows the port while ready, on the free-running clock, so that no port is sampled behind a clock gate
  logic [95:0] beat;

  always_ff @(posedge clk) begin
    if (ready) begin
      beat <= llr_data;
    end
  end

  // chunks of at most one lifting size, so that the rotation never folds a beat onto itself
  logic       beat_valid;
  logic [4:0] offset;
  logic [4:0] pointer;
  logic [5:0] column;
  logic [4:0] count;
  logic [5:0] reach;
  logic       complete;
  logic [4:0] pointer_next;
  logic [4:0] offset_next;
  logic       beat_done;

  assign count = (6'(BEAT) - 6'(offset) < lift) ? 5'(BEAT - offset) : 5'(lift);
  assign reach = 6'(pointer) + 6'(count);
  assign complete = reach >= lift;
  assign pointer_next = complete ? 5'(reach - lift) : 5'(reach);
  assign offset_next = offset + count;
  assign beat_done = offset_next >= 5'(BEAT);
  assign load_rotate = (pointer == 5'd0) ? 5'd0 : 5'(lift - 6'(pointer));

  // codeword framing, with the ports late in the cycle only selecting between prepared values
  logic       staying;
  logic [4:0] offset_staying;
  logic       ready_staying;
  logic       ready_taking;

  assign staying = beat_valid && !beat_done;
  assign offset_staying = staying ? offset_next : 5'd0;
  assign ready_staying = accepting && (!staying || 6'(offset_staying) + lift >= 6'(BEAT));
  assign ready_taking = !last_beat && (receiving ? lift : cur_lift) >= 6'(BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
      accepting <= 1'b1;
      receiving <= 1'b0;
      busy <= 1'b0;
      beat_valid <= 1'b0;
      offset <= '0;
      pointer <= '0;
      column <= 6'd2;
      taken <= 1'b0;
      restart <= 1'b0;
      beats <= '0;
      zero_count <= 2'd2;
      flush <= 2'd0;
      restore_cut <= 1'b0;
      len_err <= 1'b0;
      load_done <= 1'b0;
      lift <= 6'd32;
      max_iter <= 4'd1;
      total <= 7'd100;
    end else begin
      ready <= cw_done || (take ? ready_taking : ready_staying);
      accepting <= cw_done || (accepting && !(take && last_beat));
      beat_valid <= take || staying;
      offset <= take ? 5'd0 : offset_staying;
      len_err <= take && (llr_last != last_beat);
      taken <= take;
      beats <= beats + 7'(taken);
      total <= 7'((50 * 12'(lift) + 15) >> 4);
      if (take) begin
        receiving <= 1'b1;
        busy <= 1'b1;
      end
      if (!receiving) begin
        lift <= cur_lift;
        max_iter <= cfg_max_iter;
      end
      if (beat_valid) begin
        pointer <= pointer_next;
        column <= column + 6'(complete);
      end
      load_done <= 1'b0;
      if (load_write && chunk_stage[2].column == 6'(LAST_COLUMN)) begin
        load_done <= 1'b1;
        busy <= 1'b0;
      end
      if (zero_count != 2'd0 && !load_write) begin
        zero_count <= zero_count - 2'd1;
      end
      // the next codeword starts from the registered end of this one, off the path from dec_ready
      restart <= cw_done;
      if (cw_done) begin
        receiving <= 1'b0;
      end
      if (restart) begin
        beats <= '0;
        pointer <= '0;
        column <= 6'd2;
        zero_count <= 2'd2;
      end

      // a codeword whose first beat comes with the start is kept
      restore_cut <= restore_taken & !(take & !receiving);

      // the port stays low until the chunk stages hold no beat of the dropped codeword
      if (flush != 2'd0) begin
        flush <= flush - 2'd1;
        ready <= flush == 2'd1;
      end
      if (abandon) begin
        ready <= 1'b0;
        accepting <= 1'b1;
        receiving <= 1'b0;
        busy <= 1'b0;
        beat_valid <= 1'b0;
        offset <= '0;
        taken <= 1'b0;
        beats <= '0;
        pointer <= '0;
        column <= 6'd2;
        zero_count <= 2'd2;
        flush <= 2'd3;
        len_err <= 1'b1;
      end
    end
  end

  // chunk into lanes 0 to 15 of the reverse shift
  logic [5:0] spread [5][BEAT];
  logic [5:0] chunk [BEAT];

  always_comb begin
    for (int i = 0; i < BEAT; i++) begin
      spread[0][i] = beat[6*i +: 6];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < BEAT; i++) begin
        if (!offset[level]) begin
          spread[level+1][i] = spread[level][i];
        end else if (i + (1 << level) < BEAT) begin
          spread[level+1][i] = spread[level][i + (1 << level)];
        end else begin
          spread[level+1][i] = 6'd0;
        end
      end
    end
  end

  always_ff @(posedge load_clk) begin
    for (int i = 0; i < BEAT; i++) begin
      chunk[i] <= spread[4][i];
    end
    chunk_stage[0].valid <= beat_valid;
    chunk_stage[0].write <= complete && column <= 6'(LAST_COLUMN);
    chunk_stage[0].pointer <= pointer;
    chunk_stage[0].current_end <= complete ? lift : reach;
    chunk_stage[0].next_end <= complete ? pointer_next : 5'd0;
    chunk_stage[0].column <= column;
    chunk_stage[1] <= chunk_stage[0];
    chunk_stage[2] <= chunk_stage[1];
  end

  always_comb begin
    shift_data = lane_data;
    if (load_active) begin
      for (int i = 0; i < BEAT; i++) begin
        shift_data[8*i +: 8] = {{2{chunk[i][5]}}, chunk[i]};
      end
    end
  end

  // column assembly behind the reverse shift
  logic [5:0] assembly [LANES];
  logic [LANES-1:0] written;
  logic [LANES-1:0] from_assembly;

  assign load_write = busy && chunk_stage[2].valid && chunk_stage[2].write;
  assign zero_write = zero_count != 2'd0 && !load_write;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      written[k] = chunk_stage[2].valid && ((k >= chunk_stage[2].pointer && k < chunk_stage[2].current_end) || k < chunk_stage[2].next_end);
      from_assembly[k] = load_write && k < chunk_stage[2].pointer;
    end
  end

  always_ff @(posedge load_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (written[k]) begin
        assembly[k] <= shift_result[8*k +: 6];
      end
    end
  end

  // APP write port, shared with the decoder's write-back
  always_comb begin
    write_enable = load_write | zero_write | decode_write;
    if (load_write) begin
      write_address = chunk_stage[2].column;
    end else if (zero_write) begin
      write_address = (zero_count == 2'd2) ? 6'd0 : 6'd1;
    end else begin
      write_address = decode_column;
    end
    for (int k = 0; k < LANES; k++) begin
      if (from_assembly[k]) begin
        write_data[8*k +: 8] = {{2{assembly[k][5]}}, assembly[k]};
      end else if (zero_write) begin
        write_data[8*k +: 8] = 8'd0;
      end else begin
        write_data[8*k +: 8] = shift_result[8*k +: 8];
      end
    end
  end

endmodule
