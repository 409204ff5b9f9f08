module pdec_check #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [5:0]         lift,
  input  logic               decoding,
  input  logic               iteration_start,
  input  logic [LANES-1:0]   lane_fail,
  input  logic               scan_valid,
  input  logic               scan_last,
  input  logic [LANES*8-1:0] app_data,
  output logic               word_valid,
  output logic [31:0]        word,
  output logic               check_done,
  output logic               check_pass
);

  logic check_clk;

  pdec_icg u_check_icg (
    .clk       (clk),
    .enable    (rst | decoding),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  // syndrome over the iteration's check reads
  logic fail_seen;
  logic failed;

  always_ff @(posedge check_clk) begin
    if (rst) begin
      fail_seen <= 1'b0;
      failed <= 1'b0;
    end else begin
      fail_seen <= |lane_fail;
      failed <= !iteration_start & (failed | fail_seen);
    end
  end

  // hard decisions of columns 0 to 9 packed into 32-bit words
  logic [LANES-1:0] hard;
  logic [63:0]      placed;
  logic [6:0]       filled;
  logic [4:0]       fill;
  logic [31:0]      held;
  logic             flush;
  logic             word_last;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      hard[k] = app_data[8*k+7];
    end
  end

  assign placed = ({32'd0, hard} << fill) | {32'd0, held};
  assign filled = 7'(fill) + 7'(lift);

  always_ff @(posedge check_clk) begin
    if (rst || iteration_start) begin
      fill <= '0;
      held <= '0;
      flush <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      flush <= 1'b0;
      if (scan_valid) begin
        if (filled >= 7'd32) begin
          word <= placed[31:0];
          word_valid <= 1'b1;
          word_last <= scan_last && filled == 7'd32;
          held <= placed[63:32];
          fill <= 5'(filled - 7'd32);
          flush <= scan_last && filled != 7'd32;
        end else begin
          held <= placed[31:0];
          fill <= 5'(filled);
          flush <= scan_last;
        end
      end else if (flush) begin
        word <= held;
        word_valid <= 1'b1;
        word_last <= 1'b1;
        held <= '0;
        fill <= '0;
      end
    end
  end

  // crc of the words, with zeros after the block, which leaves a zero remainder zero
  logic [15:0] crc;
  logic [15:0] crc_next;

  always_comb begin
    crc_next = crc;
    for (int i = 0; i < 32; i++) begin
      if (crc_next[15] ^ word[i]) begin
        crc_next = {crc_next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc_next = {crc_next[14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge check_clk) begin
    if (rst || iteration_start) begin
      crc <= '0;
      check_done <= 1'b0;
      check_pass <= 1'b0;
    end else begin
      check_done <= word_valid && word_last;
      check_pass <= !failed && crc_next == 16'd0;
      if (word_valid) begin
        crc <= crc_next;
      end
    end
  end

endmodule
