// codeword in the block, from the cycle after its last LLR beat to its last decoded word
module decode_window_monitor (
  input logic       clk,
  input logic       rst,
  input logic       llr_valid,
  input logic       llr_ready,
  input logic       dec_valid,
  input logic       dec_ready,
  input logic       dec_last,
  input logic       seq_start,
  input logic       seq_ready,
  input logic       seq_restore,
  input logic [5:0] lift
);

  bit     in_block = 1'b0;
  int     block_lift = 0;
  bit     loading = 1'b0;
  bit     lift_known = 1'b0;
  int     load_lift = 0;
  int     beats = 0;
  bit     cut = 1'b0;
  bit     cutting;
  bit     was_loading;
  longint idle_cycles = 0;
  longint blocks [64];
  longint block_cycles [64];

  initial
    for (int z = 0; z < 64; z++) begin
      blocks[z] = 0;
      block_cycles[z] = 0;
    end

  // The loader holds the lifting size from the first beat on, so it is read
  // one cycle later, before the second beat can come.
  // A start with restore drops, in the next cycle, a codeword that was loading
  // before it and did not end with it, together with a beat taken in that cycle.
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      in_block = 1'b0;
      loading = 1'b0;
      cut = 1'b0;
    end else begin
      cutting = cut;
      cut = 1'b0;
      if (cutting)
        loading = 1'b0;
      if (loading && !lift_known) begin
        load_lift = int'(lift);
        lift_known = 1'b1;
      end
      if (in_block && dec_valid === 1'b1 && dec_ready === 1'b1 && dec_last === 1'b1)
        in_block = 1'b0;
      was_loading = loading;
      if (llr_valid === 1'b1 && llr_ready === 1'b1 && !cutting) begin
        if (!loading) begin
          loading = 1'b1;
          lift_known = 1'b0;
          beats = 0;
        end
        beats++;
        if (lift_known && beats == (50 * load_lift + 15) / 16) begin
          loading = 1'b0;
          in_block = 1'b1;
          block_lift = load_lift;
          blocks[block_lift]++;
        end
      end
      if (seq_start === 1'b1 && seq_ready === 1'b1 && seq_restore === 1'b1)
        cut = was_loading && loading;
    end
  end

  always @(negedge clk)
    if (in_block)
      block_cycles[block_lift]++;
    else if (rst === 1'b0)
      idle_cycles++;

  final begin
    string counts = "";
    for (int z = 0; z < 64; z++)
      if (blocks[z] != 0)
        counts = {counts, $sformatf(" blocks%0d %0d cycles%0d %0d", z, blocks[z], z, block_cycles[z])};
    $display("HELD window %m idle %0d%s", idle_cycles, counts);
  end

endmodule

// edges of a gated clock in reset, with no codeword in the block, and by lifting size
module stopped_clock_monitor #(
  parameter string GATE = "main"
) (
  input logic clk,
  input logic rst,
  input logic gated_clk
);

  longint edges = 0;
  longint edges_before = 0;
  longint reset_edges = 0;
  longint idle_edges = 0;
  longint lift_edges [64];
  bit     armed = 1'b0;
  bit     cycle_reset = 1'b1;
  bit     cycle_in_block = 1'b0;
  int     cycle_lift = 0;
  int     shown = 0;

  initial
    for (int z = 0; z < 64; z++)
      lift_edges[z] = 0;

  always @(posedge gated_clk)
    edges++;

  // An edge is judged at the next falling edge of clk against the cycle before
  // it, whose enable the gate latched. The registers start from random values,
  // so nothing counts before the first reset.
  always @(negedge clk) begin
    longint count;
    count = edges - edges_before;
    if (armed && count != 0) begin
      if (cycle_reset) begin
        reset_edges += count;
      end else if (!cycle_in_block) begin
        idle_edges += count;
        if (shown++ < 3)
          $display("HELD event %m: %s clock edge at %0t with no codeword in the block", GATE, $time);
      end else begin
        lift_edges[cycle_lift] += count;
      end
    end
    edges_before = edges;
    if (rst === 1'b1)
      armed = 1'b1;
    cycle_reset = rst !== 1'b0;
    cycle_in_block = decode_window.in_block;
    cycle_lift = decode_window.block_lift;
  end

  final begin
    string counts = "";
    for (int z = 0; z < 64; z++)
      if (lift_edges[z] != 0)
        counts = {counts, $sformatf(" lift%0d %0d", z, lift_edges[z])};
    $display("HELD clock %m gate %s edges %0d reset %0d idle %0d%s", GATE, edges, reset_edges, idle_edges, counts);
  end

endmodule

// status crossing: the held word changes, and the request rises, only with
// request and acknowledge both low
module status_crossing_monitor (
  input logic        clk,
  input logic        rst,
  input logic        ring_rst,
  input logic        request,
  input logic        acknowledge,
  input logic [63:0] held
);

  longint      changes = 0;
  longint      requests = 0;
  longint      changed_busy = 0;
  longint      raised_busy = 0;
  bit          seen_rst = 1'b0;
  bit          seen_ring_rst = 1'b0;
  bit          armed = 1'b0;
  logic [63:0] held_before;
  bit          request_before = 1'b0;
  bit          acknowledge_before = 1'b0;
  int          shown = 0;

  always @(negedge clk) begin
    if (armed) begin
      if (held !== held_before) begin
        changes++;
        if (request_before || acknowledge_before) begin
          changed_busy++;
          if (shown++ < 3)
            $display("HELD event %m: held status word changed at %0t with request %0b and acknowledge %0b",
                     $time, request_before, acknowledge_before);
        end
      end
      if (request === 1'b1 && !request_before) begin
        requests++;
        if (acknowledge_before) begin
          raised_busy++;
          if (shown++ < 3)
            $display("HELD event %m: status request raised at %0t with the acknowledge still high", $time);
        end
      end
    end
    if (rst === 1'b1)
      seen_rst = 1'b1;
    if (ring_rst === 1'b1)
      seen_ring_rst = 1'b1;
    armed = seen_rst && seen_ring_rst;
    held_before = held;
    request_before = request === 1'b1;
    acknowledge_before = acknowledge === 1'b1;
  end

  final
    $display("HELD crossing %m changes %0d requests %0d changed_busy %0d raised_busy %0d",
             changes, requests, changed_busy, raised_busy);

endmodule

// loader assembly: a lane changes only when the chunk in the last stage covers it
module assembly_monitor #(
  parameter int LANES = 32
) (
  input logic       clk,
  input logic       rst,
  input logic       valid,
  input logic [4:0] pointer,
  input logic [5:0] current_end,
  input logic [4:0] next_end,
  input logic [5:0] assembly [LANES]
);

  longint     changes = 0;
  longint     outside = 0;
  longint     lane_outside [LANES];
  logic [5:0] assembly_before [LANES];
  bit         covered [LANES];
  bit         armed = 1'b0;
  int         shown = 0;

  initial
    for (int k = 0; k < LANES; k++) begin
      lane_outside[k] = 0;
      covered[k] = 1'b0;
    end

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (armed && assembly[k] !== assembly_before[k]) begin
        changes++;
        if (!covered[k]) begin
          outside++;
          lane_outside[k]++;
          if (shown++ < 3)
            $display("HELD event %m: assembly lane %0d changed at %0t outside its chunk", k, $time);
        end
      end
      assembly_before[k] = assembly[k];
      covered[k] = valid === 1'b1
                   && ((k >= int'(pointer) && k < int'(current_end)) || k < int'(next_end));
    end
    if (rst === 1'b1)
      armed = 1'b1;
  end

  final begin
    string counts = "";
    for (int k = 0; k < LANES; k++)
      if (lane_outside[k] != 0)
        counts = {counts, $sformatf(" lane%0d %0d", k, lane_outside[k])};
    $display("HELD assembly %m changes %0d outside %0d%s", changes, outside, counts);
  end

endmodule

// descrambler stage 1: every field changes only with an accepted beat
module beat_stage_monitor (
  input logic       clk,
  input logic       rst,
  input logic       accept,
  input logic       first,
  input logic       last,
  input logic       read,
  input logic [7:0] index,
  input logic       single,
  input logic [1:0] symbol,
  input logic [2:0] bank,
  input logic       frequency,
  input logic       clean
);

  localparam int FIELDS = 9;
  localparam string NAMES [FIELDS] = '{"first", "last", "read", "index", "single", "symbol", "bank",
                                       "frequency", "clean"};

  longint loads = 0;
  longint changes = 0;
  longint outside = 0;
  longint field_outside [FIELDS];
  logic [7:0] values [FIELDS];
  logic [7:0] values_before [FIELDS];
  bit     accepted = 1'b0;
  bit     armed = 1'b0;
  int     shown = 0;

  initial
    for (int f = 0; f < FIELDS; f++)
      field_outside[f] = 0;

  always @(negedge clk) begin
    values = '{8'(first), 8'(last), 8'(read), index, 8'(single), 8'(symbol), 8'(bank), 8'(frequency), 8'(clean)};
    if (armed) begin
      if (accepted)
        loads++;
      for (int f = 0; f < FIELDS; f++)
        if (values[f] !== values_before[f]) begin
          changes++;
          if (!accepted) begin
            outside++;
            field_outside[f]++;
            if (shown++ < 3)
              $display("HELD event %m: stage 1 %s changed at %0t without an accepted beat", NAMES[f], $time);
          end
        end
    end
    values_before = values;
    accepted = accept === 1'b1;
    if (rst === 1'b1)
      armed = 1'b1;
  end

  final begin
    string counts = "";
    for (int f = 0; f < FIELDS; f++)
      if (field_outside[f] != 0)
        counts = {counts, $sformatf(" %s %0d", NAMES[f], field_outside[f])};
    $display("HELD stage %m loads %0d changes %0d outside %0d%s", loads, changes, outside, counts);
  end

endmodule

bind pdec decode_window_monitor decode_window (
  .clk(clk), .rst(rst), .llr_valid(llr_valid), .llr_ready(llr_ready),
  .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_last(dec_last), .seq_start(seq_start), .seq_ready(seq_ready),
  .seq_restore(seq_restore), .lift(dec_lift));
bind pdec_lane stopped_clock_monitor #(.GATE("main")) main_clock_monitor (.clk(clk), .rst(rst), .gated_clk(main_clk));
bind pdec_lane stopped_clock_monitor #(.GATE("push")) push_clock_monitor (.clk(clk), .rst(rst), .gated_clk(push_clk));
bind pdec_lane stopped_clock_monitor #(.GATE("final")) final_clock_monitor (.clk(clk), .rst(rst), .gated_clk(final_clk));
bind pdec_check stopped_clock_monitor #(.GATE("check")) check_clock_monitor (.clk(clk), .rst(rst), .gated_clk(check_clk));
bind pdec_cdc status_crossing_monitor status_monitor (
  .clk(clk), .rst(rst), .ring_rst(ring_rst), .request(stat_req), .acknowledge(stat_ack), .held(stat_held));
bind pdec_ldr assembly_monitor #(.LANES(LANES)) assembly_hold_monitor (
  .clk(clk), .rst(rst), .valid(chunk_stage[2].valid), .pointer(chunk_stage[2].pointer),
  .current_end(chunk_stage[2].current_end), .next_end(chunk_stage[2].next_end), .assembly(assembly));
bind pdec_trs_desc beat_stage_monitor stage_hold_monitor (
  .clk(clk), .rst(rst), .accept(accept), .first(s1_first), .last(s1_last), .read(s1_read), .index(s1_index),
  .single(s1_single), .symbol(s1_symbol), .bank(symbol_bank), .frequency(symbol_frequency), .clean(symbol_clean));
