module pdec_trs_angle (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [25:0] vector_x,
  input  logic [25:0] vector_y,
  output logic        done,
  output logic [15:0] phase
);

  localparam int WIDTH = 27;
  localparam int PER_CYCLE = 1;
  localparam int CYCLES = 16 / PER_CYCLE;

  // round(2^20 atan(2^-i) / (2 pi))
  localparam logic [19:0] ANGLE [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  logic        gated_clk;
  logic        clock_enable;
  logic        busy;
  logic        zero;
  localparam int STEP_BITS = $clog2(CYCLES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(CYCLES - 1);

  logic [STEP_BITS-1:0] step;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [19:0] z;
  logic signed [WIDTH-1:0] x_in;
  logic signed [WIDTH-1:0] y_in;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic [19:0] z_next;

  pdec_icg u_icg (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign clock_enable = rst | start | busy | done;

  assign x_in = WIDTH'($signed(vector_x));
  assign y_in = WIDTH'($signed(vector_y));

  // micro-rotations of this cycle
  always_comb begin
    logic signed [WIDTH-1:0] x_shift;
    logic signed [WIDTH-1:0] y_shift;
    logic [3:0] i;
    x_next = x;
    y_next = y;
    z_next = z;
    for (int k = 0; k < PER_CYCLE; k++) begin
      i = 4'(PER_CYCLE * step + k);
      x_shift = x_next >>> i;
      y_shift = y_next >>> i;
      if (!y_next[WIDTH-1]) begin
        x_next = x_next + y_shift;
        y_next = y_next - x_shift;
        z_next = z_next + ANGLE[i];
      end else begin
        x_next = x_next - y_shift;
        y_next = y_next + x_shift;
        z_next = z_next - ANGLE[i];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & (step == LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step != LAST_STEP);
        step <= step + 1'b1;
      end
    end
  end

  // a left half-plane vector is turned by half a revolution first
  always_ff @(posedge gated_clk) begin
    if (start) begin
      zero <= (vector_x == '0) & (vector_y == '0);
      x <= x_in[WIDTH-1] ? -x_in : x_in;
      y <= x_in[WIDTH-1] ? -y_in : y_in;
      z <= x_in[WIDTH-1] ? 20'h80000 : 20'h00000;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign phase = zero ? 16'd0 : z[19:4];

endmodule
