`timescale 1ns / 1ps

// Top-level testbench of gimli_lpm. The tables are loaded over the ring from
// the reference model's frames, four cycle-accurate drivers offer lookups, and
// every result is checked against the model for each table state that the
// ordering rules allow at the edge where the request was accepted. The run is
// chosen with +test=NAME and reads its inputs from tests/cases/NAME/.
module gimli_lpm_tb;

  localparam int MAX_KEYS = 8192;
  localparam int MAX_LOAD_FRAMES = 4096;
  localparam int MAX_STEP_FRAMES = 1024;
  localparam int MAX_STEPS = 128;
  localparam int MAX_JOBS = 8192;
  localparam int MAX_DIRECTED = 256;
  localparam int PENDING_DEPTH = 64;
  localparam int STATES = 8;

  // numbers from the interface document and the specification
  localparam int ROB_SLOTS = 32;
  localparam int LATENCY = 28;
  localparam int LATENCY_BOUND = 34;
  localparam int QUEUE_DEPTH = 12;
  localparam int LANE_PLACES = 4;
  localparam int CREDIT_LEAD = 20;
  localparam int READY_BOUND = 40;
  localparam int WRITE_SETTLE = 48;
  localparam int RING_LATENCY = 8;
  localparam int LAST_STATION = 5;

  // bench choices
  localparam int STATION_HOLDOFF = 16;
  localparam int RESET_SETTLE = 8;
  localparam int RING_RESET_SETTLE = 6;
  localparam int RING_RESTART = 8;
  localparam int STALL_LIMIT = 3000;
  localparam int QUEUE_IDLE = 4;
  localparam int BURST_CYCLES = 120;
  localparam int OVERLAP_RING_LENGTH = 6;
  localparam int OVERLAP_CORE_LENGTH = 54;
  localparam int OVERLAP_CORE_TAIL = 20;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // pipe driver modes
  localparam int MODE_OFF = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_BALANCED = 2;
  localparam int MODE_SWEEP = 3;
  localparam int MODE_DIRECTED = 4;
  localparam int MODE_HOLD = 5;
  localparam int MODE_SCRIPT = 6;
  localparam int MODE_OWNER = 7;

  // response port modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NONE = 2;

  // ring jobs
  localparam int JOB_LOAD = 0;
  localparam int JOB_STEP = 1;
  localparam int JOB_ANY = 2;
  localparam int JOB_NOT_TAKEN = 3;
  localparam int JOB_LOST = 4;
  localparam int JOB_SCRATCH_WRITE = 5;
  localparam int JOB_SCRATCH_READ = 6;

  localparam int STATE_PENDING = 0;
  localparam int STATE_SENDING = 1;
  localparam int STATE_TAKEN = 2;
  localparam int STATE_FINISHED = 3;

  localparam logic [1:0] EXPECT_NONE = 2'd0;
  localparam logic [1:0] EXPECT_BYTE = 2'd1;
  localparam logic [1:0] EXPECT_ANY = 2'd2;

  // design ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [31:0] req_dest [4];
  logic [7:0] req_tag [4];
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [15:0] rsp_nexthop [4];
  logic [7:0] rsp_tag [4];
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  gimli_lpm dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .pipe0_req_valid(req_valid[0]),
    .pipe0_req_ready(req_ready[0]),
    .pipe0_req_dest(req_dest[0]),
    .pipe0_req_tag(req_tag[0]),
    .pipe0_rsp_valid(rsp_valid[0]),
    .pipe0_rsp_ready(rsp_ready[0]),
    .pipe0_rsp_nexthop(rsp_nexthop[0]),
    .pipe0_rsp_tag(rsp_tag[0]),
    .pipe1_req_valid(req_valid[1]),
    .pipe1_req_ready(req_ready[1]),
    .pipe1_req_dest(req_dest[1]),
    .pipe1_req_tag(req_tag[1]),
    .pipe1_rsp_valid(rsp_valid[1]),
    .pipe1_rsp_ready(rsp_ready[1]),
    .pipe1_rsp_nexthop(rsp_nexthop[1]),
    .pipe1_rsp_tag(rsp_tag[1]),
    .pipe2_req_valid(req_valid[2]),
    .pipe2_req_ready(req_ready[2]),
    .pipe2_req_dest(req_dest[2]),
    .pipe2_req_tag(req_tag[2]),
    .pipe2_rsp_valid(rsp_valid[2]),
    .pipe2_rsp_ready(rsp_ready[2]),
    .pipe2_rsp_nexthop(rsp_nexthop[2]),
    .pipe2_rsp_tag(rsp_tag[2]),
    .pipe3_req_valid(req_valid[3]),
    .pipe3_req_ready(req_ready[3]),
    .pipe3_req_dest(req_dest[3]),
    .pipe3_req_tag(req_tag[3]),
    .pipe3_rsp_valid(rsp_valid[3]),
    .pipe3_rsp_ready(rsp_ready[3]),
    .pipe3_rsp_nexthop(rsp_nexthop[3]),
    .pipe3_rsp_tag(rsp_tag[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run inputs
  string test_name;
  logic trace;
  string case_folder;
  real period_ns;
  logic [87:0] load_lines [MAX_LOAD_FRAMES];
  logic [87:0] reload_lines [MAX_LOAD_FRAMES];
  logic [175:0] key_lines [MAX_KEYS];
  logic [103:0] step_lines [MAX_STEP_FRAMES];
  int load_count;
  int reload_count;
  int key_count;
  int step_count;
  int step_first [MAX_STEPS];
  int step_last [MAX_STEPS];
  logic [2:0] step_flip [MAX_STEPS];
  int owner_keys [4][MAX_KEYS];
  int owner_key_count [4];
  int focus_keys [MAX_KEYS];
  int focus_count;

  // table state per step
  longint step_start_cycle [MAX_STEPS];
  longint step_taken_cycle [MAX_STEPS];
  longint step_commit_cycle [MAX_STEPS];
  logic step_applied [MAX_STEPS];
  logic step_verified [MAX_STEPS];
  int strict_checks [3];

  // pipe drivers, written by the sequence
  int pipe_mode [4];
  int pipe_probability [4];
  int focus_probability;
  int sweep_end;
  int hold_key [4];
  int ready_mode [4];
  int ready_probability [4];
  int stall_probability [4];
  int directed_keys [4][MAX_DIRECTED];
  int directed_count [4];
  int directed_created [4];
  int script_pipe [MAX_DIRECTED];
  int script_key [MAX_DIRECTED];
  int script_gap [MAX_DIRECTED];
  int script_length;
  int burst_owner;
  logic burst_on;
  longint watchdog_cycle;
  longint measure_start;
  longint measure_end;

  // pipe drivers and checkers, written by the core process
  longint cycle;
  int offer_key [4];
  logic [7:0] next_tag [4];
  int balanced_count [4];
  int sweep_next [4];
  int directed_head [4];
  int stall_left [4];
  int script_index;
  logic script_offered;
  int script_countdown;
  int pending_key [4][PENDING_DEPTH];
  logic [7:0] pending_tag [4][PENDING_DEPTH];
  longint pending_accept [4][PENDING_DEPTH];
  logic [2:0] pending_base [4][PENDING_DEPTH];
  logic [2:0] pending_free [4][PENDING_DEPTH];
  logic [23:0] pending_latest [4][PENDING_DEPTH];
  logic pending_contended [4][PENDING_DEPTH];
  logic pending_settled [4][PENDING_DEPTH];
  int pending_head [4];
  int pending_count [4];
  int contended_waiting [4];
  logic presented [4];
  logic [15:0] held_nexthop [4];
  logic [7:0] held_tag [4];
  longint last_take [4];
  longint last_not_ready [4];
  longint owner_free_at [4];
  logic owner_settled [4];
  longint write_open_until;
  longint core_reset_start;
  logic [31:0] core_random_state;
  logic [31:0] sequence_random_state;
  logic [31:0] junk_state;
  int core_low_edges;
  logic core_judging;
  longint release_cycle;
  logic ready_seen [4];
  logic result_waiting [4];
  logic ready_before [4];
  int reset_drops [4];
  longint last_progress;
  int results_checked;
  int strict_latency_checks;
  int exact_latency_checks;
  int latency_min;
  int latency_max;
  int latency_max_any;
  int results_in_window;
  int stalls_in_window [4];
  int rob_full_cycles [4];
  int burst_taken [4];
  longint burst_refused [4];
  int burst_returns [4];
  int last_latency [4];
  longint last_accepted [4];
  logic counting;
  logic key_hot [MAX_KEYS];
  int owner_lookups [4];
  int hot_owner_lookups [4];
  int probe_key [4];

  // ring jobs, created by the sequence and run by the ring process
  logic [95:0] job_frame [MAX_JOBS];
  int job_length [MAX_JOBS];
  int job_kind [MAX_JOBS];
  int job_step [MAX_JOBS];
  logic job_last_of_step [MAX_JOBS];
  int job_after [MAX_JOBS];
  int job_station [MAX_JOBS];
  int job_state [MAX_JOBS];
  int job_sends [MAX_JOBS];
  int job_not_taken [MAX_JOBS];
  logic job_in_core_reset [MAX_JOBS];
  logic job_read_taken [MAX_JOBS];
  logic job_returned [MAX_JOBS];
  int job_created;
  int job_count;
  int once_waiting;
  int jobs_reopened;
  logic [7:0] retry_stations;

  // ring reset orders, written by the sequence
  int ring_reset_order;
  int ring_reset_length;
  int ring_reset_cut_job;
  int ring_reset_cut_byte;
  int ring_reset_release_job;

  // ring process state
  longint ring_cycle;
  int ring_reset_served;
  int ring_reset_remaining;
  int ring_low_edges;
  int ring_high_edges;
  int core_reset_ring_edges;
  logic ring_judging;
  logic station_listening;
  int send_job;
  int send_index;
  int idle_driven;
  int drive_job;
  int drive_index;
  int scan_from;
  int station_outstanding [8];
  int in_flight [8];
  longint station_last_end [8];
  logic [1:0] line_expect [16];
  int line_job [16];
  int line_index [16];
  logic [7:0] line_byte [16];
  logic [63:0] scratch_value;
  int frames_sent;
  int frames_not_taken;
  int frames_lost;

  // key lines: dest, owner in each state, next hop in each state

  function automatic logic [31:0] key_dest(int key);
    return key_lines[key][175:144];
  endfunction

  function automatic logic [1:0] key_owner(int key, logic [2:0] state);
    return key_lines[key][128 + 2 * state +: 2];
  endfunction

  function automatic logic [15:0] key_nexthop(int key, logic [2:0] state);
    return key_lines[key][16 * state +: 16];
  endfunction

  function automatic logic key_sensitive(int key, logic [2:0] state, int bit_number);
    return key_nexthop(key, state) != key_nexthop(key, state ^ 3'(1 << bit_number));
  endfunction

  function automatic int flip_bit(logic [2:0] flip);
    return flip[2] ? 2 : (flip[1] ? 1 : 0);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int core_random(int range);
    core_random_state = xorshift(core_random_state);
    return int'(core_random_state % 32'(range));
  endfunction

  function automatic int sequence_random(int range);
    sequence_random_state = xorshift(sequence_random_state);
    return int'(sequence_random_state % 32'(range));
  endfunction

  // Table state for a lookup accepted at cycle 'at': base is the state of
  // every write that is certainly in effect, free holds the bits of writes
  // that may or may not be, latest the last committed step of each bit.
  function automatic void table_state(longint at, output logic [2:0] base, output logic [2:0] free,
                                      output logic [23:0] latest);
    base = 3'd0;
    free = 3'd0;
    latest = 24'd0;
    for (int step = 1; step <= step_count; step++) begin
      if (step_commit_cycle[step] <= at) begin
        base = base ^ step_flip[step];
        latest[8 * flip_bit(step_flip[step]) +: 8] = 8'(step);
      end else if (step_start_cycle[step] <= at + 1) begin
        free = free | step_flip[step];
      end
    end
  endfunction

  function automatic logic result_allowed(int key, logic [2:0] base, logic [2:0] free, logic [15:0] nexthop);
    for (int variant = 0; variant < STATES; variant++) begin
      if ((3'(variant) & ~free) == 3'd0 && key_nexthop(key, base ^ 3'(variant)) == nexthop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic owner_uncertain(int key, logic [2:0] base, logic [2:0] free);
    for (int variant = 0; variant < STATES; variant++) begin
      if ((3'(variant) & ~free) == 3'd0 && key_owner(key, base ^ 3'(variant)) != key_owner(key, base)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A Verilator run stops at its first $error, so the verdict line goes first.
  function automatic void fail(string reason);
    $display("%0.3f ns: cycle %0d, ring cycle %0d", $realtime, cycle, ring_cycle);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // clocks

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts 1.334 ns in, so its edges drift across every
  // phase of the core clock.
  initial begin
    ring_clk = 1'b0;
    #(1.3337);
    forever begin
      #(2.0);
      ring_clk = ~ring_clk;
    end
  end

  // core side: pipe drivers, result checks, latency and reset rules

  always @(posedge clk) begin : core_side
    longint now;
    logic [2:0] base;
    logic [2:0] free;
    logic [23:0] latest;
    logic accepted [4];
    logic contended;
    int owner_count [4];
    int owner;
    int key;
    int slot;
    int latency;
    longint bound;
    logic strict;

    now = cycle;
    cycle <= cycle + 1;

    if (now >= watchdog_cycle) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, now));
    end

    // reset windows
    if (rst_n !== 1'b1) begin
      core_low_edges = core_low_edges + 1;
      if (core_low_edges == 1) begin
        core_reset_start = now;
        for (int step = 1; step < MAX_STEPS; step++) begin
          if (step_commit_cycle[step] > now) begin
            step_commit_cycle[step] = NEVER;
          end
        end
      end
      if (core_low_edges >= RESET_SETTLE) begin
        core_judging = 1'b1;
        for (int pipe = 0; pipe < 4; pipe++) begin
          if (req_ready[pipe] !== 1'b0) begin
            fail($sformatf("pipe %0d req_ready is %b during a core reset", pipe, req_ready[pipe]));
          end
          if (rsp_valid[pipe] !== 1'b0) begin
            fail($sformatf("pipe %0d rsp_valid is %b during a core reset", pipe, rsp_valid[pipe]));
          end
        end
      end

      // A result that goes away untaken was cleared by the dispatch's reset
      // at the edge before, so no lookup may be taken from that edge on.
      // Judged only after the power-up reset, which clears whatever the
      // registers started with.
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (core_judging && result_waiting[pipe] && rsp_valid[pipe] !== 1'b1) begin
          if (ready_before[pipe] !== 1'b0 || req_ready[pipe] !== 1'b0) begin
            fail($sformatf("pipe %0d req_ready is %b/%b at the edges where the core reset dropped its waiting result",
                           pipe, ready_before[pipe], req_ready[pipe]));
          end
          reset_drops[pipe] = reset_drops[pipe] + 1;
        end
      end
    end else begin
      if (core_low_edges > 0) begin
        release_cycle = now;
        // a walker write handed over before the reset is issued again after it
        if (write_open_until >= core_reset_start) begin
          write_open_until = now + WRITE_SETTLE;
        end
        for (int pipe = 0; pipe < 4; pipe++) begin
          pending_count[pipe] = 0;
          contended_waiting[pipe] = 0;
          presented[pipe] = 1'b0;
          ready_seen[pipe] = 1'b0;
          last_take[pipe] = now;
        end
        for (int walker = 0; walker < 4; walker++) begin
          owner_free_at[walker] = now;
        end
      end
      core_low_edges = 0;
    end

    // writes commit 48 cycles after coming back taken, or after the reset that followed
    if (rst_n === 1'b1) begin
      for (int step = 1; step <= step_count; step++) begin
        if (step_taken_cycle[step] == NEVER) begin
          step_commit_cycle[step] = NEVER;
        end else if (step_commit_cycle[step] == NEVER) begin
          step_commit_cycle[step] = step_taken_cycle[step] + WRITE_SETTLE + 1;
          if (release_cycle + WRITE_SETTLE + 1 > step_commit_cycle[step]) begin
            step_commit_cycle[step] = release_cycle + WRITE_SETTLE + 1;
          end
        end
      end
    end

    if (core_judging && rst_n === 1'b1) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if ($isunknown(req_ready[pipe]) || $isunknown(rsp_valid[pipe])) begin
          fail($sformatf("pipe %0d req_ready or rsp_valid is unknown", pipe));
        end
        if (req_ready[pipe]) begin
          ready_seen[pipe] = 1'b1;
        end
        if (now == release_cycle + READY_BOUND && !ready_seen[pipe]) begin
          fail($sformatf("pipe %0d req_ready still low %0d cycles after the core reset", pipe, READY_BOUND));
        end
      end

      // results
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (rsp_valid[pipe]) begin
          if (!presented[pipe]) begin
            if (pending_count[pipe] == 0) begin
              fail($sformatf("pipe %0d presents a result (nexthop %h tag %h) with no request outstanding",
                             pipe, rsp_nexthop[pipe], rsp_tag[pipe]));
            end
            slot = pending_head[pipe];
            key = pending_key[pipe][slot];
            if (rsp_tag[pipe] !== pending_tag[pipe][slot]) begin
              fail($sformatf("pipe %0d result tag %h, expected %h (dest %h accepted at cycle %0d)", pipe,
                             rsp_tag[pipe], pending_tag[pipe][slot], key_dest(key), pending_accept[pipe][slot]));
            end
            if ($isunknown(rsp_nexthop[pipe]) || !result_allowed(key, pending_base[pipe][slot],
                                                                  pending_free[pipe][slot], rsp_nexthop[pipe])) begin
              fail($sformatf("pipe %0d dest %h tag %h: nexthop %h, expected %h (table state %0d, open bits %b)",
                             pipe, key_dest(key), rsp_tag[pipe], rsp_nexthop[pipe],
                             key_nexthop(key, pending_base[pipe][slot]), pending_base[pipe][slot],
                             pending_free[pipe][slot]));
            end
            results_checked = results_checked + 1;

            if (pending_free[pipe][slot] == 3'd0) begin
              for (int bit_number = 0; bit_number < 3; bit_number++) begin
                if (key_sensitive(key, pending_base[pipe][slot], bit_number)) begin
                  strict_checks[bit_number] = strict_checks[bit_number] + 1;
                  step_verified[pending_latest[pipe][slot][8 * bit_number +: 8]] = 1'b1;
                end
              end
            end

            // The bound holds for a lookup that met no other lookup in its
            // walker and whose port was ready. It may still follow a late
            // result of its own pipe, one per cycle.
            latency = int'(now - pending_accept[pipe][slot]);
            last_latency[pipe] = latency;
            last_accepted[pipe] = pending_accept[pipe][slot];
            if (latency > latency_max_any) begin
              latency_max_any = latency;
            end
            if (latency < LATENCY) begin
              fail($sformatf("pipe %0d dest %h: result presented %0d cycles after acceptance, the pipeline takes %0d",
                             pipe, key_dest(key), latency, LATENCY));
            end
            strict = !pending_contended[pipe][slot] && last_not_ready[pipe] < pending_accept[pipe][slot];
            if (strict) begin
              bound = pending_accept[pipe][slot] + LATENCY_BOUND;
              if (last_take[pipe] + 1 > bound) begin
                bound = last_take[pipe] + 1;
              end
              if (now > bound) begin
                fail($sformatf("pipe %0d dest %h: result presented %0d cycles after acceptance, bound %0d",
                               pipe, key_dest(key), latency, LATENCY_BOUND));
              end
              strict_latency_checks = strict_latency_checks + 1;

              // Exactly 28 cycles when no walker write can have taken an
              // issue slot and the pipe's earlier results were taken in time.
              if (pending_settled[pipe][slot] && last_take[pipe] < pending_accept[pipe][slot] + LATENCY) begin
                if (latency != LATENCY) begin
                  fail($sformatf("pipe %0d dest %h tag %h: uncontended result presented %0d cycles %s %0d", pipe,
                                 key_dest(key), rsp_tag[pipe], latency, "after acceptance, expected exactly", LATENCY));
                end
                exact_latency_checks = exact_latency_checks + 1;
              end
              if (last_take[pipe] < pending_accept[pipe][slot]) begin
                if (latency < latency_min) begin
                  latency_min = latency;
                end
                if (latency > latency_max) begin
                  latency_max = latency;
                end
              end
            end
            if (trace) begin
              $display("TRACE %0d pipe %0d result tag %h nexthop %h latency %0d%s", now, pipe, rsp_tag[pipe],
                       rsp_nexthop[pipe], latency, strict ? "" : " (waived)");
            end
            if (pending_contended[pipe][slot]) begin
              contended_waiting[pipe] = contended_waiting[pipe] - 1;
            end
            if (burst_on && (burst_refused[pipe] == NEVER || now < burst_refused[pipe] + CREDIT_LEAD)) begin
              burst_returns[pipe] = burst_returns[pipe] + 1;
            end
            presented[pipe] = 1'b1;
            held_nexthop[pipe] = rsp_nexthop[pipe];
            held_tag[pipe] = rsp_tag[pipe];
            last_progress = now;
          end else if (rsp_nexthop[pipe] !== held_nexthop[pipe] || rsp_tag[pipe] !== held_tag[pipe]) begin
            fail($sformatf("pipe %0d result changed from %h/%h to %h/%h while waiting to be taken", pipe,
                           held_nexthop[pipe], held_tag[pipe], rsp_nexthop[pipe], rsp_tag[pipe]));
          end
          if (rsp_ready[pipe]) begin
            pending_head[pipe] = (pending_head[pipe] + 1) % PENDING_DEPTH;
            pending_count[pipe] = pending_count[pipe] - 1;
            presented[pipe] = 1'b0;
            last_take[pipe] = now;
            if (now >= measure_start && now < measure_end) begin
              results_in_window = results_in_window + 1;
            end
          end
        end else if (presented[pipe]) begin
          fail($sformatf("pipe %0d rsp_valid fell before its result was taken", pipe));
        end
        if (!rsp_ready[pipe]) begin
          last_not_ready[pipe] = now;
        end
      end

      // A walker write takes an issue slot ahead of the lookups, which the
      // queue model below does not see. After the write window each owner
      // counts as settled once its queue has been idle for a few cycles.
      for (int walker = 0; walker < 4; walker++) begin
        if (now <= write_open_until) begin
          owner_settled[walker] = 1'b0;
        end else if (owner_free_at[walker] + QUEUE_IDLE <= now) begin
          owner_settled[walker] = 1'b1;
        end
      end

      // requests
      table_state(now, base, free, latest);
      for (int walker = 0; walker < 4; walker++) begin
        owner_count[walker] = 0;
      end
      for (int pipe = 0; pipe < 4; pipe++) begin
        accepted[pipe] = req_valid[pipe] && req_ready[pipe];
        if (accepted[pipe]) begin
          owner = key_owner(offer_key[pipe], base);
          owner_count[owner] = owner_count[owner] + 1;
        end
        if (now >= measure_start && now < measure_end && req_valid[pipe] && !req_ready[pipe]) begin
          stalls_in_window[pipe] = stalls_in_window[pipe] + 1;
        end
        if (burst_on && burst_refused[pipe] == NEVER) begin
          if (accepted[pipe]) begin
            burst_taken[pipe] = burst_taken[pipe] + 1;
          end else if (req_valid[pipe]) begin
            burst_refused[pipe] = now;
          end
        end
      end
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (accepted[pipe]) begin
          if (pending_count[pipe] >= ROB_SLOTS) begin
            fail($sformatf("pipe %0d accepted a lookup with %0d results outstanding", pipe, pending_count[pipe]));
          end
          // A lookup that waits in a walker queue also holds up the later
          // lookups of its pipe in the lane, so they count as contended
          // until its result is presented.
          key = offer_key[pipe];
          owner = key_owner(key, base);
          contended = owner_uncertain(key, base, free) || owner_free_at[owner] > now || owner_count[owner] > 1 ||
                      contended_waiting[pipe] > 0;
          if (contended) begin
            contended_waiting[pipe] = contended_waiting[pipe] + 1;
          end
          slot = (pending_head[pipe] + pending_count[pipe]) % PENDING_DEPTH;
          pending_key[pipe][slot] = key;
          pending_tag[pipe][slot] = req_tag[pipe];
          pending_accept[pipe][slot] = now;
          pending_base[pipe][slot] = base;
          pending_free[pipe][slot] = free;
          pending_latest[pipe][slot] = latest;
          pending_contended[pipe][slot] = contended;
          pending_settled[pipe][slot] = !contended && owner_settled[owner];
          pending_count[pipe] = pending_count[pipe] + 1;
          if (counting && !owner_uncertain(key, base, free)) begin
            owner_lookups[owner] = owner_lookups[owner] + 1;
            if (key_hot[key]) begin
              hot_owner_lookups[owner] = hot_owner_lookups[owner] + 1;
            end
          end
          if (trace) begin
            $display("TRACE %0d pipe %0d accept tag %h dest %h owner %0d state %0d open %b%s", now, pipe,
                     req_tag[pipe], key_dest(key), owner, base, free,
                     contended ? " contended" : (owner_settled[owner] ? "" : " after a walker write"));
          end
        end
        if (pending_count[pipe] == ROB_SLOTS) begin
          rob_full_cycles[pipe] = rob_full_cycles[pipe] + 1;
        end
      end
      for (int walker = 0; walker < 4; walker++) begin
        if (owner_count[walker] > 0) begin
          if (owner_free_at[walker] < now) begin
            owner_free_at[walker] = now;
          end
          owner_free_at[walker] = owner_free_at[walker] + owner_count[walker];
        end
      end

      if (pending_count[0] + pending_count[1] + pending_count[2] + pending_count[3] == 0) begin
        last_progress = now;
      end else if (now - last_progress > STALL_LIMIT) begin
        fail($sformatf("no result for %0d cycles with %0d/%0d/%0d/%0d lookups outstanding", STALL_LIMIT,
                       pending_count[0], pending_count[1], pending_count[2], pending_count[3]));
      end
    end

    // Scripted single lookups: the next one is offered after exactly
    // script_gap cycles with no request valid on any pipe.
    if (script_index < script_length && !script_offered && script_countdown > 0) begin
      script_countdown = script_countdown - 1;
    end
    if (script_offered && req_valid[script_pipe[script_index]] && req_ready[script_pipe[script_index]] === 1'b1) begin
      script_offered = 1'b0;
      script_index = script_index + 1;
      script_countdown = script_gap[script_index % MAX_DIRECTED];
    end

    // next offers
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (!req_valid[pipe] || req_ready[pipe] === 1'b1) begin
        key = -1;
        case (pipe_mode[pipe])
          MODE_RANDOM: begin
            if (core_random(1024) < pipe_probability[pipe]) begin
              if (focus_count > 0 && core_random(1024) < focus_probability) begin
                key = focus_keys[core_random(focus_count)];
              end else begin
                key = core_random(key_count);
              end
            end
          end
          MODE_BALANCED: begin
            owner = (pipe + balanced_count[pipe]) % 4;
            key = owner_keys[owner][core_random(owner_key_count[owner])];
            balanced_count[pipe] = balanced_count[pipe] + 1;
          end
          MODE_SWEEP: begin
            if (sweep_next[pipe] < sweep_end && core_random(1024) < pipe_probability[pipe]) begin
              key = sweep_next[pipe];
              sweep_next[pipe] = sweep_next[pipe] + 4;
            end
          end
          MODE_DIRECTED: begin
            if (directed_head[pipe] < directed_count[pipe]) begin
              key = directed_keys[pipe][directed_head[pipe] % MAX_DIRECTED];
              directed_head[pipe] = directed_head[pipe] + 1;
            end
          end
          MODE_HOLD: begin
            key = hold_key[pipe];
          end
          MODE_OWNER: begin
            key = owner_keys[burst_owner][core_random(owner_key_count[burst_owner])];
          end
          MODE_SCRIPT: begin
            if (script_index < script_length && !script_offered && script_countdown == 0 &&
                script_pipe[script_index] == pipe) begin
              key = script_key[script_index];
              script_offered = 1'b1;
            end
          end
          default: begin
            key = -1;
          end
        endcase
        if (key >= 0) begin
          req_valid[pipe] <= 1'b1;
          req_dest[pipe] <= key_dest(key);
          req_tag[pipe] <= next_tag[pipe];
          offer_key[pipe] <= key;
          next_tag[pipe] = next_tag[pipe] + 8'd1;
        end else begin
          req_valid[pipe] <= 1'b0;
          // Between scripted lookups dest and tag carry junk, so that a
          // register that loads them without a valid is seen to change.
          if (pipe_mode[pipe] == MODE_SCRIPT) begin
            junk_state = xorshift(junk_state);
            req_dest[pipe] <= junk_state;
            req_tag[pipe] <= junk_state[7:0];
          end
        end
      end

      // response ports
      if (ready_mode[pipe] == READY_RANDOM) begin
        if (stall_left[pipe] > 0) begin
          stall_left[pipe] = stall_left[pipe] - 1;
          rsp_ready[pipe] <= 1'b0;
        end else if (core_random(1024) < stall_probability[pipe]) begin
          stall_left[pipe] = 20 + core_random(280);
          rsp_ready[pipe] <= 1'b0;
        end else begin
          rsp_ready[pipe] <= core_random(1024) < ready_probability[pipe];
        end
      end else if (ready_mode[pipe] == READY_NONE) begin
        rsp_ready[pipe] <= 1'b0;
      end else begin
        rsp_ready[pipe] <= 1'b1;
      end
    end

    for (int pipe = 0; pipe < 4; pipe++) begin
      result_waiting[pipe] = rsp_valid[pipe] === 1'b1 && rsp_ready[pipe] !== 1'b1;
      ready_before[pipe] = req_ready[pipe];
    end
  end

  // ring side: frame driver, ring reset, checks at ring_out

  function automatic logic [7:0] job_byte(int job, int index);
    return job_frame[job][95 - 8 * index -: 8];
  endfunction

  function automatic logic job_retries(int job);
    return job_kind[job] == JOB_LOAD || job_kind[job] == JOB_STEP || job_kind[job] == JOB_SCRATCH_WRITE ||
           job_kind[job] == JOB_SCRATCH_READ;
  endfunction

  function automatic logic job_eligible(int job, longint now);
    int station;
    station = job_station[job];
    if (station_outstanding[station] >= 0 || now < station_last_end[station] + STATION_HOLDOFF) begin
      return 1'b0;
    end
    return job_after[job] < 0 || job_state[job_after[job]] == STATE_TAKEN;
  endfunction

  task automatic check_header(int job, logic [7:0] header);
    logic [7:0] sent;
    logic not_taken;
    sent = job_byte(job, 0);
    not_taken = 1'b0;
    if (sent[7]) begin
      if (header !== sent) begin
        fail($sformatf("frame %0d with done set came back with header %h, sent %h", job, header, sent));
      end
    end else if (sent[3:0] <= 4'(LAST_STATION)) begin
      if (header[7] !== 1'b1 || header[3:0] !== 4'd0 || header[5:4] !== sent[5:4] || $isunknown(header)) begin
        fail($sformatf("frame %0d to hop %0d came back with header %h", job, sent[3:0], header));
      end
      not_taken = header[6];
    end else if (header !== {2'b00, sent[5:4], sent[3:0] - 4'(LAST_STATION + 1)}) begin
      fail($sformatf("frame %0d to hop %0d came back with header %h, expected done clear and hop %0d", job,
                     sent[3:0], header, sent[3:0] - 4'(LAST_STATION + 1)));
    end
    if (station_outstanding[job_station[job]] == job) begin
      station_outstanding[job_station[job]] = -1;
    end

    if (job_in_core_reset[job] && rst_n === 1'b0 && sent[3:0] >= 4'd1 && sent[3:0] <= 4'(LAST_STATION) &&
        !sent[7] && !not_taken) begin
      fail($sformatf("frame %0d to hop %0d was taken while the core was in reset", job, sent[3:0]));
    end
    if (not_taken) begin
      job_not_taken[job] = job_not_taken[job] + 1;
      frames_not_taken = frames_not_taken + 1;
    end

    case (job_kind[job])
      JOB_LOAD, JOB_STEP, JOB_SCRATCH_WRITE, JOB_SCRATCH_READ: begin
        if (not_taken) begin
          job_state[job] = STATE_PENDING;
          if (job < scan_from) begin
            scan_from = job;
          end
        end else begin
          job_state[job] = STATE_TAKEN;
          if (job_kind[job] == JOB_STEP && job_last_of_step[job]) begin
            step_taken_cycle[job_step[job]] = cycle;
          end
          if (job_kind[job] == JOB_SCRATCH_WRITE) begin
            scratch_value = job_frame[job][71:8];
          end
          job_read_taken[job] = job_kind[job] == JOB_SCRATCH_READ;
        end
      end
      JOB_NOT_TAKEN: begin
        if (!not_taken) begin
          fail($sformatf("frame %0d to a busy station came back taken", job));
        end
        job_state[job] = STATE_FINISHED;
      end
      default: begin
        job_state[job] = STATE_FINISHED;
      end
    endcase
  endtask

  always @(posedge ring_clk) begin : ring_side
    longint now;
    int slot;
    int job;
    logic blocked [8];
    logic [7:0] blocked_stations;
    int blocked_count;
    logic start_release;
    logic [7:0] expected_byte;
    logic walker_frames;

    now = ring_cycle;
    ring_cycle <= ring_cycle + 1;
    if (trace && (ring_in_valid || ring_out_valid || ring_rst_n !== 1'b1)) begin
      $display("TRACE ring %0d (cycle %0d) reset_n %b in %b %h (frame %0d byte %0d) out %b %h", now, cycle,
               ring_rst_n, ring_in_valid, ring_in_data, drive_job, drive_index, ring_out_valid, ring_out_data);
    end

    if (rst_n === 1'b0) begin
      core_reset_ring_edges = core_reset_ring_edges + 1;
    end else begin
      core_reset_ring_edges = 0;
    end

    // ring reset seen by the design at this edge
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
      if (ring_low_edges == 1) begin
        // Every frame not yet back whole is lost and sent again, even one
        // whose header already came back taken: its last bytes may never
        // have reached the station.
        for (int entry = 0; entry < 16; entry++) begin
          line_expect[entry] = EXPECT_ANY;
        end
        for (int entry = 0; entry < 8; entry++) begin
          job = in_flight[entry];
          if (job >= 0) begin
            if (job_retries(job)) begin
              job_state[job] = STATE_PENDING;
              jobs_reopened = jobs_reopened + 1;
              if (job < scan_from) begin
                scan_from = job;
              end
              if (job_kind[job] == JOB_STEP && job_last_of_step[job]) begin
                step_taken_cycle[job_step[job]] = NEVER;
              end
            end else begin
              job_state[job] = STATE_FINISHED;
            end
            in_flight[entry] = -1;
            frames_lost = frames_lost + 1;
          end
        end
        for (int station = 0; station < 8; station++) begin
          station_outstanding[station] = -1;
        end
        station_listening = 1'b0;
      end
      if (ring_low_edges >= RING_RESET_SETTLE) begin
        ring_judging = 1'b1;
      end
    end else begin
      ring_low_edges = 0;
      ring_high_edges = ring_high_edges + 1;
    end

    // A walker write can take an issue slot from the first byte of its frame
    // until WRITE_SETTLE cycles after the frame comes back, or during a ring
    // reset. Checked ahead of ring_out, so the edge that brings the header
    // back still counts.
    walker_frames = ring_rst_n !== 1'b1;
    for (int station = 2; station <= LAST_STATION; station++) begin
      if (station_outstanding[station] >= 0) begin
        walker_frames = 1'b1;
      end
    end
    if (walker_frames && write_open_until < cycle + WRITE_SETTLE + 1) begin
      write_open_until = cycle + WRITE_SETTLE + 1;
    end

    // byte due at ring_out
    if (now >= RING_LATENCY) begin
      slot = int'((now - RING_LATENCY) % 16);
      if (ring_judging && line_expect[slot] == EXPECT_NONE && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out carries %h (valid %b) while no byte that entered %0d ring cycles earlier %s",
                       ring_out_data, ring_out_valid, RING_LATENCY, "was to be forwarded"));
      end
      if (ring_judging && line_expect[slot] == EXPECT_BYTE) begin
        job = line_job[slot];
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("byte %0d of frame %0d missing at ring_out", line_index[slot], job));
        end
        if (line_index[slot] == job_length[job] - 1) begin
          for (int entry = 0; entry < 8; entry++) begin
            if (in_flight[entry] == job) begin
              in_flight[entry] = -1;
            end
          end
          job_returned[job] = 1'b1;
        end
        if (line_index[slot] == 0) begin
          check_header(job, ring_out_data);
        end else begin
          expected_byte = line_byte[slot];
          if (job_read_taken[job] && line_index[slot] >= 3 && line_index[slot] <= 10) begin
            expected_byte = scratch_value[63 - 8 * (line_index[slot] - 3) -: 8];
          end
          if (ring_out_data !== expected_byte) begin
            fail($sformatf("byte %0d of frame %0d is %h at ring_out, expected %h", line_index[slot], job,
                           ring_out_data, expected_byte));
          end
        end
      end
    end

    // byte the design samples now
    slot = int'(now % 16);
    line_expect[slot] = EXPECT_NONE;
    if (!ring_judging) begin
      line_expect[slot] = EXPECT_ANY;
    end else if (ring_in_valid) begin
      line_job[slot] = drive_job;
      line_index[slot] = drive_index;
      line_byte[slot] = ring_in_data;
      if (station_listening && ring_rst_n === 1'b1) begin
        line_expect[slot] = EXPECT_BYTE;
      end else if (job_kind[drive_job] != JOB_LOST && ring_low_edges == 0 && drive_index == 0) begin
        fail($sformatf("bench sent frame %0d while the ring was not listening", drive_job));
      end
      if (drive_index == 0) begin
        if (job_kind[drive_job] == JOB_LOST && line_expect[slot] == EXPECT_BYTE) begin
          fail($sformatf("bench sent frame %0d, meant to be lost, to a listening ring", drive_job));
        end
        if (line_expect[slot] == EXPECT_BYTE) begin
          for (int entry = 0; entry < 8; entry++) begin
            if (in_flight[entry] < 0) begin
              in_flight[entry] = drive_job;
              break;
            end
          end
        end
        job_in_core_reset[drive_job] = core_reset_ring_edges >= 16;
        if (job_kind[drive_job] == JOB_STEP && step_start_cycle[job_step[drive_job]] == NEVER) begin
          step_start_cycle[job_step[drive_job]] = cycle;
        end
      end
    end
    if (ring_rst_n === 1'b1 && !station_listening && ring_high_edges >= RING_RESET_SETTLE && !ring_in_valid) begin
      station_listening = 1'b1;
    end

    // ring reset orders
    start_release = 1'b0;
    if (ring_reset_remaining > 0) begin
      ring_reset_remaining = ring_reset_remaining - 1;
      if (ring_reset_remaining == 0) begin
        ring_rst_n <= 1'b1;
        start_release = ring_reset_release_job >= 0;
      end
    end else if (ring_reset_order != ring_reset_served) begin
      if (ring_reset_cut_job == -1 ||
          (send_job >= 0 && send_index == ring_reset_cut_byte &&
           (ring_reset_cut_job == send_job || ring_reset_cut_job == -2)) ||
          (ring_reset_cut_job >= 0 && ring_reset_cut_byte == job_length[ring_reset_cut_job] &&
           job_returned[ring_reset_cut_job])) begin
        ring_rst_n <= 1'b0;
        ring_reset_remaining = ring_reset_length;
        ring_reset_served = ring_reset_order;
      end
    end

    // frame driver
    if (send_job < 0 && start_release) begin
      send_job = ring_reset_release_job;
      send_index = 0;
      job_returned[send_job] = 1'b0;
      job_state[send_job] = STATE_SENDING;
      job_sends[send_job] = job_sends[send_job] + 1;
    end
    if (send_job < 0 && idle_driven >= 1 && ring_rst_n === 1'b1 && ring_reset_remaining == 0 &&
        ring_high_edges >= RING_RESTART && station_listening) begin
      for (int entry = 0; entry < 8; entry++) begin
        blocked[entry] = 1'b0;
      end
      blocked_stations = 8'd0;
      blocked_count = 0;
      while (scan_from < job_count && job_state[scan_from] >= STATE_TAKEN) begin
        scan_from = scan_from + 1;
      end
      // The scan stops once every station that frames are sent again to is
      // blocked and no frame that is sent once waits, so a long load is not
      // scanned whole on every ring cycle.
      for (int candidate = scan_from; candidate < job_count && blocked_count < 8; candidate++) begin
        if (once_waiting == 0 && (retry_stations & ~blocked_stations) == 8'd0) begin
          break;
        end
        if (job_state[candidate] == STATE_PENDING && job_kind[candidate] != JOB_LOST) begin
          if (!job_retries(candidate)) begin
            send_job = candidate;
            once_waiting = once_waiting - 1;
            break;
          end
          if (!blocked[job_station[candidate]]) begin
            if (job_eligible(candidate, now)) begin
              send_job = candidate;
              break;
            end
            blocked[job_station[candidate]] = 1'b1;
            blocked_stations[job_station[candidate]] = 1'b1;
            blocked_count = blocked_count + 1;
          end
        end
      end
      if (send_job >= 0) begin
        send_index = 0;
        job_returned[send_job] = 1'b0;
        job_state[send_job] = STATE_SENDING;
        job_sends[send_job] = job_sends[send_job] + 1;
        frames_sent = frames_sent + 1;
        if (job_station[send_job] <= LAST_STATION) begin
          station_outstanding[job_station[send_job]] = send_job;
        end
      end
    end
    if (send_job >= 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= job_byte(send_job, send_index);
      drive_job <= send_job;
      drive_index <= send_index;
      idle_driven = 0;
      send_index = send_index + 1;
      if (send_index == job_length[send_job]) begin
        station_last_end[job_station[send_job]] = now;
        if (job_kind[send_job] == JOB_LOST) begin
          job_state[send_job] = STATE_FINISHED;
        end
        send_job = -1;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      idle_driven = idle_driven + 1;
    end
  end

  // sequence helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int new_job(logic [87:0] frame_bits, int kind, int length);
    int job;
    job = job_created;
    job_frame[job] = {frame_bits, 8'h00};
    job_length[job] = length;
    job_kind[job] = kind;
    job_step[job] = 0;
    job_last_of_step[job] = 1'b0;
    job_after[job] = -1;
    job_station[job] = frame_bits[87] || frame_bits[83:80] > 4'(LAST_STATION) ? 7 : int'(frame_bits[83:80]);
    job_state[job] = STATE_PENDING;
    job_sends[job] = 0;
    job_not_taken[job] = 0;
    job_in_core_reset[job] = 1'b0;
    job_read_taken[job] = 1'b0;
    job_returned[job] = 1'b0;
    if (job_retries(job)) begin
      retry_stations[job_station[job]] = 1'b1;
    end else if (kind != JOB_LOST) begin
      once_waiting = once_waiting + 1;
    end
    job_created = job_created + 1;
    if (job_created >= MAX_JOBS) begin
      fail("too many ring jobs");
    end
    return job;
  endfunction

  task automatic publish_jobs;
    job_count <= job_created;
  endtask

  // Jobs come back roughly in order, so the wait follows the oldest one not
  // back and starts again from the first after a ring reset reopened some.
  task automatic wait_jobs(int first, int last, int limit, string what);
    longint deadline;
    int oldest;
    int reopened;
    deadline = cycle + limit;
    oldest = first;
    reopened = jobs_reopened;
    while (oldest < last) begin
      @(posedge clk);
      if (jobs_reopened != reopened) begin
        oldest = first;
        reopened = jobs_reopened;
      end
      while (oldest < last && job_state[oldest] >= STATE_TAKEN) begin
        oldest = oldest + 1;
      end
      if (cycle > deadline) begin
        fail($sformatf("%s: ring frames %0d to %0d not all back after %0d cycles", what, first, last - 1, limit));
      end
    end
  endtask

  task automatic apply_step(int step);
    int job;
    int previous;
    previous = -1;
    for (int line = step_first[step]; line <= step_last[step]; line++) begin
      job = new_job(step_lines[line][87:0], JOB_STEP, 11);
      job_step[job] = step;
      job_after[job] = previous;
      job_last_of_step[job] = line == step_last[step];
      previous = job;
    end
    step_applied[step] = 1'b1;
    publish_jobs();
  endtask

  task automatic wait_step_taken(int step, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (step_taken_cycle[step] == NEVER) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("step %0d not back taken after %0d cycles", step, limit));
      end
    end
  endtask

  task automatic wait_step_committed(int step, int limit);
    wait_step_taken(step, limit);
    while (step_commit_cycle[step] == NEVER || step_commit_cycle[step] > cycle) begin
      @(posedge clk);
    end
  endtask

  task automatic load_tables;
    int first;
    longint started;
    first = job_created;
    started = cycle;
    for (int line = 0; line < load_count; line++) begin
      void'(new_job(load_lines[line], JOB_LOAD, 11));
    end
    publish_jobs();
    wait_jobs(first, job_created, 400 * load_count + 2000, "table load");
    $display("INFO table load: %0d frames in %0d cycles, %0d sent, %0d came back not taken", load_count,
             cycle - started, frames_sent, frames_not_taken);
    wait_cycles(WRITE_SETTLE + 2);
  endtask

  // Every word but the seed written again with its own value, in the order
  // of reload.hex, so a write that lands in a wrong table or word is not
  // mended by a later load of that word.
  task automatic reload_tables;
    int first;
    longint started;
    if (reload_count == 0) begin
      fail($sformatf("bench: run %s has no reload.hex frames", test_name));
    end
    first = job_created;
    started = cycle;
    for (int line = 0; line < reload_count; line++) begin
      void'(new_job(reload_lines[line], JOB_LOAD, 11));
    end
    publish_jobs();
    wait_jobs(first, job_created, 400 * reload_count + 2000, "table reload");
    $display("INFO table reload: %0d frames in %0d cycles", reload_count, cycle - started);
    wait_cycles(WRITE_SETTLE + 2);
  endtask

  task automatic set_modes(int mode, int probability);
    for (int pipe = 0; pipe < 4; pipe++) begin
      pipe_mode[pipe] <= mode;
      pipe_probability[pipe] <= probability;
    end
  endtask

  task automatic drain(int limit);
    longint deadline;
    set_modes(MODE_OFF, 0);
    deadline = cycle + limit;
    do begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("lookups not drained after %0d cycles", limit));
      end
    end while (req_valid != 4'd0 || pending_count[0] + pending_count[1] + pending_count[2] + pending_count[3] != 0);
  endtask

  task automatic push_directed(int pipe, int key);
    directed_keys[pipe][directed_created[pipe] % MAX_DIRECTED] = key;
    directed_created[pipe] = directed_created[pipe] + 1;
    directed_count[pipe] <= directed_created[pipe];
  endtask

  task automatic run_directed;
    set_modes(MODE_DIRECTED, 1024);
    wait_cycles(2);
    while (directed_head[0] < directed_created[0] || directed_head[1] < directed_created[1] ||
           directed_head[2] < directed_created[2] || directed_head[3] < directed_created[3]) begin
      @(posedge clk);
    end
    drain(4000);
  endtask

  // Looks up, on every pipe, keys whose result depends on one state bit in
  // the current state, and waits for the results. The checks themselves run
  // in core_side; the count shows that they happened.
  task automatic check_bit(int bit_number, int per_pipe);
    logic [2:0] base;
    logic [2:0] free;
    logic [23:0] latest;
    int found;
    int first;
    int key;
    int checked_before;
    table_state(cycle, base, free, latest);
    if (free != 3'd0) begin
      fail("bench: state check asked for while a write is open");
    end
    checked_before = strict_checks[bit_number];
    drain(4000);
    found = 0;
    first = sequence_random(key_count);
    for (int count = 0; count < key_count && found < 4 * per_pipe; count++) begin
      key = (first + count) % key_count;
      if (key_sensitive(key, base, bit_number)) begin
        push_directed(found % 4, key);
        found = found + 1;
      end
    end
    if (found == 0) begin
      fail($sformatf("bench: no key depends on state bit %0d", bit_number));
    end
    run_directed();
    if (strict_checks[bit_number] < checked_before + found) begin
      fail($sformatf("bench: %0d lookups for state bit %0d, %0d checked", found, bit_number,
                     strict_checks[bit_number] - checked_before));
    end
  endtask

  task automatic sweep_all(int probability);
    for (int pipe = 0; pipe < 4; pipe++) begin
      sweep_next[pipe] = pipe;
    end
    sweep_end = key_count;
    set_modes(MODE_SWEEP, probability);
    wait_cycles(2);
    while (sweep_next[0] < key_count || sweep_next[1] < key_count || sweep_next[2] < key_count ||
           sweep_next[3] < key_count) begin
      @(posedge clk);
    end
    drain(4000);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
  endtask

  // The ring process pulls ring_rst_n low for 'length' ring cycles, when
  // byte cut_byte of cut_job (-2: of any frame, -1: no frame) goes out, and
  // starts release_job in the first ring cycle after the reset. A cut_byte
  // equal to the frame's length waits until the whole frame is back at
  // ring_out.
  task automatic post_ring_reset(int length, int cut_job, int cut_byte, int release_job);
    ring_reset_length <= length;
    ring_reset_cut_job <= cut_job;
    ring_reset_cut_byte <= cut_byte;
    ring_reset_release_job <= release_job;
    ring_reset_order <= ring_reset_order + 1;
  endtask

  task automatic wait_ring_reset_done;
    wait_cycles(2);
    while (ring_reset_served != ring_reset_order || ring_reset_remaining > 0 || ring_rst_n !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_ring_ready;
    while (!(ring_high_edges >= RING_RESTART && station_listening && send_job < 0)) begin
      @(posedge clk);
    end
  endtask

  // runs

  task automatic run_workload;
    load_tables();
    for (int pipe = 0; pipe < 4; pipe++) begin
      balanced_count[pipe] = 0;
    end
    set_modes(MODE_BALANCED, 1024);
    measure_start <= cycle + 300;
    measure_end <= cycle + 1300;
    wait_cycles(1500);
    drain(2000);
    $display("FIGURE peak_lookups_per_kcycle %0d", results_in_window);
    $display("FIGURE workload_from_ns %0d", longint'(real'(measure_start) * period_ns));
    $display("FIGURE workload_to_ns %0d", longint'(real'(measure_end) * period_ns));

    // idle with both clocks running, for the idle power figure
    $display("FIGURE idle_from_ns %0d", longint'(real'(cycle) * period_ns));
    wait_cycles(2000);
    $display("FIGURE idle_to_ns %0d", longint'(real'(cycle) * period_ns));
    sweep_all(1024);
  endtask

  task automatic run_uniform3;
    int worst;
    load_tables();
    set_modes(MODE_RANDOM, 768);
    measure_start <= cycle + 500;
    measure_end <= cycle + 4500;
    wait_cycles(4600);
    drain(4000);
    worst = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      $display("INFO pipe %0d: req_valid high and req_ready low in %0d of 4000 cycles", pipe,
               stalls_in_window[pipe]);
      if (stalls_in_window[pipe] > worst) begin
        worst = stalls_in_window[pipe];
      end
    end
    $display("FIGURE uniform3_backpressure_ppm %0d", worst * 250);
  endtask

  // From an idle start, all four pipes offer lookups owned by one walker on
  // every cycle. A lane sends while it holds a credit, so its ready falls
  // only once its QUEUE_DEPTH credits and the credits returned in time are
  // spent and its four places are full. A credit comes back when the request
  // leaves the walker queue, 23 cycles before its result is presented, and is
  // usable three cycles later, for a request that leaves the lane
  // CREDIT_LEAD cycles before that result. So ahead of its first refusal at
  // edge f the pipe takes exactly QUEUE_DEPTH + LANE_PLACES lookups, plus one
  // for each result presented before edge f + CREDIT_LEAD.
  task automatic credit_burst(int walker);
    drain(4000);
    wait_cycles(8);
    for (int pipe = 0; pipe < 4; pipe++) begin
      burst_taken[pipe] = 0;
      burst_refused[pipe] = NEVER;
      burst_returns[pipe] = 0;
    end
    burst_owner = walker;
    burst_on = 1'b1;
    set_modes(MODE_OWNER, 1024);
    wait_cycles(BURST_CYCLES);
    drain(4000);
    burst_on = 1'b0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      $display("INFO walker %0d burst: pipe %0d took %0d lookups, refused one at cycle %0d, %0d results by then + %0d",
               walker, pipe, burst_taken[pipe], burst_refused[pipe], burst_returns[pipe], CREDIT_LEAD);
      if (burst_refused[pipe] == NEVER) begin
        fail($sformatf("pipe %0d req_ready never fell with four pipes offering to walker %0d", pipe, walker));
      end
      if (burst_taken[pipe] < QUEUE_DEPTH + LANE_PLACES) begin
        fail($sformatf("pipe %0d took %0d lookups for walker %0d before req_ready fell, at least %0d expected", pipe,
                       burst_taken[pipe], walker, QUEUE_DEPTH + LANE_PLACES));
      end
      if (burst_taken[pipe] > QUEUE_DEPTH + LANE_PLACES + burst_returns[pipe]) begin
        fail($sformatf("pipe %0d took %0d lookups for walker %0d before req_ready fell, credits allow %0d", pipe,
                       burst_taken[pipe], walker, QUEUE_DEPTH + LANE_PLACES + burst_returns[pipe]));
      end
      if (burst_taken[pipe] < QUEUE_DEPTH + LANE_PLACES + burst_returns[pipe]) begin
        fail($sformatf("pipe %0d took %0d lookups for walker %0d before req_ready fell, %0d with %s", pipe,
                       burst_taken[pipe], walker, QUEUE_DEPTH + LANE_PLACES + burst_returns[pipe],
                       "every credit used as soon as it is usable"));
      end
    end
  endtask

  task automatic run_backpressure;
    load_tables();
    for (int walker = 0; walker < 4; walker++) begin
      credit_burst(walker);
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      ready_mode[pipe] <= READY_RANDOM;
      ready_probability[pipe] <= 700;
      stall_probability[pipe] <= 6;
    end
    set_modes(MODE_RANDOM, 920);
    wait_cycles(7000);
    for (int pipe = 0; pipe < 4; pipe++) begin
      ready_mode[pipe] <= READY_ALWAYS;
    end
    drain(4000);
    for (int pipe = 0; pipe < 4; pipe++) begin
      $display("INFO pipe %0d: reorder slots all in use in %0d cycles", pipe, rob_full_cycles[pipe]);
      if (rob_full_cycles[pipe] == 0) begin
        fail($sformatf("bench: pipe %0d never had all %0d reorder slots in use", pipe, ROB_SLOTS));
      end
    end
    sweep_all(1024);
  endtask

  task automatic run_rewrite;
    load_tables();
    focus_probability <= 512;
    set_modes(MODE_RANDOM, 600);
    for (int step = 1; step <= step_count; step++) begin
      wait_cycles(300);
      apply_step(step);
      wait_step_taken(step, 40000);
    end
    wait_cycles(400);
    drain(4000);
    for (int bit_number = 0; bit_number < 3; bit_number++) begin
      check_bit(bit_number, 2);
    end
    sweep_all(1024);
  endtask

  task automatic run_idle_gaps;
    int checked_before;
    int entry;
    load_tables();
    entry = 0;
    for (int gap = 1; gap <= 40; gap++) begin
      for (int walker = 0; walker < 4; walker++) begin
        script_pipe[entry] = (gap + walker) % 4;
        script_key[entry] = owner_keys[walker][sequence_random(owner_key_count[walker])];
        script_gap[entry] = gap;
        entry = entry + 1;
      end
    end
    script_gap[0] = 0;
    checked_before = strict_latency_checks;
    script_length <= entry;
    set_modes(MODE_SCRIPT, 1024);
    while (script_index < entry) begin
      @(posedge clk);
    end
    drain(4000);
    if (strict_latency_checks - checked_before != 160) begin
      fail($sformatf("bench: %0d of 160 isolated lookups had their latency checked",
                     strict_latency_checks - checked_before));
    end
  endtask

  task automatic run_idle_load;
    load_tables();
    sweep_all(512);
    apply_step(1);
    wait_step_committed(1, 40000);
    check_bit(0, 2);

    // core reset with every pipe idle, then single lookups
    wait_cycles(100);
    core_reset(30);
    wait_cycles(READY_BOUND + 2);
    wait_cycles(200);
    for (int pipe = 0; pipe < 4; pipe++) begin
      push_directed(pipe, sequence_random(key_count));
      run_directed();
      wait_cycles(40);
    end
    check_bit(0, 1);

    wait_cycles(300);
    apply_step(2);
    wait_step_committed(2, 40000);
    check_bit(1, 2);
    sweep_all(1024);
  endtask

  // A pipe held valid through a core reset offers from the first cycle that
  // req_ready allows. Only lookups accepted after the reset are expected.
  task automatic reset_with_held_offers(int length);
    for (int pipe = 0; pipe < 4; pipe++) begin
      hold_key[pipe] <= sequence_random(key_count);
      pipe_mode[pipe] <= MODE_HOLD;
    end
    core_reset(length);
    for (int pipe = 0; pipe < 4; pipe++) begin
      while (req_ready[pipe] !== 1'b1) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic run_core_reset;
    int first;
    int offset;
    longint taken;
    load_tables();

    // mid-traffic
    focus_probability <= 256;
    set_modes(MODE_RANDOM, 800);
    wait_cycles(400);
    reset_with_held_offers(30);
    set_modes(MODE_RANDOM, 800);
    wait_cycles(500);

    // writes sent during a core reset come back not taken and are sent again
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(100);
    first = job_created;
    apply_step(1);
    apply_step(2);
    while (job_not_taken[first] == 0 || job_not_taken[first + 1] == 0) begin
      @(posedge clk);
      if (cycle > release_cycle + 20000) begin
        fail("frames sent during the core reset did not come back");
      end
    end
    wait_cycles(100);
    rst_n <= 1'b1;
    $display("INFO writes sent during a core reset came back not taken %0d and %0d times", job_not_taken[first],
             job_not_taken[first + 1]);
    wait_step_committed(1, 40000);
    wait_step_committed(2, 40000);
    wait_cycles(200);
    drain(4000);
    check_bit(0, 2);
    check_bit(1, 2);

    // Core reset 0 to 25 cycles after a write came back taken, then on to 90
    // cycles. The header comes back before the frame's last byte reaches its
    // station, so the write is handed over to the core some 20 to 40 cycles
    // later and the longer offsets land while it rides the walk pipeline.
    for (int round = 0; round < 48; round++) begin
      offset = round < 26 ? round : 27 + 3 * (round - 26);
      set_modes(MODE_RANDOM, 300);
      apply_step(3 + round);
      wait_step_taken(3 + round, 40000);
      taken = step_taken_cycle[3 + round];
      while (cycle < taken + offset) begin
        @(posedge clk);
      end
      if (trace) begin
        $display("TRACE %0d core reset %0d cycles after step %0d came back taken at %0d", cycle, offset, 3 + round,
                 taken);
      end
      reset_with_held_offers(20);
      set_modes(MODE_RANDOM, 300);
      wait_step_committed(3 + round, 40000);
      check_bit(flip_bit(step_flip[3 + round]), 1);
    end

    // Core resets while every pipe has a result waiting to be taken and
    // offers held valid, so a late ready would take a lookup in reset.
    for (int round = 0; round < 4; round++) begin
      set_modes(MODE_RANDOM, 300);
      wait_cycles(200);
      for (int pipe = 0; pipe < 4; pipe++) begin
        ready_mode[pipe] <= READY_NONE;
      end
      wait_cycles(16 + round);
      reset_with_held_offers(20);
      for (int pipe = 0; pipe < 4; pipe++) begin
        ready_mode[pipe] <= READY_ALWAYS;
      end
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      $display("INFO pipe %0d: %0d waiting results dropped by a core reset", pipe, reset_drops[pipe]);
      if (reset_drops[pipe] == 0) begin
        fail($sformatf("bench: pipe %0d never had a result waiting when a core reset began", pipe));
      end
    end
    sweep_all(1024);
  endtask

  task automatic run_ring_reset;
    int first;
    int job;
    load_tables();
    focus_probability <= 256;
    set_modes(MODE_RANDOM, 600);
    wait_cycles(200);

    // ring reset in mid-traffic with frames to several stations in flight
    first = job_created;
    apply_step(1);
    apply_step(2);
    for (int line = 0; line < 12; line++) begin
      void'(new_job(load_lines[(line * 7) % load_count], JOB_LOAD, 11));
    end
    publish_jobs();
    wait_cycles(300);
    post_ring_reset(6, -2, 5, -1);
    wait_ring_reset_done();
    wait_jobs(first, job_created, 40000, "frames cut by the ring reset");
    wait_step_committed(1, 40000);
    wait_step_committed(2, 40000);

    // a frame cut by the reset, its data bytes all looking like headers
    wait_ring_ready();
    job = new_job(step_lines[step_first[3]][87:0], JOB_ANY, 11);
    post_ring_reset(5, job, 3, -1);
    @(posedge clk);
    publish_jobs();
    wait_ring_reset_done();

    // a frame that starts in the first ring cycle after the reset is lost whole
    wait_ring_ready();
    job = new_job(step_lines[step_first[3]][87:0], JOB_LOST, 11);
    post_ring_reset(6, -1, 0, job);
    wait_ring_reset_done();
    wait_ring_ready();
    wait_cycles(WRITE_SETTLE + 20);
    check_bit(2, 2);

    // the same frame sent again after the reset is taken
    set_modes(MODE_RANDOM, 600);
    apply_step(3);
    wait_step_committed(3, 40000);
    wait_cycles(300);
    drain(4000);
    check_bit(0, 1);
    check_bit(1, 1);
    check_bit(2, 2);
    sweep_all(1024);
  endtask

  // Level-1 words of a walker ignore address bit 7, so two frames that differ
  // only there write one word.
  function automatic logic step_word(logic [87:0] frame_bits);
    logic [87:0] step_bits;
    logic [7:0] address_mask;
    address_mask = frame_bits[83:80] >= 4'd2 && frame_bits[79:72] == 8'd1 ? 8'h7f : 8'hff;
    for (int line = 0; line < MAX_STEP_FRAMES && step_lines[line] != '1; line++) begin
      step_bits = step_lines[line][87:0];
      if (step_bits[83:80] == frame_bits[83:80] && step_bits[79:72] == frame_bits[79:72] &&
          (step_bits[71:64] & address_mask) == (frame_bits[71:64] & address_mask)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A station takes a frame only once the write that it holds is complete,
  // so a frame to each station back taken closes every write handed over
  // before. Each loads a word that no step writes with its own value.
  task automatic touch_stations;
    int first;
    int start;
    int line;
    logic [87:0] frame_bits;
    first = job_created;
    void'(new_job({8'h00, 8'h00, 8'h00, 64'h0f1e_2d3c_4b5a_6978}, JOB_SCRATCH_WRITE, 11));
    start = sequence_random(load_count);
    for (int station = 1; station <= LAST_STATION; station++) begin
      // any word but the seed
      line = -1;
      for (int count = 0; count < load_count && line < 0; count++) begin
        frame_bits = load_lines[(start + count) % load_count];
        if (frame_bits[87:80] == 8'(station) && !(station == 1 && frame_bits[79:72] != 8'd0) &&
            !step_word(frame_bits)) begin
          line = (start + count) % load_count;
        end
      end
      if (line < 0) begin
        fail($sformatf("bench: no load frame to station %0d outside the steps", station));
      end
      void'(new_job(load_lines[line], JOB_LOAD, 11));
    end
    publish_jobs();
    wait_jobs(first, job_created, 20000, "a frame to each station");
  endtask

  task automatic check_overlap_step(int step);
    touch_stations();
    wait_step_committed(step, 40000);
    check_bit(flip_bit(step_flip[step]), 3);
  endtask

  // The core reset starts once the header is back taken, ahead of the
  // handover, and the ring reset falls inside it as the frame's last byte
  // leaves ring_out.
  task automatic overlap_core_first(int step);
    int job;
    longint core_start;
    longint ring_start;
    apply_step(step);
    job = job_created - 1;
    wait_step_taken(step, 40000);
    @(posedge clk);
    rst_n <= 1'b0;
    core_start = cycle;
    post_ring_reset(OVERLAP_RING_LENGTH, job, job_length[job], -1);
    while (ring_rst_n === 1'b1) begin
      @(posedge clk);
    end
    ring_start = cycle;
    wait_ring_reset_done();
    wait_cycles(OVERLAP_CORE_TAIL);
    rst_n <= 1'b1;
    $display("INFO step %0d back taken at cycle %0d, core reset from %0d for %0d cycles, ring reset from %0d",
             step, step_taken_cycle[step], core_start, cycle - core_start, ring_start);
    check_overlap_step(step);
  endtask

  // The ring reset falls as the frame's last byte leaves ring_out and the
  // core reset in the next core cycle, while a write to walker 3's result
  // table is still on its way down the walk pipeline.
  task automatic overlap_ring_first(int step);
    int job;
    longint ring_start;
    apply_step(step);
    job = job_created - 1;
    wait_step_taken(step, 40000);
    post_ring_reset(OVERLAP_RING_LENGTH, job, job_length[job], -1);
    while (ring_rst_n === 1'b1) begin
      @(posedge clk);
    end
    ring_start = cycle;
    rst_n <= 1'b0;
    wait_cycles(OVERLAP_CORE_LENGTH);
    rst_n <= 1'b1;
    wait_ring_reset_done();
    $display("INFO step %0d back taken at cycle %0d, ring reset and core reset from %0d, core reset for %0d cycles",
             step, step_taken_cycle[step], ring_start, OVERLAP_CORE_LENGTH);
    check_overlap_step(step);
  endtask

  task automatic run_reset_overlap;
    load_tables();
    for (int step = 1; step <= step_count / 2; step++) begin
      overlap_core_first(step);
    end
    sweep_all(1024);
    for (int step = step_count / 2 + 1; step <= step_count; step++) begin
      overlap_ring_first(step);
    end
    sweep_all(1024);
  endtask

  // The reload runs under traffic: it writes every word with its own value,
  // so every lookup must still see the loaded tables.
  task automatic run_full256;
    load_tables();
    sweep_all(900);
    set_modes(MODE_RANDOM, 256);
    reload_tables();
    drain(4000);
    sweep_all(1024);
  endtask

  task automatic run_ring;
    logic [87:0] frame_bits;
    int job;
    int first;
    load_tables();
    focus_probability <= 256;
    set_modes(MODE_RANDOM, 300);

    // scratch register at hop 0: write and read back
    first = job_created;
    void'(new_job({8'h00, 8'h00, 8'h00, 64'h0123_4567_89ab_cdef}, JOB_SCRATCH_WRITE, 11));
    void'(new_job({8'h00, 8'h01, 8'h00, 64'h0}, JOB_SCRATCH_READ, 11));
    void'(new_job({8'h00, 8'h00, 8'h5a, 64'hfedc_ba98_7654_3210}, JOB_SCRATCH_WRITE, 11));
    void'(new_job({8'h00, 8'h01, 8'h00, 64'h0}, JOB_SCRATCH_READ, 11));
    publish_jobs();
    wait_jobs(first, job_created, 20000, "scratch register");

    // malformed frames, 10 and 12 bytes, write nothing
    first = job_created;
    void'(new_job({8'h00, 8'h00, 8'h00, 64'h1111_2222_3333_4444}, JOB_ANY, 10));
    void'(new_job({8'h00, 8'h00, 8'h00, 64'h5555_6666_7777_8888}, JOB_ANY, 12));
    frame_bits = step_lines[step_first[1]][87:0];
    void'(new_job(frame_bits, JOB_ANY, 10));
    void'(new_job(frame_bits, JOB_ANY, 12));

    // hop counts above 5 and frames already done pass every station
    void'(new_job({frame_bits[87:84], frame_bits[83:80] + 4'd6, frame_bits[79:0]}, JOB_ANY, 11));
    void'(new_job({8'h0f, frame_bits[79:0]}, JOB_ANY, 11));
    void'(new_job({8'h80 | frame_bits[87:80], frame_bits[79:0]}, JOB_ANY, 11));
    void'(new_job({8'h00, 8'h01, 8'h00, 64'h0}, JOB_SCRATCH_READ, 11));

    // targets that a station does not list are taken and write nothing
    void'(new_job({frame_bits[87:80], 8'h08, frame_bits[71:0]}, JOB_LOAD, 11));
    void'(new_job({8'h01, 8'h02, 8'h10, 64'h0000_0000_0000_0505}, JOB_LOAD, 11));
    publish_jobs();
    wait_jobs(first, job_created, 20000, "malformed and passing frames");
    for (int check = first; check < first + 4; check++) begin
      if (job_sends[check] != 1) begin
        fail($sformatf("bench: malformed frame %0d sent %0d times", check, job_sends[check]));
      end
    end
    wait_cycles(WRITE_SETTLE + 20);
    check_bit(0, 2);
    check_bit(1, 1);

    // back to back to one station: the second comes back not taken
    set_modes(MODE_RANDOM, 300);
    apply_step(2);
    while (job_state[job_created - 1] == STATE_PENDING) begin
      @(posedge clk);
    end
    job = new_job(step_lines[step_first[3]][87:0], JOB_NOT_TAKEN, 11);
    publish_jobs();
    wait_jobs(job, job + 1, 20000, "back-to-back frame");
    wait_step_committed(2, 40000);
    wait_cycles(100);
    check_bit(1, 2);
    check_bit(2, 1);

    // both frames again, now taken
    apply_step(3);
    wait_step_committed(3, 40000);
    apply_step(1);
    wait_step_committed(1, 40000);
    check_bit(0, 2);
    check_bit(2, 2);
    sweep_all(1024);
  endtask

  // Owner of a lookup measured at the pipe ports. It is offered on pipe 0 in
  // the same cycle as a key of a known walker on pipe 1. Both come back
  // after exactly LATENCY cycles unless they share a walker, where the one
  // issued second takes a cycle more.
  task automatic measure_owner(int key, output int measured);
    int shared;
    measured = -1;
    shared = 0;
    for (int walker = 0; walker < 4; walker++) begin
      drain(4000);
      wait_cycles(QUEUE_IDLE + 4);
      push_directed(0, key);
      push_directed(1, probe_key[walker]);
      run_directed();
      if (last_accepted[0] != last_accepted[1]) begin
        fail($sformatf("bench: owner probe accepted at cycles %0d and %0d", last_accepted[0], last_accepted[1]));
      end
      if (last_latency[0] > LATENCY || last_latency[1] > LATENCY) begin
        measured = walker;
        shared = shared + 1;
      end
    end
    if (shared != 1) begin
      fail($sformatf("dest %h met %0d walkers' lookups in the owner probe, expected one", key_dest(key), shared));
    end
  endtask

  // The step is verified once the owner measured at the ports is the one
  // that the step gives, and another than before it.
  task automatic check_owner(int key, int step);
    logic [2:0] base;
    logic [2:0] free;
    logic [23:0] latest;
    int measured;
    table_state(cycle, base, free, latest);
    if (free != 3'd0) begin
      fail("bench: owner check asked for while a write is open");
    end
    measure_owner(key, measured);
    $display("INFO dest %h: owner measured at the ports %0d, table state %0d gives %0d", key_dest(key), measured, base,
             key_owner(key, base));
    if (measured != int'(key_owner(key, base))) begin
      fail($sformatf("dest %h went to walker %0d, table state %0d sends it to walker %0d", key_dest(key), measured,
                     base, key_owner(key, base)));
    end
    if (step > 0) begin
      if (key_owner(key, base) == key_owner(key, base ^ step_flip[step])) begin
        fail($sformatf("bench: step %0d does not move dest %h", step, key_dest(key)));
      end
      step_verified[step] = 1'b1;
    end
  endtask

  // Half of the lookups from the hot /8, at about 2.3 lookups per cycle in all
  task automatic hot_window(string label);
    for (int walker = 0; walker < 4; walker++) begin
      owner_lookups[walker] = 0;
      hot_owner_lookups[walker] = 0;
      stalls_in_window[walker] = 0;
    end
    focus_probability <= 512;
    set_modes(MODE_RANDOM, 600);
    counting = 1'b1;
    measure_start <= cycle + 1;
    measure_end <= cycle + 1501;
    wait_cycles(1500);
    counting = 1'b0;
    drain(4000);
    $display("INFO %s: lookups per walker %0d %0d %0d %0d, from the hot /8 %0d %0d %0d %0d", label,
             owner_lookups[0], owner_lookups[1], owner_lookups[2], owner_lookups[3], hot_owner_lookups[0],
             hot_owner_lookups[1], hot_owner_lookups[2], hot_owner_lookups[3]);
    $display("INFO %s: offers refused in %0d %0d %0d %0d of 1500 cycles on pipes 0 to 3", label,
             stalls_in_window[0], stalls_in_window[1], stalls_in_window[2], stalls_in_window[3]);
  endtask

  task automatic move_under_traffic(int step);
    focus_probability <= 512;
    set_modes(MODE_RANDOM, 600);
    wait_cycles(200);
    apply_step(step);
    wait_step_committed(step, 40000);
    wait_cycles(200);
    drain(4000);
  endtask

  // State bit 0 moves the hot /8 to the walker of its colliding root with
  // the owner override, bit 1 a second /8 to the complement walker. Keys
  // whose owner follows a bit are found from the key lines.
  task automatic run_hot_subtree;
    int hot;
    int second;
    int stable;
    load_tables();
    focus_count = 0;
    second = -1;
    for (int key = 0; key < key_count; key++) begin
      key_hot[key] = key_owner(key, 3'd0) != key_owner(key, 3'd1);
      if (key_hot[key]) begin
        focus_keys[focus_count] = key;
        focus_count = focus_count + 1;
      end
      if (second < 0 && key_owner(key, 3'd0) != key_owner(key, 3'd2)) begin
        second = key;
      end
    end
    for (int walker = 0; walker < 4; walker++) begin
      probe_key[walker] = -1;
      for (int key = 0; key < key_count && probe_key[walker] < 0; key++) begin
        stable = 1;
        for (int state = 0; state < STATES; state++) begin
          if (key_owner(key, 3'(state)) != 2'(walker)) begin
            stable = 0;
          end
        end
        if (stable == 1) begin
          probe_key[walker] = key;
        end
      end
      if (probe_key[walker] < 0) begin
        fail($sformatf("bench: no key of %s stays with walker %0d in every state", test_name, walker));
      end
    end
    if (focus_count == 0 || second < 0) begin
      fail($sformatf("bench: %s has no key that a move sends to another walker", test_name));
    end
    hot = focus_keys[0];
    $display("INFO hot /8 %0d: %0d keys", key_dest(hot) >> 24, focus_count);

    check_owner(hot, 0);
    hot_window("before the move");
    move_under_traffic(1);
    check_owner(hot, 1);
    hot_window("after the move");

    move_under_traffic(2);
    check_owner(second, 2);
    move_under_traffic(3);
    check_owner(hot, 3);
    hot_window("moved back");
    move_under_traffic(4);
    check_owner(second, 4);
    sweep_all(1024);
  endtask

  // main sequence

  initial begin : main
    longint limit;
    int step;
    int walker;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    req_valid = 4'd0;
    rsp_ready = 4'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int pipe = 0; pipe < 4; pipe++) begin
      req_dest[pipe] = 32'd0;
      req_tag[pipe] = 8'd0;
      pipe_mode[pipe] = MODE_OFF;
      pipe_probability[pipe] = 0;
      hold_key[pipe] = 0;
      ready_mode[pipe] = READY_ALWAYS;
      ready_probability[pipe] = 1024;
      stall_probability[pipe] = 0;
      directed_count[pipe] = 0;
      directed_created[pipe] = 0;
      offer_key[pipe] = 0;
      next_tag[pipe] = 8'd0;
      balanced_count[pipe] = 0;
      sweep_next[pipe] = 0;
      directed_head[pipe] = 0;
      stall_left[pipe] = 0;
      pending_head[pipe] = 0;
      pending_count[pipe] = 0;
      contended_waiting[pipe] = 0;
      presented[pipe] = 1'b0;
      held_nexthop[pipe] = 16'd0;
      held_tag[pipe] = 8'd0;
      last_take[pipe] = 0;
      last_not_ready[pipe] = 0;
      owner_free_at[pipe] = 0;
      owner_settled[pipe] = 1'b1;
      burst_taken[pipe] = 0;
      burst_refused[pipe] = NEVER;
      burst_returns[pipe] = 0;
      ready_seen[pipe] = 1'b0;
      result_waiting[pipe] = 1'b0;
      ready_before[pipe] = 1'b0;
      reset_drops[pipe] = 0;
      stalls_in_window[pipe] = 0;
      rob_full_cycles[pipe] = 0;
      owner_key_count[pipe] = 0;
      last_latency[pipe] = 0;
      last_accepted[pipe] = 0;
      owner_lookups[pipe] = 0;
      hot_owner_lookups[pipe] = 0;
      probe_key[pipe] = -1;
    end
    focus_probability = 0;
    focus_count = 0;
    counting = 1'b0;
    sweep_end = 0;
    script_length = 0;
    burst_owner = 0;
    burst_on = 1'b0;
    write_open_until = 0;
    core_reset_start = 0;
    exact_latency_checks = 0;
    script_index = 0;
    script_offered = 1'b0;
    script_countdown = 0;
    cycle = 0;
    ring_cycle = 0;
    core_low_edges = 0;
    core_judging = 1'b0;
    release_cycle = 0;
    last_progress = 0;
    results_checked = 0;
    strict_latency_checks = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    latency_max_any = 0;
    results_in_window = 0;
    measure_start = NEVER;
    measure_end = NEVER;
    job_created = 0;
    job_count = 0;
    once_waiting = 0;
    jobs_reopened = 0;
    retry_stations = 8'd0;
    ring_reset_order = 0;
    ring_reset_served = 0;
    ring_reset_length = 0;
    ring_reset_cut_job = -1;
    ring_reset_cut_byte = 0;
    ring_reset_release_job = -1;
    ring_reset_remaining = 12;
    ring_low_edges = 0;
    ring_high_edges = 0;
    core_reset_ring_edges = 0;
    ring_judging = 1'b0;
    station_listening = 1'b0;
    send_job = -1;
    send_index = 0;
    idle_driven = 0;
    drive_job = 0;
    drive_index = 0;
    scan_from = 0;
    scratch_value = 64'd0;
    frames_sent = 0;
    frames_not_taken = 0;
    frames_lost = 0;
    for (int station = 0; station < 8; station++) begin
      station_outstanding[station] = -1;
      station_last_end[station] = -STATION_HOLDOFF;
      in_flight[station] = -1;
    end
    for (int entry = 0; entry < 16; entry++) begin
      line_expect[entry] = EXPECT_ANY;
      line_job[entry] = 0;
      line_index[entry] = 0;
      line_byte[entry] = 8'h00;
    end
    for (int bit_number = 0; bit_number < 3; bit_number++) begin
      strict_checks[bit_number] = 0;
    end
    for (step = 0; step < MAX_STEPS; step++) begin
      step_first[step] = 0;
      step_last[step] = -1;
      step_flip[step] = 3'd0;
      step_start_cycle[step] = NEVER;
      step_taken_cycle[step] = NEVER;
      step_commit_cycle[step] = NEVER;
      step_applied[step] = 1'b0;
      step_verified[step] = 1'b0;
    end

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    core_random_state = 32'h9e37_79b9;
    for (int index = 0; index < test_name.len(); index++) begin
      core_random_state = xorshift(core_random_state ^ 32'(test_name[index]));
    end
    sequence_random_state = xorshift(core_random_state ^ 32'h7f4a_7c15);
    junk_state = xorshift(core_random_state ^ 32'h2545_f491);

    // inputs from the reference model
    case_folder = {"tests/cases/", test_name, "/"};
    for (int line = 0; line < MAX_LOAD_FRAMES; line++) begin
      load_lines[line] = '1;
      reload_lines[line] = '1;
    end
    for (int line = 0; line < MAX_KEYS; line++) begin
      key_lines[line] = '1;
      key_hot[line] = 1'b0;
    end
    for (int line = 0; line < MAX_STEP_FRAMES; line++) begin
      step_lines[line] = '1;
    end
    $readmemh({case_folder, "load.hex"}, load_lines);
    $readmemh({case_folder, "keys.hex"}, key_lines);
    $readmemh({case_folder, "steps.hex"}, step_lines);
    $readmemh({case_folder, "reload.hex"}, reload_lines);
    load_count = 0;
    while (load_count < MAX_LOAD_FRAMES && load_lines[load_count] != '1) begin
      load_count = load_count + 1;
    end
    reload_count = 0;
    while (reload_count < MAX_LOAD_FRAMES && reload_lines[reload_count] != '1) begin
      reload_count = reload_count + 1;
    end
    key_count = 0;
    while (key_count < MAX_KEYS && key_lines[key_count] != '1) begin
      key_count = key_count + 1;
    end
    step_count = 0;
    for (int line = 0; line < MAX_STEP_FRAMES && step_lines[line] != '1; line++) begin
      step = int'(step_lines[line][103:96]);
      if (step == 0 || step >= MAX_STEPS || step < step_count || step > step_count + 1) begin
        fail($sformatf("steps.hex line %0d: step %0d out of order", line, step));
      end
      if (step > step_count) begin
        step_count = step;
        step_first[step] = line;
        step_flip[step] = step_lines[line][90:88];
      end
      step_last[step] = line;
    end
    if (load_count == 0 || key_count == 0) begin
      fail($sformatf("no inputs in %s (run from the project root with a known +test)", case_folder));
    end
    for (int key = 0; key < key_count; key++) begin
      walker = key_owner(key, 3'd0);
      owner_keys[walker][owner_key_count[walker]] = key;
      owner_key_count[walker] = owner_key_count[walker] + 1;
      for (int state = 1; state < STATES; state++) begin
        if (key_nexthop(key, 3'(state)) != key_nexthop(key, 3'd0)) begin
          focus_keys[focus_count] = key;
          focus_count = focus_count + 1;
          break;
        end
      end
    end
    for (walker = 0; walker < 4; walker++) begin
      if (owner_key_count[walker] == 0) begin
        fail($sformatf("no key of %s is owned by walker %0d", test_name, walker));
      end
    end
    $display("INFO run %s: %0d load frames, %0d keys, %0d steps, clk %0.3f ns", test_name, load_count, key_count,
             step_count, period_ns);

    case (test_name)
      "workload": limit = 60000;
      "uniform3": limit = 80000;
      "backpressure": limit = 60000;
      "rewrite": limit = 60000;
      "idle_gaps": limit = 40000;
      "idle_load": limit = 40000;
      "core_reset": limit = 60000;
      "ring_reset": limit = 60000;
      "full256": limit = 250000;
      "ring": limit = 50000;
      "reset_overlap": limit = 40000;
      "hot_subtree": limit = 60000;
      default: begin
        limit = 0;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    watchdog_cycle = limit;

    // both resets low for 40 core cycles with both clocks running
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(READY_BOUND + 2);

    case (test_name)
      "workload": run_workload();
      "uniform3": run_uniform3();
      "backpressure": run_backpressure();
      "rewrite": run_rewrite();
      "idle_gaps": run_idle_gaps();
      "idle_load": run_idle_load();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "full256": run_full256();
      "ring": run_ring();
      "reset_overlap": run_reset_overlap();
      "hot_subtree": run_hot_subtree();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(4000);
    for (step = 1; step <= step_count; step++) begin
      if (step_applied[step] && !step_verified[step]) begin
        fail($sformatf("bench: no lookup checked the value written by step %0d", step));
      end
    end
    $display("INFO %0d results checked, %0d held to the latency bound, %0d of them to exactly %0d cycles, %s",
             results_checked, strict_latency_checks, exact_latency_checks, LATENCY,
             $sformatf("longest %0d cycles", latency_max_any));
    if (latency_max > 0) begin
      $display("INFO latency without contention: %0d to %0d cycles", latency_min, latency_max);
    end
    $display("INFO %0d ring frames sent, %0d came back not taken, %0d lost to ring resets, %0d cycles", frames_sent,
             frames_not_taken, frames_lost, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
