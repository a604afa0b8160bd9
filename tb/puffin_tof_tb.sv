`timescale 1ns/1ps

module puffin_tof_tb;

  // PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [31:0]  hit_data [4];
  logic         hit_valid [4];
  logic         hit_ready [4];
  logic [63:0]  seed_data = '0;
  logic         seed_valid = 1'b0;
  logic         seed_ready;
  logic [31:0]  trg_data;
  logic         trg_valid;
  logic [127:0] evi_data = '0;
  logic [7:0]   evi_side = '0;
  logic [127:0] evo_data;
  logic [7:0]   evo_side;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  puffin_tof dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hit0_data      (hit_data[0]),
    .hit0_valid     (hit_valid[0]),
    .hit0_ready     (hit_ready[0]),
    .hit1_data      (hit_data[1]),
    .hit1_valid     (hit_valid[1]),
    .hit1_ready     (hit_ready[1]),
    .hit2_data      (hit_data[2]),
    .hit2_valid     (hit_valid[2]),
    .hit2_ready     (hit_ready[2]),
    .hit3_data      (hit_data[3]),
    .hit3_valid     (hit_valid[3]),
    .hit3_ready     (hit_ready[3]),
    .seed_data      (seed_data),
    .seed_valid     (seed_valid),
    .seed_ready     (seed_ready),
    .trg_data       (trg_data),
    .trg_valid      (trg_valid),
    .evi_data       (evi_data),
    .evi_side       (evi_side),
    .evo_data       (evo_data),
    .evo_side       (evo_side),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam int LANES = 2;
  localparam int DISPATCH_DELAY = 2;
  localparam int OUTPUT_DELAY = 22;
  localparam int RING_LATENCY = 16;
  localparam int RING_SLOT_PS = 45000;

  // RUN SETTINGS

  string       test_name;
  string       folder;
  real         period_ns = 12.475;
  int          clk_ps;
  int          ring_high_ps;
  int          ring_low_ps;
  int          ring_phase_ps;
  int          watchdog_cycles;
  int          tail_cycles;
  int          rate_epoch;
  int          rate_lo;
  int          rate_hi;
  int          print_latency;
  int          ring_done_epoch;
  int          ring_done_cycle;
  int          ring_done_count;
  int          pause_ring_cycle = -1;
  int          pause_ring_cycles = 0;
  int          stall_expected [4];

  // STIMULUS AND EXPECTED RESULTS

  int          hit_epoch [$];
  int          hit_offer [$];
  logic [31:0] hit_word [$];
  int          hit_accept [$];
  int          lane_items [4][$];

  int          seed_epoch [$];
  int          seed_offer [$];
  logic [63:0] seed_word [$];
  int          seed_accept [$];
  logic [31:0] word_new [$];
  logic [31:0] word_old [$];
  int          word_cycle [$];
  int          word_dropped [$];
  int          word_sweep [$];
  int          word_hit [$];
  int          sweep_station [$];
  int          sweep_access [$];

  int          reset_kind [$];
  int          reset_mode [$];
  int          reset_epoch [$];
  int          reset_cycle [$];
  int          reset_ring [$];
  int          reset_offset [$];
  int          reset_core_len [$];
  int          reset_ring_len [$];

  int          ring_mode [$];
  int          ring_reference [$];
  int          ring_anchor [$];
  int          ring_count [$];
  int          ring_first [$];
  logic [7:0]  ring_bytes [$];
  int          out_kind [$];
  int          out_link [$];
  logic [31:0] out_alt [$];
  logic [8:0]  out_bytes [$];

  // BENCH STATE

  int          failures = 0;
  bit          trace = 1'b0;
  int          gc = 0;
  int          rc = 0;
  int          epoch = -1;
  int          base = -1;
  bit          released = 1'b0;
  int          core_release_at = -1;
  int          core_assert_at = -1;
  int          core_assert_len = 0;
  int          ring_release_at = -1;
  int          access_station = -1;
  int          access_offset_ps;
  int          access_len;
  int          reset_pos = 0;
  bit          reset_waiting = 1'b0;
  realtime     release_time [int];
  realtime     assert_time [int];
  int          slots_after_release [int];
  int          slots_after_assert [int];

  int          lane_pos [4] = '{0, 0, 0, 0};
  bit          lane_busy [4] = '{0, 0, 0, 0};
  bit          lane_taken [4] = '{0, 0, 0, 0};
  int          seed_pos = 0;
  bit          seed_busy = 1'b0;
  bit          seed_taken = 1'b0;
  int          accepted_seeds = 0;

  int          flight_index [$];
  int          flight_accept [$];
  int          flight_dispatch [$];
  int          flight_out [$];
  int          lane_free [LANES];
  int          last_dispatch = -1000;
  int          hit_taken_at [int];
  int          sweep_cycle [int];
  int          sweep_edges [3] = '{0, 0, 0};
  bit          clock_held = 1'b0;

  int          stall_seen [4] = '{0, 0, 0, 0};
  int          rate_count = 0;
  realtime     rate_from = 0;
  realtime     rate_to = 0;
  int          max_latency = 0;
  int          words_seen = 0;

  int          ring_pos = 0;
  int          ring_busy = 0;
  int          ring_byte = 0;
  int          ring_last_end = -10;
  int          run_status [int];
  int          exp_run [int];
  int          exp_byte [int];
  logic [7:0]  seen_bytes [int];
  int          frames_done = 0;
  bit          ring_check = 1'b0;

  logic [36:0]  outputs_early;
  logic [8:0]   ring_out_early;
  logic [127:0] evi_history [4];
  logic [7:0]   evs_history [4];
  logic [63:0]  noise = 64'h9E3779B97F4A7C15;

  // CHECK REPORTING

  task automatic fail(string reason);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s (test %s, cycle %0d, epoch %0d cycle %0d, ring cycle %0d)", reason, test_name, gc,
               epoch, base >= 0 ? gc - base : -1, rc);
    if (failures == 1)
      stop_after_failure();
  endtask

  task automatic stop_after_failure();
    fork
      begin
        #(200 * period_ns);
        $fatal(1, "bench checks failed");
      end
    join_none
  endtask

  // FILES

  function automatic int open_case(string name);
    int    fd;
    string header;
    fd = $fopen({folder, name}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s%s", folder, name);
      $fatal(1, "missing case file");
    end
    void'($fgets(header, fd));
    return fd;
  endfunction

  task automatic load_case();
    int          fd;
    int          count;
    string       key;
    int          value;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          f;
    int          g;
    int          h;
    logic [31:0] word;
    logic [63:0] long_word;
    logic [31:0] alt;
    int          lane;

    for (int s = 0; s < 4; s++)
      stall_expected[s] = -1;
    fd = open_case("params.txt");
    while ($fscanf(fd, "%s %d", key, value) == 2) begin
      case (key)
        "rate_epoch":       rate_epoch = value;
        "rate_lo":          rate_lo = value;
        "rate_hi":          rate_hi = value;
        "print_latency":    print_latency = value;
        "ring_done_epoch":  ring_done_epoch = value;
        "ring_done_cycle":  ring_done_cycle = value;
        "ring_done_count":  ring_done_count = value;
        "pause_ring_cycle": pause_ring_cycle = value;
        "pause_ring_cycles": pause_ring_cycles = value;
        "tail_cycles":      tail_cycles = value;
        "watchdog_cycles":  watchdog_cycles = value;
        "ring_high_ps":     ring_high_ps = value;
        "ring_low_ps":      ring_low_ps = value;
        "ring_phase_ps":    ring_phase_ps = value;
        "stall_count0":     stall_expected[0] = value;
        "stall_count1":     stall_expected[1] = value;
        "stall_count2":     stall_expected[2] = value;
        "stall_count3":     stall_expected[3] = value;
        default: begin
          $display("BENCH FAIL unknown parameter %s", key);
          $fatal(1, "bad case file");
        end
      endcase
    end
    $fclose(fd);

    fd = open_case("hits.txt");
    while ($fscanf(fd, "%d %d %d %h %d", lane, a, b, word, c) == 5) begin
      lane_items[lane].push_back(hit_word.size());
      hit_epoch.push_back(a);
      hit_offer.push_back(b);
      hit_word.push_back(word);
      hit_accept.push_back(c);
    end
    $fclose(fd);

    fd = open_case("seeds.txt");
    while ($fscanf(fd, "%d %d %h %d", a, b, long_word, c) == 4) begin
      seed_epoch.push_back(a);
      seed_offer.push_back(b);
      seed_word.push_back(long_word);
      seed_accept.push_back(c);
    end
    $fclose(fd);

    fd = open_case("words.txt");
    while ($fscanf(fd, "%h %h %d %d %d %d", word, alt, a, b, c, d) == 6) begin
      word_new.push_back(word);
      word_old.push_back(alt);
      word_cycle.push_back(a);
      word_dropped.push_back(b);
      word_sweep.push_back(c);
      word_hit.push_back(d);
    end
    $fclose(fd);
    if (word_new.size() != seed_word.size()) begin
      $display("BENCH FAIL words.txt and seeds.txt differ in length");
      $fatal(1, "bad case file");
    end

    fd = open_case("sweeps.txt");
    while ($fscanf(fd, "%d %d", a, b) == 2) begin
      sweep_station.push_back(a);
      sweep_access.push_back(b);
    end
    $fclose(fd);

    fd = open_case("resets.txt");
    while ($fscanf(fd, "%d %d %d %d %d %d %d %d", a, b, c, d, e, f, g, h) == 8) begin
      reset_kind.push_back(a);
      reset_mode.push_back(b);
      reset_epoch.push_back(c);
      reset_cycle.push_back(d);
      reset_ring.push_back(e);
      reset_offset.push_back(f);
      reset_core_len.push_back(g);
      reset_ring_len.push_back(h);
    end
    $fclose(fd);

    fd = open_case("ring_in.txt");
    while ($fscanf(fd, "%d %d %d %d", a, b, c, count) == 4) begin
      ring_mode.push_back(a);
      ring_reference.push_back(b);
      ring_anchor.push_back(c);
      ring_count.push_back(count);
      ring_first.push_back(ring_bytes.size());
      for (int j = 0; j < count; j++) begin
        void'($fscanf(fd, "%h", word));
        ring_bytes.push_back(word[7:0]);
      end
    end
    $fclose(fd);

    fd = open_case("ring_out.txt");
    while ($fscanf(fd, "%d %d %h %d", a, b, alt, count) == 4) begin
      out_kind.push_back(a);
      out_link.push_back(b);
      out_alt.push_back(alt);
      for (int j = 0; j < count; j++) begin
        void'($fscanf(fd, "%h", word));
        out_bytes.push_back(word[8:0]);
      end
    end
    $fclose(fd);
    if (out_kind.size() != ring_mode.size()) begin
      $display("BENCH FAIL ring_in.txt and ring_out.txt differ in length");
      $fatal(1, "bad case file");
    end
  endtask

  // CLOCKS

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME");
      $fatal(1, "no test");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    folder = {"tests/cases/", test_name, "/"};
    clk_ps = int'(period_ns * 1000.0 + 0.5);
    load_case();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int s = 0; s < 4; s++) begin
      hit_data[s] = '0;
      hit_valid[s] = 1'b0;
    end
    for (int k = 0; k < LANES; k++)
      lane_free[k] = -1000;
    fork
      core_clock();
      ring_clock();
      core_side();
      ring_side();
      watchdog();
      finisher();
      access_reset();
    join_none
  end

  task automatic core_clock();
    forever begin
      #((clk_ps - clk_ps / 2) / 1000.0);
      wait (!clock_held);
      clk = 1'b1;
      #((clk_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  endtask

  // The ring clock runs about 0.07 ns per cycle slower than 100 ns and starts at a phase that is no
  // multiple of clk, so its edges walk through every phase of clk during a run.
  task automatic ring_clock();
    #(ring_phase_ps / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(ring_high_ps / 1000.0);
      ring_clk = 1'b0;
      #(ring_low_ps / 1000.0);
    end
  endtask

  task automatic watchdog();
    forever begin
      @(posedge clk);
      if (gc > watchdog_cycles) begin
        $display("BENCH FAIL watchdog at cycle %0d: hits %0d/%0d/%0d/%0d seeds %0d/%0d words %0d ring %0d/%0d resets %0d/%0d",
                 gc, lane_pos[0], lane_pos[1], lane_pos[2], lane_pos[3], seed_pos, seed_word.size(), words_seen,
                 ring_pos, ring_mode.size(), reset_pos, reset_kind.size());
        $fatal(1, "watchdog");
      end
    end
  endtask

  // RESETS

  task automatic core_assert();
    rst_n = 1'b0;
    for (int s = 0; s < 4; s++)
      if (lane_busy[s] && hit_epoch[lane_items[s][lane_pos[s]]] == epoch)
        fail($sformatf("hit of lane %0d still offered when the core reset asserts", s));
    if (seed_busy && seed_epoch[seed_pos] == epoch)
      fail("seed still offered when the core reset asserts");
    epoch++;
    assert_time[epoch] = $realtime;
    base = -1;
    released = 1'b0;
    while (flight_index.size() > 0) begin
      if (word_dropped[flight_index[0]] == 0)
        fail($sformatf("core reset drops the word of seed %0d, which the model expects", flight_index[0]));
      void'(flight_index.pop_front());
      void'(flight_accept.pop_front());
      void'(flight_dispatch.pop_front());
      void'(flight_out.pop_front());
    end
    for (int k = 0; k < LANES; k++)
      lane_free[k] = -1000;
    last_dispatch = -1000;
  endtask

  task automatic core_release();
    rst_n = 1'b1;
    released = 1'b1;
    release_time[epoch] = $realtime;
  endtask

  task automatic delayed_core_release(int cycles);
    fork
      begin
        #(cycles * clk_ps / 1000.0);
        core_release();
      end
    join_none
  endtask

  // The core reset asserts a set time into the next cycle in which hit<s>_ready is low with rst_n
  // high, which is the cycle of a ring access to station s's constants memory.
  task automatic access_reset();
    forever begin
      @(posedge clk);
      #0.001;
      if (access_station >= 0 && rst_n && base >= 0 && hit_ready[access_station] === 1'b0) begin
        #((access_offset_ps - 1) / 1000.0);
        $display("bench %s: core reset %0d ps into the ring access of station %0d in cycle %0d", test_name,
                 access_offset_ps, access_station, gc);
        core_assert();
        core_release_at = gc + access_len;
        access_station = -1;
      end
    end
  endtask

  // CORE SIDE

  function automatic bit item_due(int item_epoch, int offer);
    if (item_epoch != epoch)
      return 1'b0;
    if (offer == -2)
      return 1'b1;
    if (offer == -1)
      return released;
    return base >= 0 && gc - base >= offer;
  endfunction

  function automatic logic [63:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 7;
    noise ^= noise << 17;
    return noise;
  endfunction

  task automatic drive_event_bus();
    logic [127:0] data;
    logic [7:0]   side;
    logic [63:0]  filler;
    case (gc % 600)
      0, 1:    begin data = '0; side = '0; end
      2, 3:    begin data = '1; side = '1; end
      4:       begin data = {64'hAAAA_AAAA_AAAA_AAAA, 64'h5555_5555_5555_5555}; side = 8'hA5; end
      default: begin
        data[63:0] = next_noise();
        data[127:64] = next_noise();
        filler = next_noise();
        side = filler[7:0];
      end
    endcase
    evi_data = data;
    evi_side = side;
    evi_history[gc % 4] = data;
    evs_history[gc % 4] = side;
  endtask

  task automatic check_event_bus(string where);
    if (gc >= 4 && (evo_data !== evi_history[(gc - 2) % 4] || evo_side !== evs_history[(gc - 2) % 4]))
      fail($sformatf("event bus %s: evo %h/%h, evi two cycles before %h/%h", where, evo_data, evo_side,
                     evi_history[(gc - 2) % 4], evs_history[(gc - 2) % 4]));
  endtask

  function automatic logic [36:0] core_outputs();
    return {hit_ready[0], hit_ready[1], hit_ready[2], hit_ready[3], seed_ready, trg_valid, trg_data};
  endfunction

  task automatic core_drive();
    logic [63:0] filler;
    outputs_early = core_outputs();
    // resets that the core side times
    if (core_release_at == gc) begin
      core_release_at = -1;
      core_release();
    end
    if (core_assert_at == gc) begin
      core_assert_at = -1;
      core_assert();
      core_release_at = gc + core_assert_len;
    end
    if (reset_pos < reset_kind.size() && reset_mode[reset_pos] == 0 && epoch == reset_epoch[reset_pos]
        && base >= 0 && gc - base == reset_cycle[reset_pos]) begin
      core_assert();
      core_release_at = gc + reset_core_len[reset_pos];
      reset_pos++;
    end

    // hit lanes and seeds
    for (int s = 0; s < 4; s++) begin
      if (lane_taken[s]) begin
        lane_taken[s] = 1'b0;
        lane_busy[s] = 1'b0;
        lane_pos[s]++;
      end
      if (!lane_busy[s] && lane_pos[s] < lane_items[s].size()
          && item_due(hit_epoch[lane_items[s][lane_pos[s]]], hit_offer[lane_items[s][lane_pos[s]]])) begin
        lane_busy[s] = 1'b1;
        hit_data[s] = hit_word[lane_items[s][lane_pos[s]]];
      end
      hit_valid[s] = lane_busy[s];
      if (!lane_busy[s]) begin
        filler = next_noise();
        hit_data[s] = filler[31:0];
      end
    end
    if (seed_taken) begin
      seed_taken = 1'b0;
      seed_busy = 1'b0;
      seed_pos++;
    end
    if (!seed_busy && seed_pos < seed_word.size() && item_due(seed_epoch[seed_pos], seed_offer[seed_pos])) begin
      seed_busy = 1'b1;
      seed_data = seed_word[seed_pos];
    end
    seed_valid = seed_busy;
    if (!seed_busy)
      seed_data = next_noise();

    check_event_bus("just after the clock edge");
    drive_event_bus();
  endtask

  function automatic int seeds_held();
    int held = 0;
    for (int i = 0; i < flight_index.size(); i++)
      if (flight_accept[i] < gc && flight_dispatch[i] >= gc)
        held++;
    return held;
  endfunction

  task automatic accept_seed();
    int d;
    int lane;
    int index;
    int relative;
    index = accepted_seeds;
    accepted_seeds++;
    relative = gc - base;
    if (seed_accept[index] >= 0 && relative != seed_accept[index])
      fail($sformatf("seed %0d accepted in epoch cycle %0d, model %0d", index, relative, seed_accept[index]));
    d = gc + DISPATCH_DELAY;
    if (d < last_dispatch + 1)
      d = last_dispatch + 1;
    lane = -1;
    while (lane < 0) begin
      for (int k = LANES - 1; k >= 0; k--)
        if (lane_free[k] <= d)
          lane = k;
      if (lane < 0)
        d++;
    end
    lane_free[lane] = d + 4;
    last_dispatch = d;
    flight_index.push_back(index);
    flight_accept.push_back(gc);
    flight_dispatch.push_back(d);
    flight_out.push_back(d + OUTPUT_DELAY);
    if (epoch == rate_epoch && relative >= rate_lo && relative < rate_hi)
      rate_count++;
  endtask

  task automatic check_word();
    int index;
    int latency;
    if (flight_index.size() == 0) begin
      fail($sformatf("trigger word %h with no seed waiting", trg_data));
      return;
    end
    if (flight_out[0] != gc) begin
      fail($sformatf("trigger word %h in cycle %0d, seed %0d expected in cycle %0d", trg_data, gc,
                     flight_index[0], flight_out[0]));
      return;
    end
    index = flight_index[0];
    latency = gc - flight_accept[0];
    if (latency > max_latency)
      max_latency = latency;
    if (word_dropped[index] == 1)
      fail($sformatf("seed %0d gives a word, the model has it dropped by a reset", index));
    if (word_cycle[index] >= 0 && gc - base != word_cycle[index])
      fail($sformatf("seed %0d word in epoch cycle %0d, model %0d", index, gc - base, word_cycle[index]));
    if (word_sweep[index] < 0) begin
      if (trg_data !== word_new[index])
        fail($sformatf("seed %0d (%h) word %h, model %h", index, seed_word[index], trg_data, word_new[index]));
    end else
      check_sweep_word(index);
    words_seen++;
    void'(flight_index.pop_front());
    void'(flight_accept.pop_front());
    void'(flight_dispatch.pop_front());
    void'(flight_out.pop_front());
  endtask

  // An end accepted in cycle X-2 or later, X being the cycle of the ring write to its channel word, takes
  // the new word: its read is in X, or is repeated there because the end is held right after it.
  task automatic check_sweep_word(int index);
    int          sweep;
    int          hit;
    int          offset;
    bit          took_new;
    logic [31:0] expected;
    sweep = word_sweep[index];
    hit = word_hit[index];
    if (!hit_taken_at.exists(hit)) begin
      fail($sformatf("seed %0d word before its end %h was accepted", index, hit_word[hit]));
      return;
    end
    offset = sweep_cycle.exists(sweep) ? hit_taken_at[hit] - sweep_cycle[sweep] : -1000;
    took_new = offset >= -2;
    expected = took_new ? word_new[index] : word_old[index];
    if (trace)
      $display("sweep %0d seed %0d: end accepted at X%0d, word %h", sweep, index, offset, trg_data);
    if (trg_data !== expected)
      fail($sformatf("seed %0d word %h, model %h for its end accepted %0d cycles from the channel write (%s word)",
                     index, trg_data, expected, offset, took_new ? "new" : "old"));
    if (offset >= -3 && offset <= -1 && word_new[index] != word_old[index])
      sweep_edges[offset + 3]++;
  endtask

  task automatic core_sample();
    int index;
    check_event_bus("late in the cycle");
    if (core_outputs() !== outputs_early && rst_n && core_release_at < 0)
      fail($sformatf("outputs change within a clk cycle, from %h to %h", outputs_early, core_outputs()));
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        if (hit_ready[s] !== 1'b0)
          fail($sformatf("hit%0d_ready high in reset", s));
      if (seed_ready !== 1'b0)
        fail("seed_ready high in reset");
      if (trg_valid !== 1'b0 || trg_data !== '0)
        fail("trigger word in reset");
      return;
    end
    if (base < 0) begin
      if (!released)
        return;
      if (seed_ready === 1'b1)
        base = gc;
      else if ($realtime - release_time[epoch] > 12 * period_ns) begin
        fail("seed_ready does not rise after the core reset");
        return;
      end
    end

    // hit transfers
    for (int s = 0; s < 4; s++) begin
      if (hit_valid[s] && hit_ready[s] === 1'b1) begin
        index = lane_items[s][lane_pos[s]];
        if (hit_accept[index] >= 0 && (base < 0 || gc - base != hit_accept[index]))
          fail($sformatf("hit %h of lane %0d accepted in epoch cycle %0d, model %0d", hit_word[index], s,
                         base < 0 ? -1 : gc - base, hit_accept[index]));
        lane_taken[s] = 1'b1;
        hit_taken_at[index] = gc;
      end
      if (base >= 0 && hit_ready[s] !== 1'b1) begin
        for (int k = 0; k < sweep_station.size(); k++)
          if (sweep_station[k] == s && sweep_access[k] == stall_seen[s])
            sweep_cycle[k] = gc;
        stall_seen[s]++;
      end
    end

    // seed transfer and the holding-register rule
    if (base >= 0) begin
      if (seed_ready !== (seeds_held() < 2))
        fail($sformatf("seed_ready %b with %0d seeds held", seed_ready, seeds_held()));
      if (epoch == rate_epoch && gc - base >= rate_lo && gc - base < rate_hi && seed_ready !== 1'b1)
        fail("seed_ready low in the steady window");
      if (epoch == rate_epoch && gc - base == rate_lo)
        rate_from = $realtime;
      if (epoch == rate_epoch && gc - base == rate_hi)
        rate_to = $realtime;
    end
    if (seed_valid && seed_ready === 1'b1) begin
      if (base < 0)
        fail("seed accepted before cycle 0");
      else begin
        accept_seed();
        seed_taken = 1'b1;
      end
    end

    // trigger words
    if (trace && trg_valid === 1'b1)
      $display("TRG %0d %08h", base >= 0 ? gc - base : -1, trg_data);
    if (trg_valid === 1'b1)
      check_word();
    else begin
      if (trg_data !== '0)
        fail($sformatf("trg_data %h while trg_valid is low", trg_data));
      if (flight_index.size() > 0 && flight_out[0] == gc)
        fail($sformatf("no trigger word for seed %0d", flight_index[0]));
      if (flight_index.size() > 0 && flight_out[0] <= gc) begin
        void'(flight_index.pop_front());
        void'(flight_accept.pop_front());
        void'(flight_dispatch.pop_front());
        void'(flight_out.pop_front());
      end
    end

    if (epoch == ring_done_epoch && base >= 0 && gc - base == ring_done_cycle && frames_done < ring_done_count)
      fail($sformatf("ring traffic still runs in epoch cycle %0d (%0d of %0d frames back)", ring_done_cycle,
                     frames_done, ring_done_count));
  endtask

  task automatic core_side();
    forever begin
      @(posedge clk);
      gc++;
      #((clk_ps / 4) / 1000.0);
      core_drive();
      #((clk_ps / 2) / 1000.0);
      core_sample();
    end
  endtask

  // RING SIDE

  task automatic check_frame(int run);
    int          first;
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0]  status;
    bit          good;
    first = ring_first[run];
    data = {seen_bytes[run * 16 + 4], seen_bytes[run * 16 + 5], seen_bytes[run * 16 + 6], seen_bytes[run * 16 + 7]};
    expected = {out_bytes[first + 4][7:0], out_bytes[first + 5][7:0], out_bytes[first + 6][7:0],
                out_bytes[first + 7][7:0]};
    status = seen_bytes[run * 16 + 8];
    run_status[run] = status;
    case (out_kind[run])
      1: good = (status == 8'h01 && data == expected) || (status == 8'h02 && data == 32'h0);
      2: good = (status == 8'h01 || status == 8'h02) && data == expected;
      3: good = status == 8'h01 && (data == expected || (run_status[out_link[run]] == 8'h02 && data == out_alt[run]));
      5: good = status == 8'h01 && (data == expected || data == out_alt[run]);
      default: good = 1'b1;
    endcase
    if (trace)
      $display("ring frame %0d kind %0d: status %h data %h", run, out_kind[run], status, data);
    if (!good)
      fail($sformatf("ring frame %0d comes back with data %h status %h, model %h (kind %0d, old %h)", run, data,
                     status, expected, out_kind[run], out_alt[run]));
  endtask

  task automatic ring_sample();
    int       run;
    int       index;
    int       first;
    logic [8:0] expected;
    if (!ring_check)
      return;
    if (exp_run.exists(rc)) begin
      run = exp_run[rc];
      index = exp_byte[rc];
      first = ring_first[run];
      expected = out_bytes[first + index];
      if (ring_out_valid !== expected[8])
        fail($sformatf("ring_out_valid %b for byte %0d of ring run %0d, model %b", ring_out_valid, index, run,
                       expected[8]));
      else if (expected[8]) begin
        seen_bytes[run * 16 + index] = ring_out_data;
        if ((out_kind[run] == 0 || index < 4) && ring_out_data !== expected[7:0])
          fail($sformatf("ring byte %0d of run %0d is %h, model %h", index, run, ring_out_data, expected[7:0]));
      end
      if (index == ring_count[run] - 1) begin
        if (expected[8] && out_kind[run] != 0)
          check_frame(run);
        frames_done++;
      end
      exp_run.delete(rc);
      exp_byte.delete(rc);
    end else if (ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid high with no byte due, data %h", ring_out_data));
  endtask

  function automatic bit ring_due(int run);
    case (ring_mode[run])
      0: return rc == ring_anchor[run];
      1: return slots_after_release.exists(ring_reference[run])
                && slots_after_release[ring_reference[run]] == ring_anchor[run];
      default: return slots_after_assert.exists(ring_reference[run])
                      && slots_after_assert[ring_reference[run]] == ring_anchor[run];
    endcase
  endfunction

  // clk stays low from the drive slot of one ring cycle to that of another
  task automatic ring_pause();
    if (rc == pause_ring_cycle)
      clock_held = 1'b1;
    if (rc == pause_ring_cycle + pause_ring_cycles)
      clock_held = 1'b0;
  endtask

  task automatic ring_resets();
    if (ring_release_at == rc) begin
      ring_release_at = -1;
      ring_rst_n = 1'b1;
    end
    if (reset_pos < reset_kind.size() && reset_mode[reset_pos] == 1 && reset_ring[reset_pos] == rc) begin
      case (reset_kind[reset_pos])
        0: begin
          core_assert_at = gc + reset_offset[reset_pos];
          core_assert_len = reset_core_len[reset_pos];
        end
        1: begin
          ring_rst_n = 1'b0;
          ring_release_at = rc + reset_ring_len[reset_pos];
        end
        default: begin
          ring_rst_n = 1'b0;
          core_assert();
          delayed_core_release(reset_core_len[reset_pos]);
          ring_release_at = rc + reset_ring_len[reset_pos];
        end
      endcase
      ring_check = 1'b1;
      reset_pos++;
    end
    if (reset_pos < reset_kind.size() && reset_mode[reset_pos] == 2 && reset_ring[reset_pos] == rc) begin
      access_station = reset_cycle[reset_pos];
      access_offset_ps = reset_offset[reset_pos];
      access_len = reset_core_len[reset_pos];
      reset_pos++;
    end
  endtask

  task automatic ring_drive();
    int          first;
    logic [63:0] filler;
    for (int e = 0; e <= epoch; e++) begin
      if (release_time.exists(e) && $realtime > release_time[e])
        slots_after_release[e] = slots_after_release.exists(e) ? slots_after_release[e] + 1 : 0;
      if (assert_time.exists(e) && $realtime > assert_time[e] && e > 0)
        slots_after_assert[e] = slots_after_assert.exists(e) ? slots_after_assert[e] + 1 : 0;
    end
    if (ring_busy == 0 && ring_pos < ring_mode.size() && ring_due(ring_pos)) begin
      if (rc <= ring_last_end)
        fail($sformatf("ring run %0d would start without a gap", ring_pos));
      ring_busy = 1;
      ring_byte = 0;
      for (int j = 0; j < ring_count[ring_pos]; j++) begin
        exp_run[rc + RING_LATENCY + j] = ring_pos;
        exp_byte[rc + RING_LATENCY + j] = j;
      end
    end else if (ring_busy == 0 && ring_pos < ring_mode.size() && ring_mode[ring_pos] == 0
                 && rc > ring_anchor[ring_pos])
      fail($sformatf("ring run %0d missed its start", ring_pos));
    if (ring_busy != 0) begin
      first = ring_first[ring_pos];
      ring_in_valid = 1'b1;
      ring_in_data = ring_bytes[first + ring_byte];
      ring_byte++;
      if (ring_byte == ring_count[ring_pos]) begin
        ring_busy = 0;
        ring_last_end = rc;
        ring_pos++;
      end
    end else begin
      ring_in_valid = 1'b0;
      filler = next_noise();
      ring_in_data = filler[7:0];
    end
  endtask

  task automatic ring_side();
    forever begin
      @(posedge ring_clk);
      rc++;
      #(RING_SLOT_PS / 1000.0);
      ring_out_early = {ring_out_valid, ring_out_data};
      ring_sample();
      ring_pause();
      ring_resets();
      ring_drive();
      #((ring_high_ps + ring_low_ps - RING_SLOT_PS - 2000) / 1000.0);
      if ({ring_out_valid, ring_out_data} !== ring_out_early && ring_rst_n && ring_release_at < 0)
        fail("ring outputs change within a ring_clk cycle");
    end
  endtask

  task automatic finisher();
    forever begin
      @(posedge clk);
      if (run_done()) begin
        finish_run();
      end
    end
  endtask

  // END OF RUN

  function automatic bit run_done();
    for (int s = 0; s < 4; s++)
      if (lane_pos[s] < lane_items[s].size())
        return 1'b0;
    return seed_pos == seed_word.size() && flight_index.size() == 0 && ring_pos == ring_mode.size()
           && exp_run.size() == 0 && reset_pos == reset_kind.size() && core_release_at < 0
           && core_assert_at < 0 && ring_release_at < 0 && access_station < 0 && rst_n && ring_rst_n && base >= 0;
  endfunction

  task automatic finish_run();
    repeat (tail_cycles)
      @(posedge clk);
    #((clk_ps * 3 / 4) / 1000.0);
    for (int s = 0; s < 4; s++)
      if (stall_expected[s] >= 0 && stall_seen[s] != stall_expected[s])
        fail($sformatf("hit%0d_ready low in %0d cycles, %0d ring accesses to its constants memory", s,
                       stall_seen[s], stall_expected[s]));
    if (accepted_seeds != seed_word.size())
      fail($sformatf("%0d seeds accepted of %0d", accepted_seeds, seed_word.size()));
    if (sweep_station.size() > 0) begin
      $display("bench %s: %0d channel writes under traffic met ends at X-3 %0d, X-2 %0d, X-1 %0d times", test_name,
               sweep_cycle.size(), sweep_edges[0], sweep_edges[1], sweep_edges[2]);
      if (sweep_cycle.size() != sweep_station.size())
        fail($sformatf("%0d of %0d channel writes seen on hit_ready", sweep_cycle.size(), sweep_station.size()));
      if (sweep_edges[0] == 0 || sweep_edges[1] == 0)
        fail("the channel writes met no end accepted in cycle X-3 or none in X-2");
    end
    if (rate_epoch >= 0) begin
      $display("FIGURE seed_rate_pct %0d", rate_count * 200 / (rate_hi - rate_lo));
      $display("FIGURE steady_from_ns %0d", int'(rate_from));
      $display("FIGURE steady_to_ns %0d", int'(rate_to));
    end
    if (print_latency != 0)
      $display("FIGURE seed_latency_cycles %0d", max_latency);
    $display("bench %s: %0d cycles, %0d trigger words, %0d ring frames", test_name, gc, words_seen, frames_done);
    if (failures > 0)
      $fatal(1, "bench checks failed");
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
