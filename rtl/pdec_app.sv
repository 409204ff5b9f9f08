module pdec_app (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic         write_enable_next,
  input  logic [5:0]   write_address_next,
  input  logic [255:0] write_data_next
);

  logic         write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic [255:0] macro_data;
  logic         read_taken;
  logic         write_clk;
  logic         read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_enable_next;
    end
    read_taken <= read_enable;
  end

  // write word staged only for a write, read word taken only after a read
  pdec_icg u_write_icg (
    .clk       (clk),
    .enable    (write_enable_next),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  pdec_icg u_read_icg (
    .clk       (clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_address_next;
    write_data <= write_data_next;
  end

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  pdec_ram_app u_app0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  pdec_ram_app u_app1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  pdec_ram_app u_app2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[191:128]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128])
  );

  pdec_ram_app u_app3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[255:192]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192])
  );

endmodule
