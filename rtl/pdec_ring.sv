module pdec_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  output logic         ring_rst,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,

  output logic [180:0] ring_cfg,
  input  logic [63:0]  ring_status
);

  localparam logic [7:0] NODE_ADDRESS = 8'h50;

  // ring reset synchronizer
  logic ring_rst_n_sync;

  pdec_sync #(.STAGES(2)) u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign ring_rst = !ring_rst_n_sync;

  // frame position
  logic       byte_fire;
  logic [1:0] byte_index;
  logic       frame_hit;
  logic       frame_write;
  logic [6:0] frame_address;
  logic       data_byte;
  logic       reg_write;
  logic       reg_read;
  logic       cinit_hit;
  logic [1:0] cinit_index;

  assign byte_fire = ring_in_valid && ring_in_ready;
  assign data_byte = byte_fire && (byte_index == 2'd2);
  assign reg_write = data_byte && frame_hit && frame_write;
  assign reg_read  = data_byte && frame_hit && !frame_write;

  // cinit0 to cinit3 at 0x08 to 0x17
  assign cinit_hit   = frame_address >= 7'h08 && frame_address <= 7'h17;
  assign cinit_index = frame_address[3:2] + 2'd2;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_index    <= 2'd0;
      frame_hit     <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= 7'd0;
    end else if (byte_fire) begin
      case (byte_index)
        2'd0: begin
          frame_hit  <= (ring_in_data == NODE_ADDRESS);
          byte_index <= 2'd1;
        end
        2'd1: begin
          frame_write   <= ring_in_data[7];
          frame_address <= ring_in_data[6:0];
          byte_index    <= 2'd2;
        end
        default: begin
          byte_index <= 2'd0;
        end
      endcase
    end
  end

  // configuration registers
  logic [3:0]  max_iter;
  logic [8:0]  trs_len;
  logic [3:0]  freq_kp;
  logic [3:0]  freq_ki;
  logic [3:0]  time_k;
  logic [30:0] cinit [4];
  logic [15:0] ctx_freq;
  logic [15:0] ctx_time;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      max_iter <= 4'hA;
      trs_len  <= 9'h0FF;
      freq_kp  <= 4'h2;
      freq_ki  <= 4'h5;
      time_k   <= 4'h3;
      for (int i = 0; i < 4; i++)
        cinit[i] <= 31'd0;
      ctx_freq <= 16'h0000;
      ctx_time <= 16'h0000;
    end else if (reg_write) begin
      case (frame_address)
        7'h00: max_iter <= ring_in_data[3:0];
        7'h01: trs_len[7:0] <= ring_in_data;
        7'h02: trs_len[8] <= ring_in_data[0];
        7'h03: {freq_ki, freq_kp} <= ring_in_data;
        7'h04: time_k <= ring_in_data[3:0];
        7'h18: ctx_freq[7:0] <= ring_in_data;
        7'h19: ctx_freq[15:8] <= ring_in_data;
        7'h1A: ctx_time[7:0] <= ring_in_data;
        7'h1B: ctx_time[15:8] <= ring_in_data;
        default: begin
          if (cinit_hit) begin
            case (frame_address[1:0])
              2'd0: cinit[cinit_index][7:0]   <= ring_in_data;
              2'd1: cinit[cinit_index][15:8]  <= ring_in_data;
              2'd2: cinit[cinit_index][23:16] <= ring_in_data;
              default: cinit[cinit_index][30:24] <= ring_in_data[6:0];
            endcase
          end
        end
      endcase
    end
  end

  assign ring_cfg = {ctx_time, ctx_freq, cinit[3], cinit[2], cinit[1], cinit[0],
                     time_k, freq_ki, freq_kp, trs_len, max_iter};

  // status shadow
  // A read of 0x40 returns the live byte and copies the rest of the word,
  // so a read from 0x40 upwards sees one consistent word.
  logic [63:8] shadow;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      shadow <= '0;
    else if (reg_read && frame_address == 7'h40)
      shadow <= ring_status[63:8];
  end

  // read data
  logic [7:0]  read_data;
  logic [31:0] cinit_word;

  assign cinit_word = {1'b0, cinit[cinit_index]};

  always_comb begin
    read_data = 8'h00;
    case (frame_address)
      7'h00: read_data = {4'h0, max_iter};
      7'h01: read_data = trs_len[7:0];
      7'h02: read_data = {7'd0, trs_len[8]};
      7'h03: read_data = {freq_ki, freq_kp};
      7'h04: read_data = {4'h0, time_k};
      7'h18: read_data = ctx_freq[7:0];
      7'h19: read_data = ctx_freq[15:8];
      7'h1A: read_data = ctx_time[7:0];
      7'h1B: read_data = ctx_time[15:8];
      7'h40: read_data = ring_status[7:0];
      7'h41: read_data = shadow[15:8];
      7'h42: read_data = shadow[23:16];
      7'h43: read_data = shadow[31:24];
      7'h44: read_data = shadow[39:32];
      7'h45: read_data = shadow[47:40];
      7'h46: read_data = shadow[55:48];
      7'h47: read_data = shadow[63:56];
      default: begin
        if (cinit_hit)
          read_data = cinit_word[8*frame_address[1:0] +: 8];
      end
    endcase
  end

  // register stage with skid entry
  // ring_in_ready comes from flops only, so a ready never runs through
  // several nodes of the ring in one cycle.
  logic [7:0] pass_byte;
  logic       out_valid;
  logic       out_free;
  logic [7:0] skid_data;
  logic       skid_valid;

  assign pass_byte      = reg_read ? read_data : ring_in_data;
  assign out_free       = !out_valid || ring_out_ready;
  assign ring_in_ready  = !ring_rst && !skid_valid;
  assign ring_out_valid = !ring_rst && out_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || byte_fire;
      skid_valid <= 1'b0;
    end else if (byte_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (out_free && skid_valid)
      ring_out_data <= skid_data;
    else if (out_free && byte_fire)
      ring_out_data <= pass_byte;
    if (!out_free && byte_fire)
      skid_data <= pass_byte;
  end

endmodule
