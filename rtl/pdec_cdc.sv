module pdec_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         snap_req,
  output logic         snap_landed,
  input  logic [63:0]  stat_word,
  output logic [3:0]   cfg_max_iter,
  output logic [8:0]   cfg_trs_len,
  output logic [3:0]   cfg_freq_kp,
  output logic [3:0]   cfg_freq_ki,
  output logic [3:0]   cfg_time_k,
  output logic [30:0]  cfg_cinit0,
  output logic [30:0]  cfg_cinit1,
  output logic [30:0]  cfg_cinit2,
  output logic [30:0]  cfg_cinit3,
  output logic [15:0]  ctx_freq,
  output logic [15:0]  ctx_time,

  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic [180:0] ring_cfg,
  output logic [63:0]  ring_status
);

  localparam logic [180:0] CFG_DEFAULT = {16'h0000, 16'h0000, 124'd0, 4'h3, 4'h5, 4'h2, 9'h0FF, 4'hA};

  // synchronizers into the core
  logic down_echo;
  logic cfg_ack;
  logic stat_ack;
  logic down_echo_core;
  logic cfg_ack_core;
  logic stat_ack_core;
  logic ring_down_core;

  pdec_sync #(.STAGES(3)) u_echo_sync (.clk(clk), .d(down_echo), .q(down_echo_core));
  pdec_sync #(.STAGES(3)) u_cfg_ack_sync (.clk(clk), .d(cfg_ack), .q(cfg_ack_core));
  pdec_sync #(.STAGES(3)) u_stat_ack_sync (.clk(clk), .d(stat_ack), .q(stat_ack_core));
  pdec_sync #(.STAGES(3)) u_ring_down_sync (.clk(clk), .d(ring_rst), .q(ring_down_core));

  // synchronizers into the ring
  logic core_down;
  logic cfg_req;
  logic stat_req;
  logic core_down_ring;
  logic cfg_req_ring;
  logic stat_req_ring;

  pdec_sync #(.STAGES(2)) u_down_sync (.clk(ring_clk), .d(core_down), .q(core_down_ring));
  pdec_sync #(.STAGES(2)) u_cfg_req_sync (.clk(ring_clk), .d(cfg_req), .q(cfg_req_ring));
  pdec_sync #(.STAGES(2)) u_stat_req_sync (.clk(ring_clk), .d(stat_req), .q(stat_req_ring));

  // core reset handshake
  // A core reset can be shorter than one ring cycle, so it is held in
  // core_down until the ring echoes it back. Both handshakes restart only
  // after the echo has dropped again.
  logic link_up;

  always_ff @(posedge clk) begin
    if (rst)
      core_down <= 1'b1;
    else if (down_echo_core)
      core_down <= 1'b0;
  end

  assign link_up = !core_down && !down_echo_core;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      down_echo <= 1'b0;
    else
      down_echo <= core_down_ring;
  end

  // configuration snapshot, core side
  logic         cfg_take;
  logic [180:0] cfg_held;
  logic [180:0] core_cfg;

  assign cfg_take    = cfg_req && cfg_ack_core;
  assign snap_landed = cfg_take;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_req <= 1'b0;
    else if (cfg_take || ring_down_core)
      cfg_req <= 1'b0;
    else if (snap_req && link_up && !cfg_ack_core)
      cfg_req <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      core_cfg <= CFG_DEFAULT;
    else if (cfg_take)
      core_cfg <= cfg_held;
  end

  assign {ctx_time, ctx_freq, cfg_cinit3, cfg_cinit2, cfg_cinit1, cfg_cinit0,
          cfg_time_k, cfg_freq_ki, cfg_freq_kp, cfg_trs_len, cfg_max_iter} = core_cfg;

  // configuration snapshot, ring side
  // The held word has no reset. A ring reset must not change it while the
  // core may still be taking it.
  logic cfg_copy;

  assign cfg_copy = cfg_req_ring && !cfg_ack && !core_down_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_down_ring)
      cfg_ack <= 1'b0;
    else if (cfg_copy)
      cfg_ack <= 1'b1;
    else if (!cfg_req_ring)
      cfg_ack <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst && cfg_copy)
      cfg_held <= ring_cfg;
  end

  // status, core side
  // The held word has no reset either, and it is captured again only once
  // the ring has dropped its acknowledge.
  logic        stat_free;
  logic [63:0] stat_held;

  assign stat_free = link_up && !ring_down_core && !stat_req && !stat_ack_core;

  always_ff @(posedge clk) begin
    if (rst)
      stat_req <= 1'b0;
    else if ((stat_req && stat_ack_core) || ring_down_core)
      stat_req <= 1'b0;
    else if (stat_free)
      stat_req <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && stat_free)
      stat_held <= stat_word;
  end

  // status, ring side
  logic stat_load;

  assign stat_load = stat_req_ring && !stat_ack && !core_down_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_down_ring)
      stat_ack <= 1'b0;
    else if (stat_load)
      stat_ack <= 1'b1;
    else if (!stat_req_ring)
      stat_ack <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_status <= 64'd0;
    else if (stat_load)
      ring_status <= stat_held;
  end

endmodule
