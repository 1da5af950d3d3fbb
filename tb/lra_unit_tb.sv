module lra_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 32;
  localparam int NODE = 5;
  localparam int MAX_JOBS = 64;
  localparam int CONFIG_DEPTH = 1 + 7 * MAX_JOBS;
  localparam int FILL_DEPTH = 1 << 17;
  localparam int RESULT_DEPTH = 1 << 14;
  localparam int PRODUCTS_PER_GROUP = 8 * 32 * 32 * 8;
  localparam int GROUP_CYCLES = 256 * 32 / LANES;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_SETS = 8'h01;
  localparam logic [7:0] REG_GROUPS = 8'h02;
  localparam logic [7:0] REG_LSB_EXP = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ID = 8'h05;

  localparam logic [15:0] STATUS_BUSY = 16'h0001;
  localparam logic [15:0] STATUS_PENDING = 16'h0002;
  localparam logic [15:0] STATUS_DROPPED = 16'h0004;
  localparam logic [15:0] STATUS_BAD_KIND = 16'h0008;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [2:0] fill_kind = 3'd0;
  logic [255:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_last;
  logic [127:0] res_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  lra_unit dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // seeded generator, the same sequence in every simulator
  logic [31:0] random_state = 32'h2545f491;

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

  // verdict
  task automatic fail(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  initial begin
    #5_000_000;
    fail("time limit of 5 ms reached");
  end

  // case files
  string test_name = "workload";
  string case_name = "";
  int seed = 1;

  logic [31:0] config_words [0:CONFIG_DEPTH-1];
  logic [259:0] fill_beats [0:FILL_DEPTH-1];
  logic [128:0] result_beats [0:RESULT_DEPTH-1];

  int job_count = 0;
  int job_sets [0:MAX_JOBS-1];
  int job_groups [0:MAX_JOBS-1];
  logic [15:0] job_lsb_exp [0:MAX_JOBS-1];
  logic [15:0] job_control [0:MAX_JOBS-1];
  int fill_start [0:MAX_JOBS];
  int result_start [0:MAX_JOBS];

  task automatic load_case();
    string folder;
    int base;
    folder = {"tests/cases/unit/", case_name, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "fill.hex"}, fill_beats);
    $readmemh({folder, "result.hex"}, result_beats);
    job_count = int'(config_words[0]);
    if (job_count < 1 || job_count > MAX_JOBS)
      fail($sformatf("case %s holds %0d jobs", case_name, job_count));
    fill_start[0] = 0;
    result_start[0] = 0;
    for (int job = 0; job < job_count; job++) begin
      base = 1 + 7 * job;
      job_sets[job] = int'(config_words[base]);
      job_groups[job] = int'(config_words[base + 1]);
      job_lsb_exp[job] = {7'd0, config_words[base + 2][8:0]};
      job_control[job] = config_words[base + 3][15:0] & 16'h0006;
      fill_start[job + 1] = fill_start[job] + int'(config_words[base + 4]);
      result_start[job + 1] = result_start[job] + int'(config_words[base + 5]);
      if (int'(config_words[base + 5]) != 8 * job_sets[job] * job_groups[job])
        fail($sformatf("job %0d of case %s: %0d result beats for S = %0d, R = %0d",
                       job, case_name, config_words[base + 5], job_sets[job], job_groups[job]));
    end
    if (fill_start[job_count] > FILL_DEPTH || result_start[job_count] > RESULT_DEPTH)
      fail($sformatf("case %s is larger than the bench memories", case_name));
    if ($isunknown(fill_beats[fill_start[job_count] - 1]) || $isunknown(result_beats[result_start[job_count] - 1]))
      fail($sformatf("case %s has fewer beats than its config.hex states", case_name));
  endtask

  // stream state, updated only at the falling edge of core_clk
  int fill_next = 0;
  int fill_limit = 0;
  int fill_taken = 0;
  int fill_mode = 0;
  int fill_idle = 0;
  logic fill_going = 1'b0;
  logic fill_reserved = 1'b0;
  int reserved_at = -1;
  logic reserved_done = 1'b0;
  longint fill_last_cycle = 0;
  logic set_hold = 1'b0;
  logic set_hold_before [int];
  int set_held = -1;

  int result_next = 0;
  int result_job = 0;
  int ready_mode = 0;
  int ready_left = 0;
  logic ready_level = 1'b1;
  int ready_hold_at = -1;
  logic result_waiting = 1'b0;
  logic [128:0] result_held = '0;
  longint result_cycle [0:RESULT_DEPTH-1];
  realtime result_time [0:RESULT_DEPTH-1];
  int fill_check_job = -1;

  int jobs_requested = 0;
  int jobs_done = 0;
  logic rewind = 1'b0;
  int rewind_job = 0;
  logic stream_checking = 1'b0;
  longint progress_cycle = 0;

  // The pressure run pauses the fill before the first tail of each job (the
  // next set's beats after the last slot of a set), so that the set boundary
  // waits for the next set's scales and the last row group of the set for
  // the activations of its A·x step. A slot puts one side beat after a weight
  // beat, so a tail starts with two beats in a row that carry no weights.
  localparam int SET_HOLD_CYCLES = 600;

  task automatic find_set_holds();
    logic [2:0] kind;
    for (int job = 0; job < job_count; job++) begin
      for (int beat = fill_start[job] + 1; beat + 1 < fill_start[job + 1]; beat++) begin
        kind = fill_beats[beat][258:256];
        if ((kind == 3'd2 || kind == 3'd3) && fill_beats[beat - 1][258:256] == 3'd0
            && fill_beats[beat + 1][258:256] != 3'd0) begin
          set_hold_before[beat] = 1'b1;
          break;
        end
      end
    end
  endtask

  function automatic int choose_fill_gap();
    case (fill_mode)
      1: return (random_below(4) == 0) ? 1 + random_below(4) : 0;
      2: begin
        if (random_below(128) == 0) return 100 + random_below(900);
        return (random_below(8) == 0) ? 1 + random_below(8) : 0;
      end
      default: return 0;
    endcase
  endfunction

  function automatic string result_place(input int index);
    int job;
    int offset;
    int group;
    job = 0;
    while (job + 1 < job_count && index >= result_start[job + 1]) job++;
    offset = index - result_start[job];
    group = offset / 8;
    return $sformatf("result beat %0d (job %0d, set %0d, row group %0d, row %0d)", index, job,
                     group / job_groups[job], group % job_groups[job],
                     8 * (group % job_groups[job]) + offset % 8);
  endfunction

  always @(negedge core_clk) begin
    logic taken;
    logic [128:0] expected;

    // fill transfer on the edge just passed
    taken = fill_going;
    fill_going = 1'b0;
    if (taken) begin
      progress_cycle = core_cycle;
      fill_last_cycle = core_cycle;
      if (fill_reserved) begin
        reserved_done = 1'b1;
      end else begin
        fill_next++;
        fill_taken++;
      end
    end

    if (fill_check_job >= 0) begin
      if (fill_taken != fill_start[fill_check_job + 1])
        fail($sformatf("job %0d ended with %0d fill beats taken, expected %0d",
                       fill_check_job, fill_taken - fill_start[fill_check_job],
                       fill_start[fill_check_job + 1] - fill_start[fill_check_job]));
      fill_check_job = -1;
    end

    if (rewind) begin
      fill_next = fill_start[rewind_job];
      fill_taken = fill_start[rewind_job];
      result_next = result_start[rewind_job];
      result_job = rewind_job;
      jobs_done = rewind_job;
      jobs_requested = rewind_job;
      result_waiting = 1'b0;
      fill_valid = 1'b0;
      fill_idle = 0;
      rewind = 1'b0;
    end

    // handshake outputs outside a job
    if (stream_checking && core_rst_n) begin
      if ($isunknown(fill_ready) || $isunknown(res_valid))
        fail("fill_ready or res_valid is unknown after reset");
      if (fill_ready && jobs_requested == jobs_done)
        fail("fill_ready is high while no job runs or is requested");
      if (res_valid && jobs_requested == jobs_done)
        fail("res_valid is high while no job runs or is requested");
    end

    // fill beat for the next edge
    if (!core_rst_n) begin
      fill_valid = 1'b0;
      fill_idle = 0;
    end else if (!fill_valid || taken) begin
      if (taken && fill_idle == 0) fill_idle = choose_fill_gap();
      if (set_hold && fill_idle == 0 && set_held != fill_next && set_hold_before.exists(fill_next)) begin
        fill_idle = SET_HOLD_CYCLES;
        set_held = fill_next;
      end
      if (fill_idle > 0) begin
        fill_idle--;
        fill_valid = 1'b0;
      end else if (fill_next == reserved_at && !reserved_done) begin
        fill_valid = 1'b1;
        fill_reserved = 1'b1;
        fill_kind = 3'd5 + 3'(random_below(3));
        fill_data = random_word();
      end else if (fill_next < fill_limit) begin
        fill_valid = 1'b1;
        fill_reserved = 1'b0;
        fill_kind = fill_beats[fill_next][258:256];
        fill_data = fill_beats[fill_next][255:0];
      end else begin
        fill_valid = 1'b0;
      end
    end
    if (!fill_valid) begin
      fill_kind = 3'(next_random());
      fill_data = random_word();
    end
    fill_going = fill_valid && core_rst_n && (fill_ready === 1'b1);

    // result beat for the next edge
    if (stream_checking && result_waiting && core_rst_n) begin
      if (res_valid !== 1'b1 || {res_last, res_data} !== result_held)
        fail($sformatf("%s changed or was withdrawn before it was taken", result_place(result_next)));
    end
    result_waiting = 1'b0;
    case (ready_mode)
      1: ready_level = next_random() > 32'h8000_0000;
      2: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left = ready_level ? 20 + random_below(400) : 200 + random_below(2800);
        end
        ready_left--;
      end
      3: ready_level = 1'b0;
      default: ready_level = 1'b1;
    endcase
    res_ready = ready_level && !(ready_hold_at >= 0 && result_next >= ready_hold_at);
    if (stream_checking && core_rst_n && res_valid === 1'b1) begin
      if (res_ready) begin
        if (result_next >= result_start[job_count])
          fail($sformatf("result beat %0d is beyond the %0d beats of the case", result_next,
                         result_start[job_count]));
        expected = result_beats[result_next];
        if ({res_last, res_data} !== expected)
          fail($sformatf("%s: expected last %0d data %032h, got last %0d data %032h",
                         result_place(result_next), expected[128], expected[127:0], res_last, res_data));
        result_cycle[result_next] = core_cycle + 1;
        result_time[result_next] = $realtime + period_ns / 2.0;
        progress_cycle = core_cycle;
        result_next++;
        if (result_next == result_start[result_job + 1]) begin
          jobs_done++;
          fill_check_job = result_job;
          result_job++;
        end
      end else begin
        result_waiting = 1'b1;
        result_held = {res_last, res_data};
      end
    end

    if (stream_checking && core_cycle - progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no fill or result transfer for %0d cycles (fill beat %0d, %s)",
                     WATCHDOG_CYCLES, fill_next, result_place(result_next)));
  end

  // register ring, driven and checked at the falling edge of ring_clk
  logic [31:0] ring_queue [$];
  logic [31:0] ring_responses [$];
  int ring_pushed = 0;
  int ring_driven = 0;
  int ring_checked = 0;
  int ring_since_release = 0;
  logic ring_sample_valid = 1'b0;
  logic [31:0] ring_sample_data = '0;
  logic ring_sample_taken = 1'b0;
  logic ring_checking = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_since_release = 0;
    else if (ring_since_release < 3) ring_since_release++;
    ring_sample_valid = ring_in_valid;
    ring_sample_data = ring_in_data;
    ring_sample_taken = ring_rst_n && ring_since_release >= 3;
  end

  always @(negedge ring_clk) begin
    logic [1:0] kind;
    logic [5:0] node;
    kind = ring_sample_data[31:30];
    node = ring_sample_data[29:24];
    if (ring_checking) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown after reset");
      if (!ring_rst_n) begin
        if (ring_out_valid) fail("ring_out_valid is high during the ring reset");
      end else if (ring_sample_valid && ring_sample_taken) begin
        if (node == NODE && kind == 2'd1) begin
          if (ring_out_valid)
            fail($sformatf("write %08h left beat %08h on ring_out", ring_sample_data, ring_out_data));
        end else if (node == NODE && kind == 2'd2) begin
          if (ring_out_valid !== 1'b1 || ring_out_data[31:16] !== {2'd3, 6'(NODE), ring_sample_data[23:16]})
            fail($sformatf("read %08h: expected a response one ring cycle later, got valid %b data %08h",
                           ring_sample_data, ring_out_valid, ring_out_data));
          ring_responses.push_back(ring_out_data);
        end else if (ring_out_valid !== 1'b1 || ring_out_data !== ring_sample_data) begin
          fail($sformatf("beat %08h was not forwarded unchanged: got valid %b data %08h",
                         ring_sample_data, ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid) begin
        fail($sformatf("ring_out_valid is high with data %08h and no beat to send", ring_out_data));
      end
    end
    if (ring_sample_valid) ring_checked++;
    ring_sample_valid = 1'b0;
    if (ring_queue.size() != 0) begin
      ring_in_data = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_driven++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = next_random();
    end
  end

  task automatic ring_push(input logic [31:0] beat);
    ring_queue.push_back(beat);
    ring_pushed++;
  endtask

  task automatic ring_flush();
    wait (ring_checked == ring_pushed);
  endtask

  // returns at the edge of ring_clk that samples the beat
  task automatic ring_send(input logic [31:0] beat);
    int number;
    number = ring_pushed;
    ring_push(beat);
    wait (ring_driven > number);
    @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_push({2'd1, 6'(NODE), address, value});
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [31:0] response;
    ring_push({2'd2, 6'(NODE), address, 16'h0000});
    ring_flush();
    if (ring_responses.size() != 1) fail("read response missing");
    response = ring_responses.pop_front();
    value = response[15:0];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(REG_STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("STATUS reads %04h: %s", value, what));
  endtask

  // polls STATUS until the masked bits match, at most a number of reads
  task automatic poll_status(input logic [15:0] mask, input logic [15:0] expected, input int reads,
                             input string what);
    logic [15:0] value;
    for (int k = 0; k < reads; k++) begin
      ring_read(REG_STATUS, value);
      if ((value & mask) == expected) return;
    end
    fail($sformatf("STATUS reads %04h after %0d reads: %s", value, reads, what));
  endtask

  task automatic wait_copy_done();
    logic [15:0] value;
    do ring_read(REG_STATUS, value);
    while (value[1]);
  endtask

  task automatic expect_shadow_reset(input string when);
    expect_register(REG_CONTROL, 16'h0000, {"CONTROL ", when});
    expect_register(REG_SETS, 16'h0001, {"SETS ", when});
    expect_register(REG_GROUPS, 16'h0001, {"GROUPS ", when});
    expect_register(REG_LSB_EXP, 16'h0000, {"LSB_EXP ", when});
  endtask

  // resets
  int core_reset_cycles = 72;

  task automatic power_on();
    realtime first;
    realtime second;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    second = $realtime;
    core_reset_cycles = int'($ceil(80.0 / (second - first) - 0.001));
    #100;
    @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    progress_cycle = core_cycle;
    stream_checking = 1'b1;
    ring_checking = 1'b1;
    wait_after_core_reset();
  endtask

  // a write is taken from the third or fourth edge of ring_clk after the core reset ends
  task automatic wait_after_core_reset();
    repeat (3) @(posedge ring_clk);
  endtask

  // called 0.1 ns after an edge of core_clk; abandons the job at the head of the result stream
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    rewind_job = result_job;
    rewind = 1'b1;
    #0.05;
    if (fill_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("fill_ready %b, res_valid %b just after core_rst_n fell", fill_ready, res_valid));
    @(posedge core_clk);
    if (fill_ready !== 1'b0) fail("fill_ready is high at the first edge of the core reset");
    repeat (core_reset_cycles - 1) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
  endtask

  localparam logic [31:0] OTHER_NODE_BEAT = {2'd1, 6'd4, REG_SETS, 16'h3c3c};

  // called at an edge of ring_clk
  task automatic ring_reset_pulse();
    #0.1 ring_rst_n = 1'b0;
    #0.05;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid did not fall at once with ring_rst_n");
    repeat (4) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
  endtask

  // returns 0.1 ns after an edge of core_clk at which a fill transfer is pending, and a result waits if asked
  task automatic wait_transfer_pending(input logic with_result);
    for (int k = 0; k < 20000; k++) begin
      @(posedge core_clk);
      #0.05;
      if (fill_valid && fill_ready === 1'b1 && (res_valid === 1'b1 || !with_result)) begin
        #0.05;
        return;
      end
    end
    fail("no cycle with a fill transfer pending and a result beat waiting");
  endtask

  // called as the ring reset ends: beats at the first two edges are discarded, the third is taken
  task automatic expect_discarded_then_taken();
    ring_write(REG_GROUPS, 16'h0055);
    ring_push({2'd2, 6'(NODE), REG_ID, 16'h0000});
    expect_register(REG_GROUPS, 16'h0001, "GROUPS read at the third edge after the ring reset");
  endtask

  // jobs
  task automatic program_job(input int job, input logic [15:0] lsb_upper);
    ring_write(REG_SETS, 16'(job_sets[job]));
    ring_write(REG_GROUPS, 16'(job_groups[job]));
    ring_write(REG_LSB_EXP, job_lsb_exp[job] | lsb_upper);
  endtask

  task automatic start_job(input int job);
    jobs_requested++;
    ring_write(REG_CONTROL, job_control[job] | 16'h0001);
    ring_flush();
  endtask

  task automatic run_job(input int job);
    program_job(job, 16'h0000);
    start_job(job);
    wait_copy_done();
    wait (jobs_done > job);
  endtask

  task automatic run_all_jobs();
    for (int job = 0; job < job_count; job++) run_job(job);
  endtask

  task automatic wait_idle();
    repeat (4) @(posedge ring_clk);
    expect_status(STATUS_BUSY | STATUS_PENDING, 16'h0000, "busy or copy_pending after the last job");
    repeat (200) @(posedge core_clk);
  endtask

  // runs
  // the rate over whole row groups, from the first result beat of the first
  // group to that of the last, so that the span holds exactly the groups
  // that it counts and every set boundary
  task automatic run_workload();
    longint first;
    longint last;
    int groups;
    real products;
    run_all_jobs();
    groups = job_sets[0] * job_groups[0];
    first = result_cycle[result_start[0]];
    last = result_cycle[result_start[0] + 8 * (groups - 1)];
    products = real'(groups - 1) * real'(PRODUCTS_PER_GROUP);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE products_per_cycle %0.3f", products / real'(last - first));
    $display("FIGURE workload_start_ns %0.1f", result_time[result_start[0]]);
    $display("FIGURE workload_end_ns %0.1f", result_time[result_start[1] - 1]);
  endtask

  // the first result beats of consecutive row groups of a set leave at most one group time apart
  task automatic check_group_spacing(input int job);
    int base;
    longint spacing;
    longint widest;
    widest = 0;
    for (int set = 0; set < job_sets[job]; set++) begin
      for (int group = 0; group + 1 < job_groups[job]; group++) begin
        base = result_start[job] + 8 * (set * job_groups[job] + group);
        spacing = result_cycle[base + 8] - result_cycle[base];
        if (spacing > widest) widest = spacing;
        if (spacing > GROUP_CYCLES)
          fail($sformatf("job %0d set %0d: row group %0d leaves %0d cycles after row group %0d",
                         job, set, group + 1, spacing, group));
      end
    end
    $display("job %0d: widest spacing of row groups inside a set %0d cycles", job, widest);
  endtask

  task automatic run_single();
    run_all_jobs();
    for (int job = 0; job < job_count; job++) check_group_spacing(job);
  endtask

  // the last job is run with res_ready low until the unit stops taking fill beats
  task automatic run_small();
    int job;
    for (job = 0; job + 1 < job_count; job++) run_job(job);
    ready_mode = 3;
    program_job(job, 16'h0000);
    start_job(job);
    wait_copy_done();
    wait (fill_taken > fill_start[job]);
    while (fill_taken < fill_start[job + 1] && core_cycle - fill_last_cycle < 2000) @(negedge core_clk);
    if (res_valid !== 1'b1) fail("no result beat waits while res_ready is held low");
    $display("res_ready held low: fill stopped after %0d of %0d beats of job %0d",
             fill_taken - fill_start[job], fill_start[job + 1] - fill_start[job], job);
    ready_mode = 0;
    wait (jobs_done > job);
  endtask

  task automatic run_core_reset();
    logic [15:0] sets;
    logic [31:0] response;
    sets = 16'(job_sets[0]);
    program_job(0, 16'h0000);
    start_job(0);
    wait_copy_done();
    wait (result_next > result_start[0]);
    ready_mode = 3;
    wait_transfer_pending(1'b1);
    fork
      core_reset_pulse();
      begin
        @(posedge ring_clk);
        ring_write(REG_SETS, sets + 16'd6);
        ring_push({2'd2, 6'(NODE), REG_STATUS, 16'h0000});
        ring_push({2'd2, 6'(NODE), REG_SETS, 16'h0000});
        ring_write(REG_STATUS, STATUS_DROPPED);
        ring_push({2'd2, 6'(NODE), REG_STATUS, 16'h0000});
        ring_flush();
        if (core_rst_n) fail("the ring accesses outlasted the core reset");
        if (ring_responses.size() != 3) fail("read responses missing during the core reset");
        response = ring_responses.pop_front();
        if ((response[15:0] & (STATUS_PENDING | STATUS_DROPPED)) !== STATUS_DROPPED)
          fail($sformatf("STATUS reads %04h after a write during the core reset", response[15:0]));
        response = ring_responses.pop_front();
        if (response[15:0] !== sets)
          fail($sformatf("SETS reads %04h after a dropped write, expected %04h", response[15:0], sets));
        response = ring_responses.pop_front();
        if ((response[15:0] & STATUS_DROPPED) !== 16'h0000)
          fail("write_dropped was not cleared by a write of STATUS during the core reset");
      end
    join
    ready_mode = 0;

    // the write at the second ring edge after the release is still dropped
    @(posedge ring_clk);
    ring_write(REG_SETS, sets + 16'd6);
    ring_push(OTHER_NODE_BEAT);
    start_job(0);
    expect_status(STATUS_PENDING | STATUS_DROPPED, STATUS_PENDING | STATUS_DROPPED,
                  "the write at the second ring edge after the core reset was taken, or the start at the fourth was not");
    wait_copy_done();
    wait (jobs_done > 0);
    expect_register(REG_SETS, sets, "SETS after the job");
  endtask

  // both resets during the adapter pass, with fill beats flowing
  task automatic run_both_reset();
    program_job(0, 16'h0000);
    start_job(0);
    wait_copy_done();
    wait (fill_taken > fill_start[0] + 300);
    wait_transfer_pending(1'b0);
    fork
      core_reset_pulse();
      begin
        ring_send(OTHER_NODE_BEAT);
        ring_reset_pulse();
      end
    join
    wait_after_core_reset();
    expect_shadow_reset("after both resets");
    expect_status(16'h000f, 16'h0000, "STATUS is not clear after both resets");
    run_job(0);
  endtask

  // a ring reset in each ring cycle of a copy, and during a running job
  task automatic run_ring_reset();
    logic [31:0] response;
    logic [15:0] status;
    int copy_cycles;
    logic started;
    logic copy_seen;

    // copy without a reset, timed by reading STATUS on every ring cycle
    program_job(0, 16'h0000);
    ring_flush();
    jobs_requested++;
    ring_write(REG_CONTROL, job_control[0] | 16'h0001);
    for (int k = 0; k < 24; k++) ring_push({2'd2, 6'(NODE), REG_STATUS, 16'h0000});
    ring_flush();
    copy_cycles = 0;
    copy_seen = 1'b1;
    for (int k = 0; k < 24; k++) begin
      response = ring_responses.pop_front();
      copy_seen = copy_seen && response[1];
      if (copy_seen) copy_cycles++;
    end
    if (copy_cycles == 0 || copy_cycles == 24)
      fail($sformatf("copy_pending was set for %0d of the 24 ring cycles after a start", copy_cycles));
    $display("a copy keeps copy_pending set for %0d ring cycles", copy_cycles);

    // reset in the middle of the job, which must go on, with a forwarded beat on ring_out
    wait (result_next > result_start[0]);
    ring_send(OTHER_NODE_BEAT);
    ring_reset_pulse();
    expect_discarded_then_taken();
    expect_shadow_reset("after a ring reset in a running job");
    expect_status(STATUS_BUSY | STATUS_PENDING | STATUS_DROPPED, STATUS_BUSY,
                  "the running job must go on after a ring reset");
    wait (jobs_done > 0);
    poll_status(STATUS_BUSY, 16'h0000, 6, "busy did not clear after the job");

    // sweep: reset at ring edge e + offset, where edge e samples the start write
    for (int offset = -1; offset <= copy_cycles; offset++) begin
      rewind_job = 0;
      rewind = 1'b1;
      wait (!rewind);
      program_job(0, 16'h0000);
      ring_flush();
      jobs_requested++;
      if (offset < 0) begin
        @(posedge ring_clk);
        fork
          ring_reset_pulse();
          ring_write(REG_CONTROL, job_control[0] | 16'h0001);
        join
      end else begin
        ring_send({2'd1, 6'(NODE), REG_CONTROL, job_control[0] | 16'h0001});
        for (int k = 0; k < offset; k++) ring_push(OTHER_NODE_BEAT);
        repeat (offset) @(posedge ring_clk);
        ring_reset_pulse();
      end

      expect_discarded_then_taken();
      copy_seen = 1'b0;
      for (int k = 0; k < 4; k++) begin
        ring_read(REG_STATUS, status);
        if (status[1] || status[2])
          fail($sformatf("STATUS reads %04h after a ring reset at offset %0d", status, offset));
        copy_seen = status[0];
      end
      repeat (24) @(posedge ring_clk);
      started = copy_seen || fill_taken > fill_start[0];
      if (started != copy_seen)
        fail($sformatf("ring reset at offset %0d: fill beats taken but busy reads 0", offset));
      if (offset < 0 && started) fail("a start write during the ring reset started a job");
      if (offset == copy_cycles && !started)
        fail($sformatf("ring reset after the copy completed (offset %0d) cancelled the job", offset));
      if (started) $display("ring reset at offset %0d from the start write: copy made, the job runs", offset);
      else $display("ring reset at offset %0d from the start write: request withdrawn", offset);
      if (started) begin
        wait (jobs_done > 0);
        poll_status(STATUS_BUSY, 16'h0000, 6, "busy did not clear after the job");
      end else begin
        jobs_requested--;
        if (fill_taken != fill_start[0]) fail("fill beats taken for a withdrawn request");
      end
    end
  endtask

  task automatic run_ring();
    logic [31:0] response;
    logic [15:0] status;

    // reset values and the register map
    expect_shadow_reset("after power-on");
    expect_register(REG_STATUS, 16'h0000, "STATUS after power-on");
    expect_register(REG_ID, 16'h4c52, "ID");
    expect_register(8'h06, 16'h0000, "unlisted address 0x06");
    expect_register(8'hff, 16'h0000, "unlisted address 0xff");

    // beats for other nodes, responses and reserved beats pass unchanged
    ring_push({2'd1, 6'd4, REG_SETS, 16'h1234});
    ring_push({2'd2, 6'd6, REG_ID, 16'h0000});
    ring_push({2'd3, 6'd5, REG_SETS, 16'hbeef});
    ring_push({2'd0, 6'd5, REG_SETS, 16'h5555});
    ring_push({2'd3, 6'd2, REG_STATUS, 16'h0f0f});
    ring_push({2'd1, 6'd63, REG_GROUPS, 16'h7777});
    ring_flush();
    expect_register(REG_SETS, 16'h0001, "SETS after writes to other nodes");
    expect_register(REG_GROUPS, 16'h0001, "GROUPS after writes to other nodes");

    ring_write(REG_SETS, 16'ha5a5);
    ring_write(REG_GROUPS, 16'h5a5a);
    ring_write(REG_LSB_EXP, 16'hffff);
    ring_write(REG_CONTROL, 16'h0006);
    ring_write(REG_ID, 16'h1234);
    ring_write(8'h06, 16'hffff);
    ring_write(REG_STATUS, 16'h000f);
    ring_flush();
    expect_register(REG_SETS, 16'ha5a5, "SETS");
    expect_register(REG_GROUPS, 16'h5a5a, "GROUPS");
    expect_register(REG_LSB_EXP, 16'h01ff, "LSB_EXP, bits 15:9 read as 0");
    expect_register(REG_CONTROL, 16'h0006, "CONTROL");
    expect_register(REG_ID, 16'h4c52, "ID after a write");
    expect_register(8'h06, 16'h0000, "unlisted address after a write");
    expect_register(REG_STATUS, 16'h0000, "STATUS with no job");
    ring_write(REG_CONTROL, 16'h0000);
    ring_push({2'd2, 6'(NODE), REG_CONTROL, 16'h0000});
    ring_flush();
    response = ring_responses.pop_front();
    if (response[15:0] !== 16'h0000)
      fail($sformatf("CONTROL read in the cycle after a write gives %04h", response[15:0]));

    // job 0 carries a fill beat of a reserved kind
    reserved_at = fill_start[0] + 9;
    program_job(0, 16'hfe00);
    start_job(0);
    expect_register(REG_CONTROL, job_control[0], "CONTROL after a start, start bit reads 0");
    wait_copy_done();
    expect_status(STATUS_BUSY, STATUS_BUSY, "busy is not set in a running job");
    wait (reserved_done);
    poll_status(STATUS_BAD_KIND, STATUS_BAD_KIND, 6, "bad_kind not set by a reserved fill beat");

    // job 1 requested while job 0 runs
    program_job(1, 16'h0000);
    start_job(1);
    expect_status(STATUS_BUSY | STATUS_PENDING | STATUS_DROPPED, STATUS_BUSY | STATUS_PENDING,
                  "a start during a running job must stay pending");
    ring_write(REG_GROUPS, 16'h1234);
    ring_write(REG_CONTROL, 16'h0001);
    ring_write(REG_ID, 16'h0000);
    ring_flush();
    expect_status(STATUS_PENDING | STATUS_DROPPED, STATUS_PENDING | STATUS_DROPPED,
                  "write_dropped not set by writes during a pending copy");
    expect_register(REG_GROUPS, 16'(job_groups[1]), "GROUPS after a dropped write");
    expect_register(REG_CONTROL, job_control[1], "CONTROL after a dropped start");
    ring_write(REG_STATUS, 16'h0000);
    ring_flush();
    expect_status(STATUS_PENDING | STATUS_DROPPED, STATUS_PENDING | STATUS_DROPPED,
                  "a write of 0 to STATUS cleared write_dropped");
    ring_write(REG_STATUS, STATUS_DROPPED);
    ring_flush();
    expect_status(STATUS_PENDING | STATUS_DROPPED, STATUS_PENDING,
                  "write_dropped not cleared by writing 1, or the pending copy lost");

    // the last result beat of job 0 is held back, and job 1 must not start
    ready_hold_at = result_start[1] - 1;
    wait (result_next == result_start[1] - 1 && result_waiting);
    for (int k = 0; k < 40; k++) begin
      ring_read(REG_STATUS, status);
      if (!status[1]) fail("the copy for job 1 was made before job 0 ended");
    end
    if (fill_taken != fill_start[1]) fail("a fill beat of job 1 was taken before job 0 ended");
    ready_hold_at = -1;
    wait (jobs_done > 0);
    wait_copy_done();
    repeat (4) @(posedge ring_clk);
    expect_status(STATUS_BUSY | STATUS_BAD_KIND, STATUS_BUSY, "bad_kind not cleared when job 1 started");
    expect_register(REG_LSB_EXP, job_lsb_exp[1], "LSB_EXP of job 1");
    wait (jobs_done > 1);
    poll_status(STATUS_BUSY, 16'h0000, 6, "busy did not clear after job 1");
    expect_status(16'h000e, 16'h0000, "STATUS after job 1");
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9e3779b9 + 32'd1;
    load_case();
    fill_limit = fill_start[job_count];
    power_on();

    case (test_name)
      "workload": run_workload();
      "small": run_small();
      "single", "long": run_single();
      "extremes", "adapter_fp": run_all_jobs();
      "pressure": begin
        fill_mode = 2;
        ready_mode = 2;
        find_set_holds();
        set_hold = 1'b1;
        run_all_jobs();
      end
      "gaps": begin
        fill_mode = 1;
        ready_mode = 1;
        run_all_jobs();
      end
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_reset": run_both_reset();
      "ring": run_ring();
      default: fail({"unknown test ", test_name});
    endcase

    wait_idle();
    $display("%s: %0d jobs, %0d result beats checked", test_name, jobs_done, result_next);
    $display("BENCH PASS");
    $finish;
  end

endmodule
