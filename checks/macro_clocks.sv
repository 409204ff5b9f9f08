module macro_clock_monitor #(
  parameter string PIN = "clk"
) (
  input logic pin_clock,
  input logic enable,
  input logic write
);

  // counts of the run
  longint edges = 0;
  longint accesses = 0;
  longint reads = 0;
  longint cycles = 0;
  longint missed = 0;
  longint extra = 0;
  longint edges_before = 0;
  logic   requested = 1'b0;

  always @(posedge pin_clock) begin
    edges++;
    if (enable === 1'b1)
      accesses++;
    if (enable === 1'b1 && write === 1'b0)
      reads++;
  end

  // The models see only their own pins, so the cycles are taken from the
  // testbench's clk.
  always @(posedge pdec_tb.clk)
    requested <= enable === 1'b1;

  // Each cycle is judged at the falling edge of clk, when the rising edge on the
  // pin, if any, has come and gone.
  always @(negedge pdec_tb.clk) begin
    cycles++;
    if (requested && edges == edges_before)
      missed++;
    if (edges > edges_before + 1)
      extra += edges - edges_before - 1;
    edges_before = edges;
  end

  final
    $display("MACRO_CLOCK %m pin %s edges %0d accesses %0d reads %0d cycles %0d missed %0d extra %0d",
             PIN, edges, accesses, reads, cycles, missed, extra);

endmodule

module clock_gate_monitor (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint open_cycles = 0;

  always @(posedge clk)
    if ((enable | scan_en) === 1'b1)
      open_cycles++;

  final
    $display("CLOCK_GATE %m open %0d", open_cycles);

endmodule

// The APP write word may also be staged in a reset cycle, which writes nothing.
module reset_stage_monitor (
  input logic clk,
  input logic rst,
  input logic stage
);

  longint staged = 0;

  always @(posedge clk)
    if (rst === 1'b1 && stage === 1'b1)
      staged++;

  final
    $display("RESET_STAGE %m staged %0d", staged);

endmodule

bind fakeregfile_64x64 macro_clock_monitor #(.PIN("rclk")) read_clock_monitor (.pin_clock(rclk), .enable(ren_in), .write(1'b0));
bind fakeregfile_64x64 macro_clock_monitor #(.PIN("wclk")) write_clock_monitor (.pin_clock(wclk), .enable(wen_in), .write(1'b1));
bind fakeram7_64x256 macro_clock_monitor #(.PIN("clk")) clock_monitor (.pin_clock(clk), .enable(ce_in), .write(we_in));
bind fakeram_256x64 macro_clock_monitor #(.PIN("clk")) clock_monitor (.pin_clock(clk), .enable(ce_in), .write(we_in));
bind pdec_icg clock_gate_monitor gate_monitor (.clk(clk), .enable(enable), .scan_en(scan_en));
bind pdec_app reset_stage_monitor reset_monitor (.clk(clk), .rst(rst), .stage(write_enable_next));
