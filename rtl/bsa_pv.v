// Stage C value unit
//
// A step reads the 64 words of one V tile, one a cycle, multiplies each word
// with the step's 16 probabilities and sums the exact products into pv for
// that column. The product acc x alpha of the fused update is formed beside
// the lane products, so the four stages after pv only add, normalize and
// round. Every column carries its own tag (column, half, first, last, sequence
// start), because the tail of one step overlaps the head of the next.
module bsa_pv (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // step descriptor
  input  wire         c_go,
  input  wire         c_start,
  input  wire [2:0]   c_vslot,
  input  wire         c_first,
  input  wire         c_last,
  input  wire         c_half,
  input  wire         c_seq_first,

  // from stage B
  input  wire [127:0] sm_p,
  input  wire [15:0]  sm_keep,
  input  wire [31:0]  sm_alpha,
  input  wire [31:0]  sm_rinv,

  // V bank reads
  output reg  [1:0]   vb_rd_en,
  output reg  [7:0]   vb_rd_addr,
  input  wire [127:0] vbank0_rdata,
  input  wire [127:0] vbank1_rdata,

  // accumulator macro
  output reg          acc_ren,
  output reg  [5:0]   acc_raddr,
  input  wire [63:0]  acc_rdata,
  output reg          acc_wen,
  output reg  [5:0]   acc_waddr,
  output wire [63:0]  acc_wdata,
  output wire [63:0]  acc_wmask,

  // column stream
  output wire         pv_valid,
  output wire [5:0]   pv_col,
  output wire [31:0]  pv_acc,
  output wire [31:0]  pv_rinv,
  output wire         pv_last,
  output wire         pv_seq_first,
  output reg          pv_ahead
);

  // Column tag fields
  localparam TAG = 10;
  localparam T_COLUMN = 4;
  localparam T_HALF = 3;
  localparam T_FIRST = 2;
  localparam T_LAST = 1;
  localparam T_SEQ = 0;

  genvar j;

  function [4:0] ones_count;
    input [15:0] bits;
    integer i;
    begin
      ones_count = 5'd0;
      for (i = 0; i < 16; i = i + 1)
        ones_count = ones_count + {4'd0, bits[i]};
    end
  endfunction

  function [4:0] trailing_zeros;
    input [23:0] bits;
    integer i;
    begin
      trailing_zeros = 5'd24;
      for (i = 23; i >= 0; i = i - 1)
        if (bits[i])
          trailing_zeros = i[4:0];
    end
  endfunction

  // Step descriptor
  reg step_first;
  reg step_last;
  reg step_half;
  reg step_seq_first;

  always @(posedge clk) begin
    if (c_start) begin
      step_first <= c_first;
      step_last <= c_last;
      step_half <= c_half;
      step_seq_first <= c_seq_first;
    end
  end

  // V and accumulator read issue, column d in slot cycle d
  wire       issuing = vb_rd_en != 2'b00;
  wire [5:0] issue_column = vb_rd_addr[5:0];
  wire [5:0] next_column = issue_column + 6'd1;

  always @(posedge clk) begin
    if (rst) begin
      vb_rd_en <= 2'b00;
      vb_rd_addr <= 8'd0;
      acc_ren <= 1'b0;
      acc_raddr <= 6'd0;
    end else if (c_start) begin
      vb_rd_en <= c_vslot[0] ? 2'b10 : 2'b01;
      vb_rd_addr <= {c_vslot[2:1], 6'd0};
      acc_ren <= ~c_first;
      acc_raddr <= {c_half, 5'd0};
    end else if (issuing && issue_column != 6'd63) begin
      vb_rd_addr[5:0] <= next_column;
      acc_ren <= ~step_first & ~next_column[0];
      acc_raddr[4:0] <= next_column[5:1];
    end else begin
      vb_rd_en <= 2'b00;
      acc_ren <= 1'b0;
    end
  end

  // Column valids, one per pipeline register
  reg fetch_valid;
  reg operand_valid;
  reg lane_valid;
  reg tree_valid;
  reg sum_valid;
  reg add_valid;
  reg magnitude_valid;
  reg normalize_valid;
  reg result_valid;

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      operand_valid <= 1'b0;
      lane_valid <= 1'b0;
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
      add_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      normalize_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      fetch_valid <= issuing;
      operand_valid <= fetch_valid;
      lane_valid <= operand_valid;
      tree_valid <= lane_valid;
      sum_valid <= tree_valid;
      add_valid <= sum_valid;
      magnitude_valid <= add_valid;
      normalize_valid <= magnitude_valid;
      result_valid <= normalize_valid;
    end
  end

  // Column tag while the V bank reads
  reg [TAG-1:0] fetch_tag;

  always @(posedge clk) begin
    fetch_tag <= {issue_column, step_half, step_first, step_last, step_seq_first};
  end

  // Bank of each read and of the read before it
  reg [1:0] fetch_bank;
  reg       last_bank;

  always @(posedge clk) begin
    if (rst) begin
      fetch_bank <= 2'b00;
      last_bank <= 1'b0;
    end else begin
      fetch_bank <= vb_rd_en;
      if (issuing)
        last_bank <= vb_rd_en[1];
    end
  end

  reg [TAG-1:0] operand_tag;
  reg [TAG-1:0] lane_tag;
  reg [TAG-1:0] tree_tag;
  reg [TAG-1:0] sum_tag;
  reg [TAG-1:0] add_tag;
  reg [TAG-1:0] magnitude_tag;
  reg [TAG-1:0] normalize_tag;
  reg [TAG-1:0] result_tag;

  // Accumulator word loaded in this cycle
  reg acc_loading;

  always @(posedge clk) begin
    if (rst)
      acc_loading <= 1'b0;
    else
      acc_loading <= acc_ren;
  end

  // Clock-gate enables, each set in the cycle before its registers load
  reg vbank0_gate_en;
  reg vbank1_gate_en;
  reg operand_gate_en;
  reg acc_high_gate_en;
  reg acc_low_gate_en;
  reg step_gate_en;
  reg rinv_copy_gate_en;
  reg lane_gate_en;
  reg scale1_gate_en;
  reg tree_gate_en;
  reg scale2_gate_en;
  reg sum_gate_en;
  reg scale3_gate_en;
  reg add_gate_en;
  reg magnitude_gate_en;
  reg normalize_gate_en;
  reg result_gate_en;
  reg rinv_gate_en;

  always @(posedge clk) begin
    vbank0_gate_en <= rst | vb_rd_en[0] | (vb_rd_en[1] & ~last_bank);
    vbank1_gate_en <= rst | vb_rd_en[1] | (vb_rd_en[0] & last_bank);
    operand_gate_en <= rst | issuing;
    acc_high_gate_en <= rst | acc_ren;
    acc_low_gate_en <= rst | acc_ren | acc_loading;
    step_gate_en <= rst | (issuing & (issue_column == 6'd0));
    rinv_copy_gate_en <= rst | (c_go & c_last);
    lane_gate_en <= rst | fetch_valid;
    scale1_gate_en <= rst | (fetch_valid & ~fetch_tag[T_FIRST]);
    tree_gate_en <= rst | operand_valid;
    scale2_gate_en <= rst | (operand_valid & ~operand_tag[T_FIRST]);
    sum_gate_en <= rst | lane_valid;
    scale3_gate_en <= rst | (lane_valid & ~lane_tag[T_FIRST]);
    add_gate_en <= rst | tree_valid;
    magnitude_gate_en <= rst | sum_valid;
    normalize_gate_en <= rst | add_valid;
    result_gate_en <= rst | magnitude_valid;
    rinv_gate_en <= rst | (magnitude_valid & magnitude_tag[T_LAST] & (magnitude_tag[T_COLUMN +: 6] == 6'd0));
  end

  wire vbank0_clk;
  wire vbank1_clk;
  wire operand_clk;
  wire acc_high_clk;
  wire acc_low_clk;
  wire step_clk;
  wire rinv_copy_clk;
  wire lane_clk;
  wire scale1_clk;
  wire tree_clk;
  wire scale2_clk;
  wire sum_clk;
  wire scale3_clk;
  wire add_clk;
  wire magnitude_clk;
  wire normalize_clk;
  wire result_clk;
  wire rinv_clk;

  bsa_clock_gate u_vbank0_gate    (.clk(clk), .en(vbank0_gate_en),    .scan_en(scan_en), .gclk(vbank0_clk));
  bsa_clock_gate u_vbank1_gate    (.clk(clk), .en(vbank1_gate_en),    .scan_en(scan_en), .gclk(vbank1_clk));
  bsa_clock_gate u_operand_gate   (.clk(clk), .en(operand_gate_en),   .scan_en(scan_en), .gclk(operand_clk));
  bsa_clock_gate u_acc_high_gate  (.clk(clk), .en(acc_high_gate_en),  .scan_en(scan_en), .gclk(acc_high_clk));
  bsa_clock_gate u_acc_low_gate   (.clk(clk), .en(acc_low_gate_en),   .scan_en(scan_en), .gclk(acc_low_clk));
  bsa_clock_gate u_step_gate      (.clk(clk), .en(step_gate_en),      .scan_en(scan_en), .gclk(step_clk));
  bsa_clock_gate u_rinv_copy_gate (.clk(clk), .en(rinv_copy_gate_en), .scan_en(scan_en), .gclk(rinv_copy_clk));
  bsa_clock_gate u_lane_gate      (.clk(clk), .en(lane_gate_en),      .scan_en(scan_en), .gclk(lane_clk));
  bsa_clock_gate u_scale1_gate    (.clk(clk), .en(scale1_gate_en),    .scan_en(scan_en), .gclk(scale1_clk));
  bsa_clock_gate u_tree_gate      (.clk(clk), .en(tree_gate_en),      .scan_en(scan_en), .gclk(tree_clk));
  bsa_clock_gate u_scale2_gate    (.clk(clk), .en(scale2_gate_en),    .scan_en(scan_en), .gclk(scale2_clk));
  bsa_clock_gate u_sum_gate       (.clk(clk), .en(sum_gate_en),       .scan_en(scan_en), .gclk(sum_clk));
  bsa_clock_gate u_scale3_gate    (.clk(clk), .en(scale3_gate_en),    .scan_en(scan_en), .gclk(scale3_clk));
  bsa_clock_gate u_add_gate       (.clk(clk), .en(add_gate_en),       .scan_en(scan_en), .gclk(add_clk));
  bsa_clock_gate u_magnitude_gate (.clk(clk), .en(magnitude_gate_en), .scan_en(scan_en), .gclk(magnitude_clk));
  bsa_clock_gate u_normalize_gate (.clk(clk), .en(normalize_gate_en), .scan_en(scan_en), .gclk(normalize_clk));
  bsa_clock_gate u_result_gate    (.clk(clk), .en(result_gate_en),    .scan_en(scan_en), .gclk(result_clk));
  bsa_clock_gate u_rinv_gate      (.clk(clk), .en(rinv_gate_en),      .scan_en(scan_en), .gclk(rinv_clk));

  // V words beside the banks. The register of the bank not read loads zeros
  // on the first read after a bank change, so the lanes take the OR of the
  // two and need no wide select. Both gates are open during reset, when
  // fetch_bank is clear, so both registers start at zero.
  reg [127:0]   vbank0_word;
  reg [127:0]   vbank1_word;

  always @(posedge vbank0_clk) begin
    vbank0_word <= vbank0_rdata & {128{fetch_bank[0]}};
  end

  always @(posedge vbank1_clk) begin
    vbank1_word <= vbank1_rdata & {128{fetch_bank[1]}};
  end

  // Accumulator word of an even column and the next. The low register
  // takes the odd column a cycle later, so the multiplier sees no select.
  reg [31:0] acc_high;
  reg [31:0] acc_low;

  always @(posedge acc_high_clk) begin
    acc_high <= acc_rdata[63:32];
  end

  always @(posedge acc_low_clk) begin
    acc_low <= acc_loading ? acc_rdata[31:0] : acc_high;
  end

  always @(posedge operand_clk) begin
    operand_tag <= fetch_tag;
  end

  // Step operands from stage B. They load at the end of slot cycle 1, when
  // the previous step's last column has left the lanes. Stage B holds them
  // until cycle 8, so this is as safe as a copy at c_start and needs no
  // second set of registers for the overlapping tail.
  reg [127:0] step_p;
  reg [15:0]  step_keep;
  reg [31:0]  step_alpha;
  reg [31:0]  rinv_copy;

  always @(posedge step_clk) begin
    step_p <= sm_p;
    step_keep <= sm_keep;
    step_alpha <= sm_alpha;
  end

  always @(posedge rinv_copy_clk) begin
    rinv_copy <= sm_rinv;
  end

  // Lane products
  wire [127:0]    value_word = vbank0_word | vbank1_word;
  wire [16*28-1:0] lane_term;
  wire [15:0]     lane_negative;
  wire [15:0]     lane_nan_flag;

  generate
    for (j = 0; j < 16; j = j + 1) begin : lane
      wire [7:0] p = step_p[8*j +: 8];
      wire [7:0] v = value_word[8*j +: 8];
      wire       kept = step_keep[j];

      // A probability lies in [0, 1] or is NaN, so its exponent field never
      // exceeds 7 and only three exponent bits are decoded.
      wire       p_normal = p[5:3] != 3'd0;
      wire [3:0] p_significand = {p_normal, p[2:0]} & {4{kept}};
      wire [2:0] p_shift = p_normal ? p[5:3] - 3'd1 : 3'd0;
      wire       v_normal = v[6:3] != 4'd0;
      wire [3:0] v_significand = {v_normal, v[2:0]};
      wire [3:0] v_shift = v_normal ? v[6:3] - 4'd1 : 4'd0;

      wire [7:0]  significand = p_significand * v_significand;
      wire [4:0]  shift = {2'd0, p_shift} + {1'd0, v_shift};
      wire [26:0] magnitude = {19'd0, significand} << shift;
      wire        negative = kept & (p[7] ^ v[7]);

      // One's complement here, the missing ones are added in the tree.
      assign lane_term[28*j +: 28] = {negative, magnitude ^ {27{negative}}};
      assign lane_negative[j] = negative;
      assign lane_nan_flag[j] = kept & ((p[6:0] == 7'h7F) | (v[6:0] == 7'h7F));
    end
  endgenerate

  reg [16*28-1:0] lane_terms;
  reg [4:0]       lane_negatives;
  reg             lane_nan;

  always @(posedge lane_clk) begin
    lane_terms <= lane_term;
    lane_negatives <= ones_count(lane_negative);
    lane_nan <= |lane_nan_flag;
    lane_tag <= operand_tag;
  end

  // Carry-save tree over the lanes
  wire [17*32-1:0] tree_operands;
  wire [63:0]      tree_vectors;

  generate
    for (j = 0; j < 16; j = j + 1) begin : extend
      assign tree_operands[32*j +: 32] = {{4{lane_terms[28*j+27]}}, lane_terms[28*j +: 28]};
    end
  endgenerate

  assign tree_operands[32*16 +: 32] = {27'd0, lane_negatives};

  bsa_csa_tree #(
    .N    (17),
    .OUTS (2),
    .W    (32)
  ) u_value_tree (
    .operands (tree_operands),
    .vectors  (tree_vectors)
  );

  reg [31:0] tree_sum;
  reg [31:0] tree_carry;
  reg        tree_nan;

  always @(posedge tree_clk) begin
    tree_sum <= tree_vectors[31:0];
    tree_carry <= tree_vectors[63:32];
    tree_nan <= lane_nan;
    tree_tag <= lane_tag;
  end

  // Exact pv, LSB 2^-18
  reg [31:0] sum_value;
  reg        sum_nan;

  always @(posedge sum_clk) begin
    sum_value <= tree_sum + tree_carry;
    sum_nan <= tree_nan;
    sum_tag <= tree_tag;
  end

  // Rescale product acc x alpha, partial products
  wire [7:0]      acc_exponent = acc_low[30:23];
  wire [7:0]      alpha_exponent = step_alpha[30:23];
  wire [23:0]     acc_significand = {1'b1, acc_low[22:0]};
  wire [23:0]     alpha_significand = {1'b1, step_alpha[22:0]};
  wire [24*48-1:0] scale_rows;
  wire [95:0]     scale_vectors;

  generate
    for (j = 0; j < 24; j = j + 1) begin : scale_row
      assign scale_rows[48*j +: 48] = alpha_significand[j] ? ({24'd0, acc_significand} << j) : 48'd0;
    end
  endgenerate

  bsa_csa_tree #(
    .N    (24),
    .OUTS (2),
    .W    (48)
  ) u_scale_tree (
    .operands (scale_rows),
    .vectors  (scale_vectors)
  );

  reg [47:0] scale1_sum;
  reg [47:0] scale1_carry;
  reg [9:0]  scale1_exponent;
  reg [8:0]  scale1_shift;
  reg [5:0]  scale1_trailing;
  reg        scale1_sign;
  reg        scale1_nan;
  reg        scale1_zero;

  // The sum window has its LSB at 2^-66 and its top at 2^16, and the shift
  // puts the product's bit 47 at window bit 82 - shift. The exponent is the
  // biased one of a product alone with its leading one at bit 46.
  always @(posedge scale1_clk) begin
    scale1_sum <= scale_vectors[47:0];
    scale1_carry <= scale_vectors[95:48];
    scale1_exponent <= {2'd0, acc_exponent} + {2'd0, alpha_exponent} - 10'd126;
    scale1_shift <= 9'd269 - {1'b0, acc_exponent} - {1'b0, alpha_exponent};
    scale1_trailing <= {1'b0, trailing_zeros(acc_significand)} + {1'b0, trailing_zeros(alpha_significand)};
    scale1_sign <= acc_low[31] ^ step_alpha[31];
    scale1_nan <= (acc_exponent == 8'hFF) | (alpha_exponent == 8'hFF);
    scale1_zero <= (acc_exponent == 8'h00) | (alpha_exponent == 8'h00);
  end

  // Rescale product, carry-propagate add
  reg [47:0] scale2_product;
  reg [8:0]  scale2_shift;
  reg [9:0]  scale2_exponent;
  reg        scale2_sticky;
  reg        scale2_sign;
  reg        scale2_nan;
  reg        scale2_zero;

  // Product bits that fall below the window only set the sticky bit, and the
  // trailing zero count tells that ahead of the shift.
  always @(posedge scale2_clk) begin
    scale2_product <= scale1_sum + scale1_carry;
    scale2_shift <= scale1_shift;
    scale2_exponent <= scale1_exponent;
    scale2_sticky <= ({3'd0, scale1_trailing} + 9'd35) < scale1_shift;
    scale2_sign <= scale1_sign;
    scale2_nan <= scale1_nan;
    scale2_zero <= scale1_zero;
  end

  // Rescale product aligned to the window, one's complement when negative
  wire [82:0] scale_aligned = {scale2_product, 35'd0} >> scale2_shift;

  reg [83:0] scale3_term;
  reg        scale3_carry_in;
  reg        scale3_sticky;
  reg [47:0] scale3_product;
  reg [9:0]  scale3_exponent;
  reg        scale3_sign;
  reg        scale3_nan;
  reg        scale3_zero;

  always @(posedge scale3_clk) begin
    scale3_term <= {scale2_sign, scale_aligned ^ {83{scale2_sign}}};
    scale3_carry_in <= scale2_sign & ~scale2_sticky;
    scale3_sticky <= scale2_sticky;
    scale3_product <= scale2_product;
    scale3_exponent <= scale2_exponent;
    scale3_sign <= scale2_sign;
    scale3_nan <= scale2_nan;
    scale3_zero <= scale2_zero;
  end

  // Fused add, pv + acc x alpha in the window
  //
  // With a sticky product the window sum is the floor of the exact sum. When
  // pv is zero the product alone is rounded, placed at the top of the window
  // so that no product bit is lost. Window bit 82 weighs 2^16, which is the
  // biased exponent 143.
  wire        kill = sum_tag[T_FIRST] | scale3_zero;
  wire [83:0] addend = kill ? 84'd0 : scale3_term;
  wire        add_carry_in = ~kill & scale3_carry_in;
  wire        add_sticky_in = ~kill & scale3_sticky;
  wire [83:0] total = {{4{sum_value[31]}}, sum_value, 48'd0} + addend + {83'd0, add_carry_in};
  wire        total_negative = total[83];
  wire        value_zero = sum_value == 32'd0;

  reg [82:0] add_bits;
  reg        add_increment;
  reg        add_sticky;
  reg        add_sign;
  reg [9:0]  add_exponent;
  reg        add_nan;

  always @(posedge add_clk) begin
    if (value_zero) begin
      add_bits <= kill ? 83'd0 : {scale3_product, 35'd0};
      add_increment <= 1'b0;
      add_sticky <= 1'b0;
      add_sign <= ~kill & scale3_sign;
      add_exponent <= scale3_exponent;
    end else begin
      add_bits <= total[82:0] ^ {83{total_negative}};
      add_increment <= total_negative & ~add_sticky_in;
      add_sticky <= add_sticky_in;
      add_sign <= total_negative;
      add_exponent <= 10'd143;
    end
    add_nan <= sum_nan | (~sum_tag[T_FIRST] & scale3_nan);
    add_tag <= sum_tag;
  end

  // Magnitude, and the leading zero count taken before the increment, which
  // can move the leading one up by one place
  wire [83:0] add_magnitude;
  wire [6:0]  add_leading;

  bsa_increment #(
    .WIDTH  (83),
    .LEVELS (7)
  ) u_magnitude (
    .bits     (add_bits),
    .carry_in (add_increment),
    .sum      (add_magnitude)
  );

  bsa_lzc #(
    .WIDTH (83),
    .COUNT (7)
  ) u_leading (
    .bits  (add_bits),
    .count (add_leading)
  );

  reg [83:0] magnitude_bits;
  reg [6:0]  magnitude_shift;
  reg        magnitude_sticky;
  reg        magnitude_sign;
  reg [9:0]  magnitude_exponent;
  reg        magnitude_nan;

  always @(posedge magnitude_clk) begin
    magnitude_bits <= add_magnitude;
    magnitude_shift <= add_leading;
    magnitude_sticky <= add_sticky;
    magnitude_sign <= add_sign;
    magnitude_exponent <= add_exponent;
    magnitude_nan <= add_nan;
    magnitude_tag <= add_tag;
  end

  // Normalize, leading one at bit 82 or 83
  wire [83:0] normalized = magnitude_bits << magnitude_shift;

  reg        normalize_high;
  reg [24:0] normalize_fraction;
  reg        normalize_sticky;
  reg [9:0]  normalize_exponent;
  reg        normalize_sign;
  reg        normalize_zero;
  reg        normalize_nan;

  // A leading one at bit 83 comes from an increment that carried through
  // ones, so the magnitude is a power of two and its fraction bits are zero
  // in either position.
  always @(posedge normalize_clk) begin
    normalize_high <= normalized[83];
    normalize_fraction <= normalized[81:57];
    normalize_sticky <= magnitude_sticky | (normalized[56:0] != 57'd0);
    normalize_exponent <= magnitude_exponent - {3'd0, magnitude_shift};
    normalize_sign <= magnitude_sign;
    normalize_zero <= ~normalized[83] & ~normalized[82];
    normalize_nan <= magnitude_nan;
    normalize_tag <= magnitude_tag;
  end

  // Round to FP32, flush below 2^-126
  wire        guard = normalize_fraction[1];
  wire        rest = normalize_sticky | normalize_fraction[0];
  wire        round_up = guard & (rest | normalize_fraction[2]);
  wire [23:0] rounded = {1'b0, normalize_fraction[24:2]} + {23'd0, round_up};
  wire [9:0]  biased = normalize_exponent + {9'd0, normalize_high} + {9'd0, rounded[23]};
  wire        flush = biased[9] | (biased == 10'd0);

  reg [31:0] result;
  reg        write_high;

  always @(posedge result_clk) begin
    if (normalize_nan)
      result <= 32'h7FC00000;
    else if (normalize_zero | flush)
      result <= 32'd0;
    else
      result <= {normalize_sign, biased[7:0], rounded[22:0]};
    acc_waddr <= {normalize_tag[T_HALF], normalize_tag[T_COLUMN+1 +: 5]};
    write_high <= normalize_tag[T_COLUMN];
    result_tag <= normalize_tag;
  end

  // A row's last step leaves the accumulators unwritten, since the row's
  // next use is a first step.
  always @(posedge clk) begin
    if (rst) begin
      acc_wen <= 1'b0;
      pv_ahead <= 1'b0;
    end else begin
      acc_wen <= normalize_valid & ~normalize_tag[T_LAST];
      pv_ahead <= magnitude_valid & magnitude_tag[T_LAST];
    end
  end

  // 1/l of the step in the output stage
  reg [31:0] rinv_value;

  always @(posedge rinv_clk) begin
    rinv_value <= rinv_copy;
  end

  assign acc_wdata = {result, result};
  assign acc_wmask = {{32{write_high}}, {32{~write_high}}};

  assign pv_valid = result_valid;
  assign pv_col = result_tag[T_COLUMN +: 6];
  assign pv_acc = result;
  assign pv_rinv = rinv_value;
  assign pv_last = result_tag[T_LAST];
  assign pv_seq_first = result_tag[T_SEQ];

endmodule
