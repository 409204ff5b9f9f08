module pdec_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [5:0]  lift,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        decode_done,
  input  logic        decode_pass,
  input  logic [3:0]  decode_iterations,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic        dec_pass,
  input  logic        dec_ready,
  output logic        cw_done,
  output logic [3:0]  cw_iters,
  output logic        cw_pass
);

  localparam int DEPTH = 10;

  logic       take;
  logic [3:0] words;
  logic [3:0] remaining;
  logic [3:0] skip;
  logic       move;
  logic       store_clk;

  assign take = dec_valid & dec_ready;
  assign cw_done = take & dec_last;
  assign words = 4'((10 * 9'(lift) + 31) >> 5);
  assign move = word_valid | (skip != 4'd0) | take;

  pdec_icg u_store_icg (
    .clk       (clk),
    .enable    (rst | move),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  // words enter at the far end, so a short block first moves up by the unused places
  logic [31:0] store [DEPTH];

  always_ff @(posedge store_clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      store[i] <= store[i+1];
    end
    store[DEPTH-1] <= word;
  end

  assign dec_data = store[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      dec_pass <= 1'b0;
      remaining <= '0;
      skip <= '0;
      cw_iters <= '0;
      cw_pass <= 1'b0;
    end else begin
      if (decode_done) begin
        skip <= 4'(DEPTH) - words;
        remaining <= words;
        dec_valid <= words == 4'(DEPTH);
        dec_last <= words == 4'd1;
        dec_pass <= decode_pass;
        cw_pass <= decode_pass;
        cw_iters <= decode_iterations;
      end
      if (skip != 4'd0) begin
        skip <= skip - 4'd1;
        dec_valid <= skip == 4'd1;
      end
      if (take) begin
        remaining <= remaining - 4'd1;
        dec_last <= remaining == 4'd2;
        dec_valid <= !dec_last;
      end
    end
  end

endmodule
