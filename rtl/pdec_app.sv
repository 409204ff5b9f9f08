module pdec_app (
  input  logic         clk,
  input  logic         rst,
  input  logic         path_clk,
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

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge path_clk) begin
    write_address <= write_address_next;
    write_data <= write_data_next;
    read_data <= macro_data;
  end

  pdec_ram_app u_app0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  pdec_ram_app u_app1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  pdec_ram_app u_app2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[191:128]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128])
  );

  pdec_ram_app u_app3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[255:192]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192])
  );

endmodule
