// West stream input
//
// Beats enter a two-entry skid register and are framed into tiles by tlast.
// Beat 0 of each tile is checked against the expected kind and sequence
// position, and a good tile waits for its target, then writes K and V beats
// into their bank (yielding to any read of that bank) and Q beats as two Q
// buffer words. After a reset or a stream error, beats are dropped one at a
// time, each examined as a possible beat 0, until a beat of kind Q with
// tuser[2] set, which also needs seq_ok to start a sequence.
module bsa_stream_in (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // west stream
  input  wire         s_axis_tvalid,
  output reg          s_axis_tready,
  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tlast,
  input  wire [2:0]   s_axis_tuser,

  // scheduler
  input  wire [15:0]  cfg_blocks,
  input  wire         seq_ok,
  output reg          seq_start,
  input  wire         q_ready,
  input  wire         q_buf,
  input  wire         k_ready,
  input  wire [2:0]   k_slot,
  input  wire         v_ready,
  input  wire [2:0]   v_slot,
  output reg          tile_done,
  output reg  [1:0]   tile_kind,
  output reg          tile_last,
  output reg          stream_err,

  // bank reads of stages A and C
  input  wire [1:0]   kb_rd_en,
  input  wire [7:0]   kb_rd_addr,
  input  wire [1:0]   vb_rd_en,
  input  wire [7:0]   vb_rd_addr,

  // K and V macro ports
  output wire         kbank0_ce,
  output wire         kbank0_we,
  output wire [7:0]   kbank0_addr,
  output wire [127:0] kbank0_wdata,
  output wire         kbank1_ce,
  output wire         kbank1_we,
  output wire [7:0]   kbank1_addr,
  output wire [127:0] kbank1_wdata,
  output wire         vbank0_ce,
  output wire         vbank0_we,
  output wire [7:0]   vbank0_addr,
  output wire [127:0] vbank0_wdata,
  output wire         vbank1_ce,
  output wire         vbank1_we,
  output wire [7:0]   vbank1_addr,
  output wire [127:0] vbank1_wdata,

  // Q buffer write ports
  output wire         qbuf0_wen,
  output wire [6:0]   qbuf0_waddr,
  output wire [63:0]  qbuf0_wdata,
  output wire         qbuf1_wen,
  output wire [6:0]   qbuf1_waddr,
  output wire [63:0]  qbuf1_wdata
);

  localparam KIND_Q = 2'd0;
  localparam KIND_K = 2'd1;
  localparam KIND_V = 2'd2;

  // Skid register
  reg         main_valid;
  reg [127:0] main_data;
  reg         main_last;
  reg [2:0]   main_user;
  reg         skid_valid;
  reg [127:0] skid_data;
  reg         skid_last;
  reg [2:0]   skid_user;
  reg         data_gate_en;
  wire        data_clk;
  wire        pop;

  wire push = s_axis_tready && s_axis_tvalid;
  wire main_free = !main_valid || pop;
  wire main_valid_next = skid_valid || push || (main_valid && !pop);
  wire skid_valid_next = skid_valid ? !pop : (push && !main_free);

  // The data registers are clocked only while a beat is held or offered, so
  // tready stays low in the cycle after an idle one and the beat waits a cycle.
  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
      data_gate_en <= 1'b1;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      s_axis_tready <= !skid_valid_next && (s_axis_tvalid || main_valid_next);
      data_gate_en <= s_axis_tvalid || main_valid_next || skid_valid_next;
    end
  end

  bsa_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_gate_en),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_user <= s_axis_tuser;
    end
    if (main_free) begin
      main_data <= skid_valid ? skid_data : s_axis_tdata;
      main_last <= skid_valid ? skid_last : s_axis_tlast;
      main_user <= skid_valid ? skid_user : s_axis_tuser;
    end
  end

  // Framing state
  reg        checking;
  reg        in_tile;
  reg [1:0]  kind;
  reg [6:0]  beat;
  reg        q_high;
  reg [2:0]  slot;
  reg        qbuf;
  reg [1:0]  expect_kind;
  reg        expect_q0;
  reg [15:0] expect_block;
  reg        expect_last;

  // Beat 0 of a tile
  wire [1:0] beat_kind = main_user[1:0];
  wire       beat_q0 = main_user[2];
  wire       head = main_valid && !in_tile;
  wire       start_beat = beat_q0 && beat_kind == KIND_Q;
  wire       head_bad = beat_kind != expect_kind || beat_q0 != expect_q0;
  wire       can_start = seq_ok && q_ready && !stream_err;
  wire       target_ready = (expect_kind == KIND_Q) ? q_ready :
                            (expect_kind == KIND_K) ? k_ready : v_ready;

  wire start_seq = head && start_beat && can_start && (!checking || !head_bad);
  wire begin_tile = head && checking && !head_bad && !expect_q0 && target_ready;
  wire raise = head && checking && head_bad;
  wire drop_head = head && !start_beat && (!checking || head_bad);

  // Tile body
  wire body = main_valid && in_tile;
  wire overflow = beat[6];
  wire bank_read = (kind == KIND_K) ? kb_rd_en[slot[0]] : vb_rd_en[slot[0]];
  wire write_beat = body && !overflow && (kind == KIND_Q || !bank_read);
  wire beat_done = body && (overflow || (kind == KIND_Q ? q_high : !bank_read));
  wire tile_end = beat_done && main_last;

  assign pop = drop_head || beat_done;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      in_tile <= 1'b0;
      kind <= KIND_Q;
      beat <= 7'd0;
      q_high <= 1'b0;
      slot <= 3'd0;
      qbuf <= 1'b0;
      expect_kind <= KIND_Q;
      expect_q0 <= 1'b1;
      expect_block <= 16'd0;
      expect_last <= 1'b0;
      seq_start <= 1'b0;
      stream_err <= 1'b0;
      tile_done <= 1'b0;
      tile_kind <= KIND_Q;
      tile_last <= 1'b0;
    end else begin
      seq_start <= start_seq;
      stream_err <= raise;
      tile_done <= tile_end;

      // sequence start on beat 0 of a Q(0)
      if (start_seq) begin
        checking <= 1'b1;
        in_tile <= 1'b1;
        kind <= KIND_Q;
        beat <= 7'd0;
        q_high <= 1'b0;
        qbuf <= q_buf;
        expect_kind <= KIND_Q;
        expect_q0 <= 1'b0;
        expect_block <= 16'd0;
        expect_last <= cfg_blocks == 16'd1;
      end

      // next tile of the sequence
      if (begin_tile) begin
        in_tile <= 1'b1;
        kind <= expect_kind;
        beat <= 7'd0;
        q_high <= 1'b0;
        slot <= (expect_kind == KIND_K) ? k_slot : v_slot;
        qbuf <= q_buf;
      end

      // a bad tile ends the sequence; a Q(0) head stays for the next one
      if (raise)
        checking <= 1'b0;

      // written beats, past beat 63 dropped
      if (write_beat && kind == KIND_Q)
        q_high <= !q_high;
      if (beat_done && !overflow)
        beat <= beat + 7'd1;

      if (tile_end)
        in_tile <= 1'b0;

      if (tile_end) begin
        tile_kind <= kind;
        tile_last <= expect_last;
        if (kind == KIND_Q) begin
          expect_kind <= KIND_K;
        end else if (kind == KIND_K) begin
          expect_kind <= KIND_V;
        end else begin
          expect_kind <= KIND_Q;
          expect_q0 <= expect_last;
          expect_block <= expect_last ? 16'd0 : expect_block + 16'd1;
          expect_last <= expect_block + 16'd2 == cfg_blocks;
        end
      end
    end
  end

  // Bank ports: a read issued in this cycle owns the bank
  wire [7:0] write_addr = {slot[2:1], beat[5:0]};
  wire       k_write0 = write_beat && kind == KIND_K && !slot[0];
  wire       k_write1 = write_beat && kind == KIND_K && slot[0];
  wire       v_write0 = write_beat && kind == KIND_V && !slot[0];
  wire       v_write1 = write_beat && kind == KIND_V && slot[0];

  assign kbank0_ce = kb_rd_en[0] || k_write0;
  assign kbank0_we = k_write0;
  assign kbank0_addr = kb_rd_en[0] ? kb_rd_addr : write_addr;
  assign kbank0_wdata = main_data;
  assign kbank1_ce = kb_rd_en[1] || k_write1;
  assign kbank1_we = k_write1;
  assign kbank1_addr = kb_rd_en[1] ? kb_rd_addr : write_addr;
  assign kbank1_wdata = main_data;

  assign vbank0_ce = vb_rd_en[0] || v_write0;
  assign vbank0_we = v_write0;
  assign vbank0_addr = vb_rd_en[0] ? vb_rd_addr : write_addr;
  assign vbank0_wdata = main_data;
  assign vbank1_ce = vb_rd_en[1] || v_write1;
  assign vbank1_we = v_write1;
  assign vbank1_addr = vb_rd_en[1] ? vb_rd_addr : write_addr;
  assign vbank1_wdata = main_data;

  // Q buffer ports, low half of a beat first
  wire        q_write = write_beat && kind == KIND_Q;
  wire [6:0]  q_addr = {beat[5:0], q_high};
  wire [63:0] q_data = q_high ? main_data[127:64] : main_data[63:0];

  assign qbuf0_wen = q_write && !qbuf;
  assign qbuf0_waddr = q_addr;
  assign qbuf0_wdata = q_data;
  assign qbuf1_wen = q_write && qbuf;
  assign qbuf1_waddr = q_addr;
  assign qbuf1_wdata = q_data;

endmodule
