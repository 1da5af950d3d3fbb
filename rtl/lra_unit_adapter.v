module lra_unit_adapter (
  input clk,
  input rst_n,
  input test_mode,
  input job_start,
  input cfg_single,
  input cfg_adapter,
  input [15:0] cfg_sets,
  input [15:0] cfg_groups,
  input [255:0] beat,
  input load_words,
  output accept_words,
  output reg [1:0] queue_ce,
  output reg [1:0] queue_we,
  output reg [7:0] queue_address0,
  output reg [7:0] queue_address1,
  output [63:0] queue_wdata,
  input [63:0] queue_rdata0,
  input [63:0] queue_rdata1,
  input [15:0] act_sets_filled,
  input [8:0] act_words_filled,
  input [15:0] scale_sets_filled,
  input [5:0] scale_words_filled,
  output act_read,
  output act_bank,
  output [7:0] act_address,
  output [1:0] act_chunk,
  input [63:0] act_word,
  output scale_read,
  output [6:0] scale_address,
  input scale_grant,
  input [63:0] scale_word,
  input [7:0] credit,
  input [7:0] ax_valid,
  input [255:0] ax_data,
  output row_sent,
  output reg return_done,
  output reg bus_valid,
  output reg [7:0] bus_select,
  output reg [2:0] bus_op,
  output reg [63:0] bus_data,
  output reg [7:0] bus_scale
);

  localparam [2:0] OP_LOAD_A = 3'd1;
  localparam [2:0] OP_LOAD_B = 3'd2;
  localparam [2:0] OP_ACT = 3'd3;
  localparam [2:0] OP_U = 3'd4;
  localparam [2:0] OP_RETURN = 3'd5;

  localparam [1:0] PHASE_IDLE = 2'd0;
  localparam [1:0] PHASE_STEP = 2'd1;
  localparam [1:0] PHASE_RETURN = 2'd2;
  localparam [1:0] PHASE_ROW = 2'd3;

  localparam [1:0] PART_LOAD_B = 2'd0;
  localparam [1:0] PART_LOAD_A = 2'd1;
  localparam [1:0] PART_WORDS = 2'd2;

  // word queue in the two adapter banks
  // Fill writes mostly go ahead of the reads, which come in bursts that the
  // lane does not wait for, while a held adapter beat can stop the weight
  // beats behind it. A read yields when the holding register held a word
  // in the previous cycle, which keeps the decision off the fill input, and
  // only a word loaded in this cycle waits for a read.
  reg queue_writing;
  reg word_waiting;
  reg [8:0] write_pointer;
  reg [8:0] read_pointer;
  reg [9:0] queue_count;
  reg [1:0] queue_free;
  wire word_present;
  wire queue_write;
  wire queue_read;
  wire read_clear;

  lra_unit_hold #(
    .WIDTH(64),
    .WORDS(4)
  ) u_word_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(load_words),
    .beat(beat),
    .written(queue_writing),
    .accept(accept_words),
    .word(queue_wdata),
    .present_next(word_present)
  );

  assign queue_write = word_present && queue_free[write_pointer[8]] && !(queue_read && read_pointer[8] == write_pointer[8]);
  assign read_clear = !(word_waiting && queue_free[write_pointer[8]] && read_pointer[8] == write_pointer[8]);

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      queue_count <= 10'd0;
      queue_free <= 2'b11;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 9'd1;
        if (write_pointer[7:0] == 8'd255) begin
          queue_free[write_pointer[8]] <= 1'b0;
        end
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 9'd1;
        if (read_pointer[7:0] == 8'd255) begin
          queue_free[read_pointer[8]] <= 1'b1;
        end
      end
      queue_count <= queue_count + {9'd0, queue_write} - {9'd0, queue_read};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_ce <= 2'b00;
      queue_we <= 2'b00;
      queue_writing <= 1'b0;
      word_waiting <= 1'b0;
    end else begin
      queue_ce[0] <= (queue_write && !write_pointer[8]) || (queue_read && !read_pointer[8]);
      queue_ce[1] <= (queue_write && write_pointer[8]) || (queue_read && read_pointer[8]);
      queue_we[0] <= queue_write && !write_pointer[8];
      queue_we[1] <= queue_write && write_pointer[8];
      queue_writing <= queue_write;
      word_waiting <= word_present;
    end
  end

  always @(posedge clk) begin
    queue_address0 <= queue_read && !read_pointer[8] ? read_pointer[7:0] : write_pointer[7:0];
    queue_address1 <= queue_read && read_pointer[8] ? read_pointer[7:0] : write_pointer[7:0];
  end

  // credits
  reg [3:0] credits [0:7];
  reg [7:0] credit_left;
  wire all_credit;
  wire issue;
  wire issue_broadcast;
  wire [7:0] issue_one;
  integer tile;

  assign all_credit = &credit_left;

  always @(posedge clk) begin
    for (tile = 0; tile < 8; tile = tile + 1) begin
      if (!rst_n) begin
        credits[tile] <= 4'd8;
        credit_left[tile] <= 1'b1;
      end else begin
        credits[tile] <= credits[tile] + {3'd0, credit[tile]} - {3'd0, issue_broadcast || issue_one[tile]};
        credit_left[tile] <= credits[tile] + {3'd0, credit[tile]} - {3'd0, issue_broadcast || issue_one[tile]} != 4'd0;
      end
    end
  end

  // program walker
  reg [1:0] phase;
  reg [1:0] part;
  reg [15:0] step_set;
  reg [15:0] sets_left;
  reg [15:0] groups_left;
  reg [6:0] step;
  reg step_range;
  reg has_step;
  reg [4:0] load_index;
  reg [4:0] u_index;
  reg [2:0] act_index;
  reg act_next;
  reg u_valid;
  reg [2:0] word_op;
  reg word_ready;
  wire load_word;
  wire [2:0] load_tile;
  wire act_present;
  wire scale_present;
  wire first_act;
  wire last_load;
  wire last_act;
  wire last_u;
  wire act_due;
  wire last_row;

  assign load_tile = load_index[4:2];
  assign load_word = word_op == OP_LOAD_A || word_op == OP_LOAD_B;
  assign first_act = act_index == 3'd0;
  assign last_load = load_index == 5'd31;
  assign last_act = cfg_single || act_index == 3'd7;
  assign last_u = cfg_single ? u_index == 5'd3 : u_index == 5'd31;
  assign act_due = has_step && (cfg_single ? u_index == 5'd3 : u_index[4:3] == 2'd3);
  assign last_row = groups_left == 16'd1;

  // The interleave sends the step's ACT words between the last U words of
  // the row, so that they enter the tile's queue while U words ahead of them
  // still keep the lane busy. Sent after all U words, they would only enter
  // as the last U words leave, and the lane would idle before each step.
  always @(*) begin
    case (phase)
      PHASE_STEP: word_op = part == PART_LOAD_A ? OP_LOAD_A : OP_ACT;
      PHASE_RETURN: word_op = OP_RETURN;
      PHASE_ROW: begin
        if (part == PART_LOAD_B) begin
          word_op = OP_LOAD_B;
        end else if (part == PART_LOAD_A) begin
          word_op = OP_LOAD_A;
        end else begin
          word_op = act_next ? OP_ACT : OP_U;
        end
      end
      default: word_op = 3'd0;
    endcase
  end

  // ACT sources
  assign act_bank = step_set[0];
  assign act_address = cfg_single ? {3'd0, step[6:2]} : {step[6:2], act_index};
  assign act_chunk = step[1:0];
  assign scale_address = {step_set[0], 1'b0, step[6:2]};
  assign act_present = act_sets_filled != step_set || act_words_filled > {1'b0, act_address};
  assign scale_present = scale_sets_filled != step_set || scale_words_filled > {1'b0, step[6:2]};

  always @(*) begin
    case (word_op)
      OP_LOAD_A, OP_LOAD_B: word_ready = queue_count != 10'd0 && credit_left[load_tile] && read_clear;
      OP_ACT: word_ready = all_credit && act_present && (!first_act || (scale_present && scale_grant));
      OP_U: word_ready = all_credit && u_valid;
      OP_RETURN: word_ready = all_credit;
      default: word_ready = 1'b0;
    endcase
  end

  assign issue = word_ready;
  assign issue_broadcast = issue && !load_word;
  assign issue_one = issue && load_word ? 8'd1 << load_tile : 8'd0;
  assign queue_read = issue && load_word;
  assign act_read = issue && word_op == OP_ACT;
  assign scale_read = act_read && first_act;
  assign row_sent = issue && word_op == OP_U && last_u;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      part <= PART_LOAD_A;
      step_set <= 16'd0;
      sets_left <= 16'd1;
      groups_left <= 16'd1;
      step <= 7'd0;
      step_range <= 1'b1;
      has_step <= 1'b0;
      load_index <= 5'd0;
      u_index <= 5'd0;
      act_index <= 3'd0;
      act_next <= 1'b0;
    end else if (job_start) begin
      phase <= cfg_adapter ? PHASE_STEP : PHASE_IDLE;
      part <= PART_LOAD_A;
      step_set <= 16'd0;
      sets_left <= cfg_sets;
      groups_left <= cfg_groups;
      step <= 7'd0;
      step_range <= 1'b1;
      has_step <= 1'b0;
      load_index <= 5'd0;
      u_index <= 5'd0;
      act_index <= 3'd0;
      act_next <= 1'b0;
    end else if (issue) begin
      case (phase)
        PHASE_STEP: begin
          if (part == PART_LOAD_A) begin
            load_index <= load_index + 5'd1;
            if (last_load) begin
              part <= PART_WORDS;
            end
          end else begin
            act_index <= act_index + 3'd1;
            if (last_act) begin
              act_index <= 3'd0;
              part <= PART_LOAD_A;
              step <= step + 7'd1;
              if (step == 7'd127) begin
                phase <= PHASE_RETURN;
              end
            end
          end
        end
        PHASE_RETURN: begin
          phase <= PHASE_ROW;
          part <= PART_LOAD_B;
          step_set <= step_set + 16'd1;
          groups_left <= cfg_groups;
          step <= 7'd0;
          step_range <= 1'b1;
          has_step <= sets_left != 16'd1;
        end
        default: begin
          if (part == PART_LOAD_B) begin
            load_index <= load_index + 5'd1;
            if (last_load) begin
              part <= has_step ? PART_LOAD_A : PART_WORDS;
            end
          end else if (part == PART_LOAD_A) begin
            load_index <= load_index + 5'd1;
            if (last_load) begin
              part <= PART_WORDS;
            end
          end else if (!act_next && !act_due && !last_u) begin
            u_index <= u_index + 5'd1;
          end else if (!act_next && act_due) begin
            act_next <= 1'b1;
          end else if (act_next && !last_act) begin
            act_next <= 1'b0;
            act_index <= act_index + 3'd1;
            u_index <= u_index + 5'd1;
          end else begin
            act_next <= 1'b0;
            act_index <= 3'd0;
            u_index <= 5'd0;
            part <= PART_LOAD_B;
            if (!last_row) begin
              groups_left <= groups_left - 16'd1;
              step <= step + 7'd1;
              step_range <= step_range && step != 7'd127;
              has_step <= sets_left != 16'd1 && step_range && step != 7'd127;
            end else if (sets_left == 16'd1) begin
              phase <= PHASE_IDLE;
            end else begin
              sets_left <= sets_left - 16'd1;
              part <= PART_LOAD_A;
              if (cfg_groups < 16'd128) begin
                phase <= PHASE_STEP;
                step <= cfg_groups[6:0];
              end else begin
                phase <= PHASE_RETURN;
              end
            end
          end
        end
      endcase
    end
  end

  // u store
  // Pair i * 8 + t holds {u[2i + 1][t], u[2i][t]} as tile i returns it.
  // Each tile's eight pairs share a clock gate, so every pair keeps its own
  // select on the tile's return count.
  wire [31:0] u_pairs [0:63];
  reg [3:0] returned [0:7];
  reg [7:0] returned_all;
  wire [3:0] return_beats;
  integer index;
  genvar slice;

  assign return_beats = cfg_single ? 4'd1 : 4'd8;

  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : u_slices
      wire slice_clk;
      reg [31:0] pairs [0:7];

      lra_clock_gate u_gate (
        .clk(clk),
        .enable(ax_valid[slice] || !rst_n),
        .test_enable(test_mode),
        .gclk(slice_clk)
      );

      always @(posedge slice_clk) begin
        if (ax_valid[slice]) begin
          pairs[returned[slice][2:0]] <= ax_data[32 * slice +: 32];
        end
      end

      assign u_pairs[slice * 8 + 0] = pairs[0];
      assign u_pairs[slice * 8 + 1] = pairs[1];
      assign u_pairs[slice * 8 + 2] = pairs[2];
      assign u_pairs[slice * 8 + 3] = pairs[3];
      assign u_pairs[slice * 8 + 4] = pairs[4];
      assign u_pairs[slice * 8 + 5] = pairs[5];
      assign u_pairs[slice * 8 + 6] = pairs[6];
      assign u_pairs[slice * 8 + 7] = pairs[7];
    end
  endgenerate

  always @(posedge clk) begin
    for (index = 0; index < 8; index = index + 1) begin
      if (!rst_n || return_done) begin
        returned[index] <= 4'd0;
      end else if (ax_valid[index]) begin
        returned[index] <= returned[index] + 4'd1;
      end
    end
  end

  always @(*) begin
    for (index = 0; index < 8; index = index + 1) begin
      returned_all[index] = returned[index] == return_beats;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      return_done <= 1'b0;
      u_valid <= 1'b0;
    end else begin
      return_done <= &returned_all && !return_done;
      if (issue && word_op == OP_RETURN) begin
        u_valid <= 1'b0;
      end else if (return_done) begin
        u_valid <= 1'b1;
      end
    end
  end

  // issue pipeline
  reg [2:0] op_delay1;
  reg [2:0] op_delay2;
  reg [2:0] op_delay3;
  reg [7:0] select_delay1;
  reg [7:0] select_delay2;
  reg [7:0] select_delay3;
  reg [2:0] token_delay1;
  reg [2:0] token_delay2;
  reg [2:0] token_delay3;
  reg [1:0] read_bank_delay;
  reg [4:0] u_delay1;
  reg [4:0] u_delay2;
  reg [63:0] queue_word;
  reg [63:0] u_word;
  wire [2:0] u_token;
  wire [1:0] u_quad;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_delay1 <= 3'd0;
      op_delay2 <= 3'd0;
      op_delay3 <= 3'd0;
      select_delay1 <= 8'd0;
      select_delay2 <= 8'd0;
      select_delay3 <= 8'd0;
    end else begin
      op_delay1 <= issue ? word_op : 3'd0;
      op_delay2 <= op_delay1;
      op_delay3 <= op_delay2;
      select_delay1 <= issue_one;
      select_delay2 <= select_delay1;
      select_delay3 <= select_delay2;
    end
  end

  always @(posedge clk) begin
    token_delay1 <= cfg_single ? 3'd0 : act_index;
    token_delay2 <= token_delay1;
    token_delay3 <= token_delay2;
    read_bank_delay <= {read_bank_delay[0], read_pointer[8]};
    u_delay1 <= u_index;
    u_delay2 <= u_delay1;
  end

  assign u_token = cfg_single ? 3'd0 : u_delay2[4:2];
  assign u_quad = u_delay2[1:0];

  wire queue_word_load;
  wire u_word_load;
  wire queue_word_clk;
  wire u_word_clk;

  assign queue_word_load = op_delay2 == OP_LOAD_A || op_delay2 == OP_LOAD_B;
  assign u_word_load = op_delay2 == OP_U;

  lra_clock_gate u_queue_word_gate (
    .clk(clk),
    .enable(queue_word_load || !rst_n),
    .test_enable(test_mode),
    .gclk(queue_word_clk)
  );

  lra_clock_gate u_u_word_gate (
    .clk(clk),
    .enable(u_word_load || !rst_n),
    .test_enable(test_mode),
    .gclk(u_word_clk)
  );

  always @(posedge queue_word_clk) begin
    if (queue_word_load) begin
      queue_word <= read_bank_delay[1] ? queue_rdata1 : queue_rdata0;
    end
  end

  always @(posedge u_word_clk) begin
    if (u_word_load) begin
      u_word <= {u_pairs[{u_quad, 1'b1, u_token}], u_pairs[{u_quad, 1'b0, u_token}]};
    end
  end

  // bus register
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_select <= 8'd0;
      bus_op <= 3'd0;
    end else begin
      bus_valid <= op_delay3 != 3'd0;
      bus_select <= select_delay3;
      bus_op <= op_delay3;
    end
  end

  always @(posedge clk) begin
    case (op_delay3)
      OP_LOAD_A, OP_LOAD_B: bus_data <= queue_word;
      OP_ACT: bus_data <= act_word;
      OP_U: bus_data <= u_word;
      default: bus_data <= 64'd0;
    endcase
    bus_scale <= scale_word[8 * token_delay3 +: 8];
  end

endmodule
