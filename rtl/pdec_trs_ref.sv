module pdec_trs_ref (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_symbol_last,
  input  logic        beat_read,
  input  logic [7:0]  beat_index,
  input  logic [31:0] beat_data,
  output logic [63:0] ref_word
);

  logic        gated_clk;
  logic        clock_enable;
  logic        region;
  logic        read_request;
  logic        write_request;
  logic        write_pending;
  logic        read_issued;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_address;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  pdec_icg u_icg (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign clock_enable = rst | beat_valid | mem_enable | write_pending | read_issued;

  // one read and one write for every word of four subcarriers
  assign read_request = beat_valid & beat_read & !beat_index[0];
  assign write_request = beat_valid & (beat_index[0] | beat_symbol_last);

  // a word finished by an even beat collides with its own read; the write then goes in the
  // stall cycle that follows, at the read address with the region bit flipped
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      region <= 1'b0;
      write_pending <= 1'b0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      if (beat_valid & beat_symbol_last)
        region <= !region;
      write_pending <= read_request & write_request;
      mem_enable <= read_request | write_request | write_pending;
      mem_write <= !read_request & (write_request | write_pending);
      read_issued <= mem_enable & !mem_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_request)
      mem_address <= {!region, beat_index[7:1]};
    else if (write_pending)
      mem_address <= {!mem_address[7], mem_address[6:0]};
    else if (write_request)
      mem_address <= {region, beat_index[7:1]};
  end

  // subcarriers past the end of a symbol are written as zero
  always_ff @(posedge gated_clk) begin
    if (beat_valid & !beat_index[0])
      mem_wdata[31:0] <= beat_data;
    if (beat_valid & beat_index[0])
      mem_wdata[63:32] <= beat_data;
    else if (beat_valid & beat_symbol_last)
      mem_wdata[63:32] <= 32'd0;
  end

  pdec_ram_ref u_ref (
    .clk     (gated_clk),
    .enable  (mem_enable),
    .write   (mem_write),
    .address (mem_address),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

  always_ff @(posedge gated_clk) begin
    if (read_issued)
      ref_word <= mem_rdata;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(write_pending & (read_request | write_request)))
        else $error("reference store: write still waiting when the next access arrives");
  end
`endif

endmodule
