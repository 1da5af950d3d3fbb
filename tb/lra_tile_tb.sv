module lra_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 32;
  localparam int PARTS = 32 / LANES;
  localparam int MAX_ROWS = 256;
  localparam int ADAPTER_DEPTH = 1 << 15;
  localparam int AX_DEPTH = 1 << 12;
  localparam int WATCHDOG_CYCLES = 40000;

  localparam logic [2:0] OP_LOAD_A = 3'd1;
  localparam logic [2:0] OP_LOAD_B = 3'd2;
  localparam logic [2:0] OP_ACT = 3'd3;
  localparam int STEP_CYCLES = 128;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic act_valid = 1'b0;
  logic act_en = 1'b0;
  logic [2:0] act_token = 3'd0;
  logic act_first = 1'b0;
  logic act_last = 1'b0;
  logic act_swap = 1'b0;
  logic [255:0] act_data = '0;
  logic [7:0] act_scale = 8'd0;
  logic wgt_valid = 1'b0;
  logic [127:0] wgt_data = '0;
  logic [7:0] wgt_scale = 8'd0;
  logic adp_valid = 1'b0;
  logic adp_sel = 1'b0;
  logic [2:0] adp_op = 3'd0;
  logic [63:0] adp_data = '0;
  logic [7:0] adp_scale = 8'd0;
  logic adp_credit;
  logic cfg_single = 1'b0;
  logic cfg_adapter = 1'b0;
  logic [8:0] cfg_lsb_exp = 9'd0;
  logic ax_valid;
  logic [31:0] ax_data;
  logic out_valid;
  logic [127:0] out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

  lra_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .act_valid(act_valid),
    .act_en(act_en),
    .act_token(act_token),
    .act_first(act_first),
    .act_last(act_last),
    .act_swap(act_swap),
    .act_data(act_data),
    .act_scale(act_scale),
    .wgt_valid(wgt_valid),
    .wgt_data(wgt_data),
    .wgt_scale(wgt_scale),
    .adp_valid(adp_valid),
    .adp_sel(adp_sel),
    .adp_op(adp_op),
    .adp_data(adp_data),
    .adp_scale(adp_scale),
    .adp_credit(adp_credit),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid),
    .ax_data(ax_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  logic [31:0] random_state = 32'h6b43a9b5;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = next_random();
    return word;
  endfunction

  task automatic fail(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  initial begin
    #2_000_000;
    fail("time limit of 2 ms reached");
  end

  // case files
  string case_name = "tile_batch";
  int seed = 1;
  logic gaps = 1'b0;

  logic [31:0] config_words [0:5];
  logic [135:0] weight_blocks [0:32*MAX_ROWS-1];
  logic [263:0] act_beats [0:256*MAX_ROWS-1];
  logic [75:0] adapter_words [0:ADAPTER_DEPTH-1];
  logic [127:0] out_rows [0:MAX_ROWS-1];
  logic [31:0] ax_beats [0:AX_DEPTH-1];

  logic single = 1'b0;
  int rows = 0;
  int adapter_total = 0;
  int ax_total = 0;
  int tile = 0;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/tile/", case_name, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "weights.hex"}, weight_blocks);
    $readmemh({folder, "act.hex"}, act_beats);
    $readmemh({folder, "out.hex"}, out_rows);
    single = config_words[0][0];
    rows = int'(config_words[2]);
    adapter_total = int'(config_words[3]);
    ax_total = int'(config_words[4]);
    tile = int'(config_words[5]);
    if (adapter_total > 0) $readmemh({folder, "adp.hex"}, adapter_words);
    if (ax_total > 0) $readmemh({folder, "ax.hex"}, ax_beats);
    if (rows < 1 || rows > MAX_ROWS || adapter_total > ADAPTER_DEPTH || ax_total > AX_DEPTH || tile > 7)
      fail($sformatf("case %s: %0d rows, %0d adapter words, %0d ax beats, tile %0d", case_name, rows,
                     adapter_total, ax_total, tile));
    cfg_single = config_words[0][0];
    cfg_adapter = config_words[0][1];
    cfg_lsb_exp = config_words[1][8:0];
  endtask

  // stream state, updated only at the falling edge of core_clk
  logic running = 1'b0;
  logic checking = 1'b0;
  int row = 0;
  int beat = 0;
  int part = 0;
  int swaps = 0;
  int strobes = 0;
  int rows_out = 0;
  int ax_count = 0;
  int credit = 8;
  int adapter_next = 0;
  int load_position = 0;
  logic group_open = 1'b0;
  int foreign_left = 0;
  logic [2:0] foreign_op = 3'd0;
  longint progress_cycle = 0;
  int credited = 0;
  int steps_in_run = 0;
  longint step_cycle = 0;
  longint widest_step = 0;

  // Lane schedule in batch mode. Credits return in program order, and the
  // first word of a step leaves the queue one cycle after the step before it
  // is promoted. In a run of steps with nothing between them, the interval
  // from the fourth step on is one whole step: 128 multiplies on consecutive
  // lane cycles.
  task automatic check_step_start();
    logic [2:0] op;
    logic [2:0] previous;
    longint interval;
    op = adapter_words[credited][74:72];
    previous = credited > 0 ? adapter_words[credited - 1][74:72] : 3'd0;
    if (op != OP_LOAD_A || previous == OP_LOAD_A) return;
    steps_in_run = previous == OP_ACT ? steps_in_run + 1 : 1;
    interval = core_cycle - step_cycle;
    step_cycle = core_cycle;
    if (single || steps_in_run < 4) return;
    if (interval > widest_step) widest_step = interval;
    if (interval > STEP_CYCLES)
      fail($sformatf("adapter word %0d: step started %0d cycles after the step before it, more than %0d",
                     credited, interval, STEP_CYCLES));
  endtask

  always @(negedge core_clk) begin
    int rows_left;
    logic holding;
    logic fresh;
    logic blocked;
    logic strobe;
    logic ours;
    logic first;
    logic last;
    logic swap;
    logic [2:0] token;
    int block;
    int line;
    logic [75:0] word;
    logic [2:0] op;

    // outputs of the edge just passed
    rows_left = rows_out;
    if (checking) begin
      if ($isunknown({out_valid, ax_valid, adp_credit}))
        fail("out_valid, ax_valid or adp_credit is unknown after reset");
      if (out_valid) begin
        if (rows_out >= rows) fail($sformatf("out_valid for a row beyond the %0d rows of the case", rows));
        if (out_data !== out_rows[rows_out])
          fail($sformatf("row %0d: expected out_data %032h, got %032h", rows_out, out_rows[rows_out], out_data));
        rows_out++;
        progress_cycle = core_cycle;
      end
      if (ax_valid) begin
        if (ax_count >= ax_total) fail($sformatf("ax_valid beyond the %0d beats of the case", ax_total));
        if (ax_data !== ax_beats[ax_count])
          fail($sformatf("ax beat %0d: expected %08h, got %08h", ax_count, ax_beats[ax_count], ax_data));
        ax_count++;
        progress_cycle = core_cycle;
      end
      if (adp_credit) begin
        if (credit >= 8) fail("adp_credit pulse with all eight credits at the sender");
        credit++;
        check_step_start();
        credited++;
      end
      if (core_cycle - progress_cycle > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: nothing moved for %0d cycles (row %0d beat %0d, %0d rows out, adapter word %0d)",
                       WATCHDOG_CYCLES, row, beat, rows_out, adapter_next));
    end

    // activation beat
    holding = running && part > 0;
    fresh = 1'b0;
    blocked = 1'b0;
    token = 3'd0;
    if (holding) begin
      part--;
    end else if (running && row < rows) begin
      if (single) begin
        ours = beat / 32 == tile;
        block = 32 * row + beat % 32;
        line = block;
        token = 3'd0;
        first = beat % 32 == 0;
        last = beat % 32 == 31;
        swap = 1'b1;
      end else begin
        ours = 1'b1;
        block = 32 * row + beat / 8;
        line = 256 * row + beat;
        token = 3'(beat % 8);
        first = beat / 8 == 0;
        last = beat / 8 == 31;
        swap = beat % 8 == 0;
      end
      if (ours && swap && strobes <= block) blocked = 1'b1;
      else if (ours && last && rows_left < row) fresh = 1'b0;
      else fresh = !(gaps && random_below(4) == 0);
      if (fresh) begin
        act_valid = 1'b1;
        act_en = ours;
        act_token = token;
        act_first = first;
        act_last = last;
        act_swap = swap;
        act_data = ours ? act_beats[line][255:0] : random_word();
        act_scale = ours ? act_beats[line][263:256] : 8'(next_random());
        part = PARTS - 1;
        progress_cycle = core_cycle;
        if (ours && swap) swaps++;
        beat++;
        if (beat == 256) begin
          beat = 0;
          row++;
        end
      end
    end
    if (running && !holding && !fresh) begin
      act_valid = 1'b0;
      act_en = 1'(next_random());
      act_token = 3'(next_random());
      {act_first, act_last, act_swap} = 3'(next_random());
      act_data = random_word();
      act_scale = 8'(next_random());
    end

    // weight strobe, never before the previous block is swapped in
    strobe = 1'b0;
    if (running && strobes < 32 * rows && swaps >= strobes) begin
      if (gaps) strobe = blocked || random_below(2) == 0;
      else if (single) strobe = 1'b1;
      else strobe = fresh ? token == 3'(tile) : !holding;
    end
    if (strobe) begin
      wgt_valid = 1'b1;
      wgt_scale = weight_blocks[strobes][135:128];
      wgt_data = weight_blocks[strobes][127:0];
      strobes++;
    end else begin
      wgt_valid = 1'b0;
      wgt_scale = 8'(next_random());
      wgt_data = random_word();
    end

    // adapter word; each tile's LOAD words sit in tile order among those of the other seven
    op = 3'd0;
    if (running && foreign_left == 0 && adapter_next < adapter_total) begin
      word = adapter_words[adapter_next];
      op = word[74:72];
      if ((op == OP_LOAD_A || op == OP_LOAD_B) && load_position == 0 && !group_open) begin
        group_open = 1'b1;
        foreign_left = 4 * tile;
        foreign_op = op;
      end
    end
    adp_valid = 1'b0;
    if (running && !(gaps && random_below(4) == 0)) begin
      if (foreign_left > 0) begin
        adp_valid = 1'b1;
        adp_sel = 1'b0;
        adp_op = foreign_op;
        adp_data = {next_random(), next_random()};
        adp_scale = 8'(next_random());
        foreign_left--;
      end else if (adapter_next < adapter_total && credit > 0) begin
        adp_valid = 1'b1;
        adp_sel = (op == OP_LOAD_A || op == OP_LOAD_B) ? 1'b1 : 1'(next_random());
        adp_op = op;
        adp_scale = word[71:64];
        adp_data = word[63:0];
        credit--;
        adapter_next++;
        progress_cycle = core_cycle;
        if (op == OP_LOAD_A || op == OP_LOAD_B) begin
          load_position++;
          if (load_position == 4) begin
            load_position = 0;
            group_open = 1'b0;
            foreign_left = 4 * (7 - tile);
          end
        end
      end
    end
    if (!adp_valid) begin
      adp_sel = 1'(next_random());
      adp_op = 3'(next_random());
      adp_data = {next_random(), next_random()};
      adp_scale = 8'(next_random());
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) fail("no +case given");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9e3779b9 + 32'd1;
    gaps = $test$plusargs("gaps=1");
    load_case();

    // reset, sampled synchronously by the tile
    core_rst_n = 1'b0;
    repeat (80) @(negedge core_clk);
    core_rst_n = 1'b1;
    progress_cycle = core_cycle;
    checking = 1'b1;
    running = 1'b1;

    wait (row == rows && rows_out == rows && ax_count == ax_total && adapter_next == adapter_total
          && foreign_left == 0 && credit == 8);
    repeat (300) @(negedge core_clk);
    $display("%s: %0d rows, %0d ax beats and %0d adapter words checked", case_name, rows_out, ax_count,
             adapter_next);
    if (widest_step > 0) $display("%s: widest step interval %0d cycles", case_name, widest_step);
    $display("BENCH PASS");
    $finish;
  end

endmodule
