module pdec_msg (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [5:0]   read_layer,
  input  logic         write_request,
  input  logic [5:0]   write_layer,
  input  logic [767:0] write_data,
  output logic [767:0] read_data
);

  // The layer schedule never asks for a message read and a message write in one
  // cycle (asserted below), so the port takes whichever comes.
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [767:0] macro_data;
  logic         read_taken;
  logic         read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= read_request | write_request;
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    address <= read_request ? read_layer : write_layer;
  end

  // read word taken only in the cycle after a read
  always_ff @(posedge clk) begin
    read_taken <= chip_enable && !write_enable;
  end

  pdec_icg u_read_icg (
    .clk       (clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  pdec_ram_msg u_msg0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:0]),
    .read_data    (macro_data[255:0])
  );

  pdec_ram_msg u_msg1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[511:256]),
    .read_data    (macro_data[511:256])
  );

  pdec_ram_msg u_msg2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[767:512]),
    .read_data    (macro_data[767:512])
  );

  // one request a cycle on the three macros
  always_ff @(posedge clk) begin
    if (!rst) begin
      message_read_write_apart: assert (!(read_request && write_request));
    end
  end

endmodule
