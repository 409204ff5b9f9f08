`timescale 1ns/1ps

module pdec_idle_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic         llr_ready;
  logic         trs_ready;
  logic         seq_ready;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_pass;
  logic [15:0]  corr_freq;
  logic [15:0]  corr_time;
  logic         corr_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [8:0]   scan_out;

  // quiet ports, sinks ready
  pdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_in_data     (256'd0),
    .pt_in_valid    (1'b0),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .llr_data       (96'd0),
    .llr_valid      (1'b0),
    .llr_last       (1'b0),
    .llr_ready      (llr_ready),
    .trs_data       (48'd0),
    .trs_valid      (1'b0),
    .trs_first      (1'b0),
    .trs_last       (1'b0),
    .trs_ready      (trs_ready),
    .seq_start      (1'b0),
    .seq_lift       (6'd32),
    .seq_restore    (1'b0),
    .seq_ready      (seq_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_pass       (dec_pass),
    .dec_ready      (1'b1),
    .corr_freq      (corr_freq),
    .corr_time      (corr_time),
    .corr_valid     (corr_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // clocks
  // clk runs at the grade's period (+period_ns, 941 ps by default), high for
  // the shorter half of an odd number of ps. The ring clock starts 1.3 ns
  // late, at a phase unrelated to clk.
  real period_ns = 0.941;
  int  period_ps;
  int  high_ps;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // resets, then the window
  int settle = 400;
  int window = 2000;
  string vcd = "idle.vcd";
  realtime start;

  initial begin
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("vcd=%s", vcd));

    repeat (9) @(posedge ring_clk);
    #2.0 ring_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #0.3 rst_n = 1'b1;

    repeat (settle) @(posedge clk);
    if (seq_ready !== 1'b1 || llr_ready !== 1'b1) begin
      $display("IDLE FAIL: readies low %0d cycles after reset, the snapshot has not landed", settle);
      $fatal(1);
    end

    #0.2;
    start = $realtime;
    $dumpfile(vcd);
    $dumpvars(1, dut);
    repeat (window) @(posedge clk);
    #0.2;
    $dumpflush;
    $display("IDLE WINDOW %0.3f %0.3f ns", start, $realtime);
    $display("IDLE PASS");
    $finish;
  end

endmodule
