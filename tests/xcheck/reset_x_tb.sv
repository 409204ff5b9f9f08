`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int RING_CHECK_CYCLES = 8;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [95:0]  llr_data = '0;
  logic         llr_valid = 1'b0;
  logic         llr_last = 1'b0;
  logic         llr_ready;
  logic [47:0]  trs_data = '0;
  logic         trs_valid = 1'b0;
  logic         trs_first = 1'b0;
  logic         trs_last = 1'b0;
  logic         trs_ready;
  logic         seq_start = 1'b0;
  logic [5:0]   seq_lift = 6'd32;
  logic         seq_restore = 1'b0;
  logic         seq_ready;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_pass;
  logic         dec_ready = 1'b0;
  logic [15:0]  corr_freq;
  logic [15:0]  corr_time;
  logic         corr_valid;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .trs_data       (trs_data),
    .trs_valid      (trs_valid),
    .trs_first      (trs_first),
    .trs_last       (trs_last),
    .trs_ready      (trs_ready),
    .seq_start      (seq_start),
    .seq_lift       (seq_lift),
    .seq_restore    (seq_restore),
    .seq_ready      (seq_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_pass       (dec_pass),
    .dec_ready      (dec_ready),
    .corr_freq      (corr_freq),
    .corr_time      (corr_time),
    .corr_valid     (corr_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks at unrelated phases
  initial begin
    #470;
    forever begin
      clk = 1'b1;
      #470;
      clk = 1'b0;
      #471;
    end
  end

  initial begin
    #3217;
    forever begin
      ring_clk = 1'b1;
      #5000;
      ring_clk = 1'b0;
      #5000;
    end
  end

  // control outputs
  logic [7:0] core_controls;
  logic [1:0] ring_controls;
  string      core_names [8] = '{"llr_ready", "trs_ready", "seq_ready", "dec_valid", "dec_last",
                                 "dec_pass", "corr_valid", "pt_out_valid"};
  string      ring_names [2] = '{"ring_in_ready", "ring_out_valid"};

  assign core_controls = {pt_out_valid, corr_valid, dec_pass, dec_last, dec_valid,
                          seq_ready, trs_ready, llr_ready};
  assign ring_controls = {ring_out_valid, ring_in_ready};

  int samples = 0;
  int unknown = 0;

  task automatic sample_core();
    samples++;
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(core_controls[i])) begin
        unknown++;
        $display("XCHECK unknown %s = %b at %0t ps", core_names[i], core_controls[i], $time);
      end
    end
    // fail_seen reaches no control output, so the register itself is sampled
    if ($isunknown(dut.u_seq.fail_seen)) begin
      unknown++;
      $display("XCHECK unknown fail_seen = %b at %0t ps", dut.u_seq.fail_seen, $time);
    end
  endtask

  task automatic sample_ring();
    samples++;
    for (int i = 0; i < 2; i++) begin
      if ($isunknown(ring_controls[i])) begin
        unknown++;
        $display("XCHECK unknown %s = %b at %0t ps", ring_names[i], ring_controls[i], $time);
      end
    end
  endtask

  // both resets from the start, each for eight cycles of its own clock
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #200;
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #2000;
        ring_rst_n = 1'b1;
      end
    join

    // the synchronizers release three core and two ring cycles after the pins
    repeat (4) @(posedge clk);
    fork
      repeat (CORE_CHECK_CYCLES) begin
        @(negedge clk);
        sample_core();
      end
      begin
        repeat (3) @(posedge ring_clk);
        repeat (RING_CHECK_CYCLES) begin
          @(negedge ring_clk);
          sample_ring();
        end
      end
    join

    $display("XCHECK done: %0d samples, %0d unknown", samples, unknown);
    $finish;
  end

endmodule
