module pdec_msg (
  input  logic         clk,
  input  logic         rst,
  input  logic         path_clk,
  input  logic         read_request,
  input  logic [5:0]   read_layer,
  input  logic         write_request,
  input  logic [5:0]   write_layer,
  input  logic [767:0] write_data,
  output logic [767:0] read_data
);

  // a read takes the port, a colliding write waits with its word in the lanes
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic         waiting;
  logic [5:0]   waiting_layer;
  logic [767:0] macro_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      waiting <= 1'b0;
    end else begin
      chip_enable <= read_request | write_request | waiting;
      write_enable <= !read_request & (write_request | waiting);
      waiting <= read_request & (write_request | waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      address <= read_layer;
    end else if (write_request) begin
      address <= write_layer;
    end else begin
      address <= waiting_layer;
    end
    if (write_request) begin
      waiting_layer <= write_layer;
    end
  end

  always_ff @(posedge path_clk) begin
    read_data <= macro_data;
  end

  pdec_ram_msg u_msg0 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:0]),
    .read_data    (macro_data[255:0])
  );

  pdec_ram_msg u_msg1 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[511:256]),
    .read_data    (macro_data[511:256])
  );

  pdec_ram_msg u_msg2 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[767:512]),
    .read_data    (macro_data[767:512])
  );

  // the word waits at most until the lanes load the next layer
  always_ff @(posedge clk) begin
    if (!rst) begin
      message_write_in_time: assert (!(write_request && waiting));
    end
  end

endmodule
