module lra_tile_adapter (
  input         clk,
  input         rst_n,
  input         port_rst_n,
  input         test_mode,
  input         gate_hold,
  input         single,
  input  [8:0]  lsb_exponent,
  input         adp_valid,
  input         adp_sel,
  input  [2:0]  adp_op,
  input  [63:0] adp_data,
  input  [7:0]  adp_scale,
  output        adp_credit,
  output        ax_valid,
  output [31:0] ax_data,
  output        row_ready,
  input         row_take,
  input  [2:0]  read_token,
  output [47:0] read_value,
  output        read_nan
);

  localparam [2:0] LOAD_A = 3'd1;
  localparam [2:0] LOAD_B = 3'd2;
  localparam [2:0] ACT = 3'd3;
  localparam [2:0] U = 3'd4;
  localparam [2:0] RETURN = 3'd5;

  function [15:0] round_bf16;
    input [31:0] value;
    begin
      if (value[30:23] == 8'hff && value[22:0] != 23'd0) begin
        round_bf16 = 16'h7fc0;
      end else begin
        round_bf16 = value[31:16] + {15'd0, value[15] && (value[14:0] != 15'd0 || value[16])};
      end
    end
  endfunction

  // port registers
  reg        in_valid;
  reg        in_sel;
  reg [2:0]  in_op;
  reg [63:0] in_data;
  reg [7:0]  in_scale;

  always @(posedge clk) begin
    in_valid <= port_rst_n && adp_valid;
  end

  always @(posedge clk) begin
    in_sel <= adp_sel;
    in_op <= adp_op;
    in_data <= adp_data;
    in_scale <= adp_scale;
  end

  // word queue, without the per-tile words of other tiles
  wire push = in_valid && (in_op == ACT || in_op == U || in_op == RETURN || (in_sel && (in_op == LOAD_A || in_op == LOAD_B)));
  wire pop;
  wire head_valid;
  wire [74:0] head_word;

  lra_tile_queue #(
    .WIDTH(75)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gate_hold(gate_hold),
    .push(push),
    .push_word({in_op, in_scale, in_data}),
    .pop(pop),
    .head_valid(head_valid),
    .head_word(head_word)
  );

  wire [2:0]  head_op = head_word[74:72];
  wire [7:0]  head_scale = head_word[71:64];
  wire [63:0] head_data = head_word[63:0];

  // lane state
  reg       step_ready;
  reg [1:0] a_count;
  reg [2:0] chunk_count;
  reg       b_ready;
  reg [1:0] b_count;
  reg       step_active;
  reg [2:0] step_element;
  reg [2:0] step_token;
  reg       step_rank;
  reg       u_active;
  reg [1:0] u_part;
  reg [4:0] u_next_index;
  reg       v_busy;
  reg       v_done;
  reg       v_full;
  reg       returning;
  reg [2:0] return_token;
  reg [3:0] recent_valid;
  reg [3:0] recent_index [0:3];
  reg       credit;
  reg       ax_valid_q;

  // pipeline valids: m0 operands, m1 product, m2 fp32 term or signed
  // product, m3 window term, f1 to f4 the fp32 adder
  reg m0_valid;
  reg m0_u;
  reg m1_valid;
  reg m1_u;
  reg m2_ax_valid;
  reg m2_bu_valid;
  reg m3_valid;
  reg f1_valid;
  reg f2_valid;
  reg f3_valid;
  reg f4_valid;

  reg [4:0]  u_index;
  reg [63:0] u_word;
  reg [47:0] m3_term;
  reg        m3_flag;
  reg        m3_first;
  reg        m3_last;
  reg        m3_row_last;

  // multiplier issue. A u word takes precedence over the step, and a step
  // waits while its accumulator still has a sum in the adder, which
  // happens in single-token mode only.
  wire [3:0] step_index = {step_token, step_rank};
  wire hazard = (recent_valid[0] && recent_index[0] == step_index) || (recent_valid[1] && recent_index[1] == step_index) || (recent_valid[2] && recent_index[2] == step_index) || (recent_valid[3] && recent_index[3] == step_index);
  wire issue_u = u_active;
  wire issue_step = step_active && !u_active && !hazard;
  wire issue = issue_u || issue_step;
  wire step_last = step_element == 3'd7 && step_rank && (single || step_token == 3'd7);
  wire step_finishing = issue_step && step_last;
  wire promote = step_ready && (!step_active || step_finishing) && !returning;

  // queue head
  wire u_free = !u_active || u_part == 2'd3;
  wire first_u = u_next_index == 5'd0;
  wire last_u = u_next_index == (single ? 5'd3 : 5'd31);
  wire ax_busy = (m0_valid && !m0_u) || (m1_valid && !m1_u) || m2_ax_valid || f1_valid || f2_valid || f3_valid || f4_valid;
  reg  can_pop;

  always @(*) begin
    case (head_op)
      LOAD_A: can_pop = !step_ready;
      ACT: can_pop = !step_ready;
      LOAD_B: can_pop = !b_ready;
      U: can_pop = u_free && (!first_u || (b_ready && !v_busy));
      RETURN: can_pop = !u_active && !step_active && !step_ready && !ax_busy && !returning;
      default: can_pop = 1'b1;
    endcase
  end

  assign pop = head_valid && can_pop;

  wire pop_a = pop && head_op == LOAD_A;
  wire pop_chunk = pop && head_op == ACT;
  wire pop_b = pop && head_op == LOAD_B;
  wire pop_u = pop && head_op == U;
  wire pop_return = pop && head_op == RETURN;
  wire chunk_last = single || chunk_count == 3'd7;
  wire promote_b = pop_u && first_u;
  wire return_last = returning && (single || return_token == 3'd7);

  // v of a row moves to the output side once the previous row has left
  wire move = v_done && !v_full;

  always @(posedge clk) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
      a_count <= 2'd0;
      chunk_count <= 3'd0;
      b_ready <= 1'b0;
      b_count <= 2'd0;
      step_active <= 1'b0;
      step_element <= 3'd0;
      step_token <= 3'd0;
      step_rank <= 1'b0;
      u_active <= 1'b0;
      u_part <= 2'd0;
      u_next_index <= 5'd0;
      v_busy <= 1'b0;
      v_done <= 1'b0;
      v_full <= 1'b0;
      returning <= 1'b0;
      return_token <= 3'd0;
      recent_valid <= 4'd0;
      m0_valid <= 1'b0;
      m0_u <= 1'b0;
      m1_valid <= 1'b0;
      m1_u <= 1'b0;
      m2_ax_valid <= 1'b0;
      m2_bu_valid <= 1'b0;
      m3_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
    end else begin
      step_ready <= (step_ready && !promote) || (pop_chunk && chunk_last);
      a_count <= a_count + {1'b0, pop_a};
      chunk_count <= pop_chunk ? (chunk_last ? 3'd0 : chunk_count + 3'd1) : chunk_count;
      b_ready <= (b_ready && !promote_b) || (pop_b && b_count == 2'd3);
      b_count <= b_count + {1'b0, pop_b};
      step_active <= promote || (step_active && !step_finishing);

      if (promote) begin
        step_element <= 3'd0;
        step_token <= 3'd0;
        step_rank <= 1'b0;
      end else if (issue_step) begin
        step_rank <= !step_rank;
        if (step_rank) begin
          step_token <= single ? 3'd0 : step_token + 3'd1;
          if (single || step_token == 3'd7) begin
            step_element <= step_element + 3'd1;
          end
        end
      end

      u_active <= pop_u || (u_active && u_part != 2'd3);
      u_part <= pop_u ? 2'd0 : u_part + {1'b0, u_active};
      u_next_index <= pop_u ? (last_u ? 5'd0 : u_next_index + 5'd1) : u_next_index;
      v_busy <= (v_busy && !move) || promote_b;
      v_done <= (v_done && !move) || (m3_valid && m3_row_last);
      v_full <= move || (v_full && !row_take);
      returning <= pop_return || (returning && !return_last);
      return_token <= pop_return ? 3'd0 : return_token + {2'd0, returning};
      recent_valid <= {recent_valid[2:0], issue_step};
      m0_valid <= issue;
      m0_u <= issue_u;
      m1_valid <= m0_valid;
      m1_u <= m0_u;
      m2_ax_valid <= m1_valid && !m1_u;
      m2_bu_valid <= m1_valid && m1_u;
      m3_valid <= m2_bu_valid;
      f1_valid <= m2_ax_valid;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
    end
  end

  // outputs are cleared by the reset port itself, so that no credit or
  // u beat from before a reset reaches a sender that is already reset
  always @(posedge clk) begin
    credit <= port_rst_n && pop;
    ax_valid_q <= port_rst_n && returning;
  end

  always @(posedge clk) begin
    recent_index[0] <= step_index;
    recent_index[1] <= recent_index[0];
    recent_index[2] <= recent_index[1];
    recent_index[3] <= recent_index[2];
  end

  // next and current step, b and u word registers
  wire [63:0] next_a [0:3];
  wire [71:0] next_chunk [0:7];
  wire [63:0] next_b [0:3];
  wire current_clk;
  wire current_b_clk;
  wire u_word_clk;
  reg [255:0] current_a;
  reg [575:0] current_chunks;
  reg [255:0] current_b;

  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : a_words
      wire word_clk;
      reg [63:0] value;

      lra_clock_gate u_gate (
        .clk(clk),
        .enable((pop_a && a_count == word) || gate_hold),
        .test_enable(test_mode),
        .gclk(word_clk)
      );

      always @(posedge word_clk) begin
        value <= head_data;
      end

      assign next_a[word] = value;
    end

    for (word = 0; word < 8; word = word + 1) begin : chunk_words
      wire word_clk;
      reg [71:0] value;

      lra_clock_gate u_gate (
        .clk(clk),
        .enable((pop_chunk && chunk_count == word) || gate_hold),
        .test_enable(test_mode),
        .gclk(word_clk)
      );

      always @(posedge word_clk) begin
        value <= {head_scale, head_data};
      end

      assign next_chunk[word] = value;
    end

    for (word = 0; word < 4; word = word + 1) begin : b_words
      wire word_clk;
      reg [63:0] value;

      lra_clock_gate u_gate (
        .clk(clk),
        .enable((pop_b && b_count == word) || gate_hold),
        .test_enable(test_mode),
        .gclk(word_clk)
      );

      always @(posedge word_clk) begin
        value <= head_data;
      end

      assign next_b[word] = value;
    end
  endgenerate

  lra_clock_gate u_current_gate (
    .clk(clk),
    .enable(promote || gate_hold),
    .test_enable(test_mode),
    .gclk(current_clk)
  );

  lra_clock_gate u_current_b_gate (
    .clk(clk),
    .enable(promote_b || gate_hold),
    .test_enable(test_mode),
    .gclk(current_b_clk)
  );

  lra_clock_gate u_u_word_gate (
    .clk(clk),
    .enable(pop_u || gate_hold),
    .test_enable(test_mode),
    .gclk(u_word_clk)
  );

  always @(posedge current_clk) begin
    current_a <= {next_a[3], next_a[2], next_a[1], next_a[0]};
    current_chunks <= {next_chunk[7], next_chunk[6], next_chunk[5], next_chunk[4], next_chunk[3], next_chunk[2], next_chunk[1], next_chunk[0]};
  end

  always @(posedge current_b_clk) begin
    current_b <= {next_b[3], next_b[2], next_b[1], next_b[0]};
  end

  always @(posedge u_word_clk) begin
    u_word <= head_data;
    u_index <= u_next_index;
  end

  // operands, step cycle 16e + 2t + r and u word 4t + q with parts r = 4q + p
  wire [255:0] step_a_row = current_a >> (128 * step_rank);
  wire [15:0]  step_a = step_a_row[16 * step_element +: 16];
  wire [71:0]  step_chunk = current_chunks[72 * step_token +: 72];
  wire [7:0]   step_x = step_chunk[8 * step_element +: 8];
  wire [1:0]   u_group = u_index[1:0];
  wire [2:0]   u_token = u_index[4:2];
  wire [15:0]  u_b = current_b[64 * u_group + 16 * u_part +: 16];
  wire [15:0]  u_value = u_word[16 * u_part +: 16];
  wire u_first = u_group == 2'd0 && u_part == 2'd0;
  wire u_last = u_group == 2'd3 && u_part == 2'd3;

  wire lane_clk;

  lra_clock_gate u_lane_gate (
    .clk(clk),
    .enable(issue || m0_valid || m1_valid || m2_ax_valid || m2_bu_valid || f1_valid || f2_valid || f3_valid || gate_hold),
    .test_enable(test_mode),
    .gclk(lane_clk)
  );

  reg [15:0] m0_a;
  reg [15:0] m0_b;
  reg [3:0]  m0_index;
  reg        m0_first;
  reg        m0_last;
  reg        m0_row_last;

  always @(posedge lane_clk) begin
    m0_a <= issue_u ? u_b : step_a;
    m0_b <= issue_u ? u_value : {step_chunk[71:64], step_x};
    m0_index <= issue_u ? {u_token, 1'b0} : step_index;
    m0_first <= u_first;
    m0_last <= u_last;
    m0_row_last <= u_last && (single || u_token == 3'd7);
  end

  // one bf16 multiply per cycle
  wire        product_sign;
  wire [15:0] product_significand;
  wire [9:0]  product_exponent;
  wire        product_zero;
  wire        product_infinite;
  wire        product_nan;

  lra_tile_bf16_mul u_multiply (
    .a(m0_a),
    .b(m0_b),
    .activation(!m0_u),
    .sign(product_sign),
    .significand(product_significand),
    .exponent(product_exponent),
    .zero(product_zero),
    .infinite(product_infinite),
    .nan(product_nan)
  );

  reg        m1_sign;
  reg [15:0] m1_significand;
  reg [9:0]  m1_exponent;
  reg        m1_zero;
  reg        m1_infinite;
  reg        m1_nan;
  reg [3:0]  m1_index;
  reg        m1_first;
  reg        m1_last;
  reg        m1_row_last;

  always @(posedge lane_clk) begin
    m1_sign <= product_sign;
    m1_significand <= product_significand;
    m1_exponent <= product_exponent;
    m1_zero <= product_zero;
    m1_infinite <= product_infinite;
    m1_nan <= product_nan;
    m1_index <= m0_index;
    m1_first <= m0_first;
    m1_last <= m0_last;
    m1_row_last <= m0_row_last;
  end

  // a.x term as fp32, exact unless out of range. Its low eight fraction
  // bits are always zero and are not kept.
  wire        lead = m1_significand[15];
  wire [10:0] biased = {m1_exponent[9], m1_exponent} + (lead ? 11'd142 : 11'd141);
  wire [14:0] fraction = lead ? m1_significand[14:0] : {m1_significand[13:0], 1'b0};
  wire        term_overflow = !biased[10] && biased[9:0] >= 10'd255;
  wire        term_underflow = biased[10] || biased == 11'd0;
  reg  [23:0] term;

  always @(*) begin
    if (m1_nan) begin
      term = 24'h7fc000;
    end else if (m1_infinite || (!m1_zero && term_overflow)) begin
      term = {m1_sign, 8'hff, 15'd0};
    end else if (m1_zero || term_underflow) begin
      term = {m1_sign, 23'd0};
    end else begin
      term = {m1_sign, biased[7:0], fraction};
    end
  end

  // b.u term as a signed integer and its window shift
  wire [16:0] signed_product = m1_sign ? 17'd0 - {1'b0, m1_significand} : {1'b0, m1_significand};
  wire [10:0] window_shift = {m1_exponent[9], m1_exponent} - {{2{lsb_exponent[8]}}, lsb_exponent};

  reg [23:0] m2_term;
  reg [3:0]  m2_index;
  reg [15:0] m2_select;
  reg [16:0] m2_product;
  reg [10:0] m2_shift;
  reg        m2_flag;
  reg        m2_first;
  reg        m2_last;
  reg        m2_row_last;

  always @(posedge lane_clk) begin
    m2_term <= term;
    m2_index <= m1_index;
    m2_select <= 16'd1 << m1_index;
    m2_product <= signed_product;
    m2_shift <= window_shift;
    m2_flag <= m1_nan || m1_infinite;
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_row_last <= m1_row_last;
  end

  // u accumulators, index {t, r}
  wire [31:0] u_accumulator [0:15];
  wire [31:0] sum;
  wire clear = !rst_n || return_last;
  reg [3:0] m3_index;
  reg [3:0] f2_index;
  reg [3:0] f3_index;
  reg [3:0] f4_index;

  // the accumulator is read through a one-hot select, decoded a stage early
  reg [31:0] accumulator_read;
  integer entry;

  always @(*) begin
    accumulator_read = 32'd0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      accumulator_read = accumulator_read | (u_accumulator[entry] & {32{m2_select[entry]}});
    end
  end

  lra_tile_fp32_add u_add (
    .clk(lane_clk),
    .a(accumulator_read),
    .b({m2_term, 8'd0}),
    .result(sum)
  );

  always @(posedge lane_clk) begin
    m3_index <= m2_index;
    f2_index <= m3_index;
    f3_index <= f2_index;
    f4_index <= f3_index;
  end

  genvar accumulator;
  generate
    for (accumulator = 0; accumulator < 16; accumulator = accumulator + 1) begin : u_file
      wire entry_clk;
      reg [31:0] value;

      lra_clock_gate u_gate (
        .clk(clk),
        .enable((f4_valid && f4_index == accumulator) || clear || gate_hold),
        .test_enable(test_mode),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= clear ? 32'd0 : sum;
      end

      assign u_accumulator[accumulator] = value;
    end
  endgenerate

  // return u as bf16, one token per beat
  wire ax_clk;
  reg [31:0] ax_data_q;

  lra_clock_gate u_ax_gate (
    .clk(clk),
    .enable(returning || gate_hold),
    .test_enable(test_mode),
    .gclk(ax_clk)
  );

  always @(posedge ax_clk) begin
    ax_data_q <= {round_bf16(u_accumulator[{return_token, 1'b1}]), round_bf16(u_accumulator[{return_token, 1'b0}])};
  end

  // b.u term aligned into the window
  wire [47:0] window_term;

  lra_tile_align #(
    .WIDTH(17)
  ) u_align (
    .value(m2_product),
    .shift(m2_shift),
    .aligned(window_term)
  );

  always @(posedge lane_clk) begin
    m3_term <= window_term;
    m3_flag <= m2_flag;
    m3_first <= m2_first;
    m3_last <= m2_last;
    m3_row_last <= m2_row_last;
  end

  // v accumulation, r in order for each token
  wire run_clk;
  reg [47:0] v_run;
  reg        v_run_flag;

  wire [47:0] v_base = m3_first ? 48'd0 : v_run;
  wire [48:0] v_wide = {v_base[47], v_base} + {m3_term[47], m3_term};
  wire v_overflow = v_wide[48] ^ v_wide[47];
  wire [47:0] v_sum = v_overflow ? {v_wide[48], {47{~v_wide[48]}}} : v_wide[47:0];
  wire v_flag = (!m3_first && v_run_flag) || m3_flag;

  lra_clock_gate u_run_gate (
    .clk(clk),
    .enable(m3_valid || gate_hold),
    .test_enable(test_mode),
    .gclk(run_clk)
  );

  always @(posedge run_clk) begin
    v_run <= v_sum;
    v_run_flag <= v_flag;
  end

  wire [48:0] v_work [0:7];
  wire side_clk;
  reg [391:0] v_side;

  genvar token;
  generate
    for (token = 0; token < 8; token = token + 1) begin : v_words
      wire word_clk;
      reg [48:0] value;

      lra_clock_gate u_gate (
        .clk(clk),
        .enable((m3_valid && m3_last && m3_index[3:1] == token) || gate_hold),
        .test_enable(test_mode),
        .gclk(word_clk)
      );

      always @(posedge word_clk) begin
        value <= {v_flag, v_sum};
      end

      assign v_work[token] = value;
    end
  endgenerate

  lra_clock_gate u_side_gate (
    .clk(clk),
    .enable(move || gate_hold),
    .test_enable(test_mode),
    .gclk(side_clk)
  );

  always @(posedge side_clk) begin
    v_side <= {v_work[7], v_work[6], v_work[5], v_work[4], v_work[3], v_work[2], v_work[1], v_work[0]};
  end

  wire [48:0] read_word = v_side[49 * read_token +: 49];

  assign adp_credit = credit;
  assign ax_valid = ax_valid_q;
  assign ax_data = ax_data_q;
  assign row_ready = v_full;
  assign read_value = read_word[47:0];
  assign read_nan = read_word[48];

endmodule
