// Pedestrian detection engine testbench

`timescale 1ns/1ps

module pde_tb;

  localparam int STIMULUS_WORDS = 1 << 19;
  localparam int EXPECTED_WORDS = 1 << 17;
  localparam int SWEEP_STEPS = 10;
  localparam int PRESTART_CYCLES = 4;
  localparam int START_RESET_CYCLES = 12;
  localparam int WATCHDOG_CYCLES = 1_000_000;
  localparam int QUIET_CYCLES = 2_000;
  localparam int PROGRESS_BEATS = 32_768;

  // Drive pixel inputs 1 ns after each clk_pix edge, never on it, because Verilator lets the
  // design sample a nonblocking update made on the edge by a timed process.
  localparam real DRIVE_DELAY = 1.0;

  // Case file operations
  localparam logic [3:0] STIM_BEAT = 4'd0;
  localparam logic [3:0] STIM_IDLE = 4'd1;
  localparam logic [3:0] STIM_RESET = 4'd2;
  localparam logic [3:0] STIM_DRAIN = 4'd3;
  localparam logic [3:0] STIM_READY = 4'd4;
  localparam logic [3:0] STIM_FLOW_RESET = 4'd5;
  localparam logic [3:0] STIM_WATCH = 4'd6;
  localparam logic [3:0] STIM_END = 4'd15;
  localparam logic [3:0] EXP_RECORD = 4'd0;
  localparam logic [3:0] EXP_TRAILER = 4'd1;
  localparam logic [3:0] EXP_SKIP = 4'd2;
  localparam logic [3:0] EXP_POSITIONS = 4'd3;
  localparam logic [3:0] EXP_END = 4'd15;

  // Marks words that no file line filled, so a short or missing file cannot pass.
  localparam logic [3:0] UNFILLED = 4'd14;

  // Design ports
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pix_n = 1'b1;
  logic [7:0] pix_tdata = 8'h00;
  logic [1:0] pix_tdest = 2'd0;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tvalid = 1'b0;
  wire pix_tready;
  wire [63:0] det_tdata;
  wire det_tlast;
  wire det_tvalid;
  logic det_tready = 1'b1;
  logic test_mode = 1'b0;
  wire [7:0] scan_out;

  pde dut (
    .clk_core   (clk_core),
    .clk_pix    (clk_pix),
    .rst_core_n (rst_core_n),
    .rst_pix_n  (rst_pix_n),
    .pix_tdata  (pix_tdata),
    .pix_tdest  (pix_tdest),
    .pix_tuser  (pix_tuser),
    .pix_tlast  (pix_tlast),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .det_tdata  (det_tdata),
    .det_tlast  (det_tlast),
    .det_tvalid (det_tvalid),
    .det_tready (det_tready),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Run settings
  string case_name = "";
  int unsigned seed = 1;
  int sweep = 0;
  bit rate_run = 1'b0;
  int plays = 1;
  int sweep_start = 0;
  int resets_played = 0;
  bit replay_tail = 1'b0;
  int replay_stimulus = 0;
  int replay_expected = 0;
  int replay_ready = 0;
  bit measuring = 1'b1;
  real core_period = 8.333;
  real pix_period = 41.667;
  real core_high = 4.166;
  real core_low = 4.167;
  real pix_high = 20.833;
  real pix_low = 20.834;
  real core_phase = 2.0;
  real pix_phase = 2.0;
  real reset_phase = 0.5;
  int unsigned phase_random = 1;
  int unsigned ready_random = 1;
  bit clocks_on = 1'b0;

  // Case contents
  logic [31:0] stimulus [STIMULUS_WORDS];
  logic [67:0] expected [EXPECTED_WORDS];
  int stimulus_count = 0;
  int stimulus_resets = 0;
  int stimulus_core_resets = 0;
  int expected_count = 0;
  int expected_records = 0;
  int positions_entries = 0;
  longint positions = 0;

  // Record checking
  int expected_index = 0;
  bit skipping = 1'b0;
  logic [7:0] skip_flags = 8'h00;
  logic [15:0] frame_number = 16'd0;
  int frame_detections = 0;
  longint records_received = 0;
  longint records_checked = 0;
  longint records_skipped = 0;
  longint trailers_received = 0;
  longint busy_cycles = 0;
  bit held = 1'b0;
  logic [63:0] held_data = 64'd0;
  logic held_last = 1'b0;
  int ready_mode = 0;

  // Pixel side bookkeeping
  longint beats_accepted = 0;
  longint frames_started = 0;
  longint stall_cycles = 0;
  real frame_start_time = -1.0e9;
  bit in_frame = 1'b0;
  int frame_lines = 0;
  int frame_height = 480;
  int size_height = 480;
  bit size_open = 1'b0;
  int size_count = 0;
  logic [7:0] size_bytes [4];
  int core_reset_edges = 0;

  // Judgement and watchdog
  bit judging = 1'b0;
  bit released = 1'b0;
  bit failed = 1'b0;
  real core_reset_time = 0.0;
  real pix_reset_time = 0.0;
  longint progress = 0;
  longint progress_seen = 0;
  int stalled_cycles = 0;
  bit waiting = 1'b0;
  string wait_reason = "";

  // Core resets under traffic and the frame-start watch
  bit flowing_reset = 1'b0;
  real pix_edge_time = 0.0;
  bit watching = 1'b0;

  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic real fraction(input int unsigned value);
    return real'(value % 1000) / 1000.0;
  endfunction

  function automatic string describe(input logic last, input logic [63:0] data);
    string kind;
    if (last)
      return $sformatf("trailer frame %0d, %0d detections, flags 0x%02h, busy %0d",
                       data[15:0], data[31:16], data[39:32], data[61:40]);
    kind = data[63:62] == 2'd0 ? "detection" : data[63:62] == 2'd1 ? "rejection" : "bad kind";
    return $sformatf("%s octave %0d wx %0d wy %0d trees %0d score %0d frame %0d",
                     kind, data[61:60], data[59:52], data[51:45], data[44:35],
                     $signed(data[34:17]), data[15:0]);
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (case %s at %0.3f us)", reason, case_name, $realtime / 1000.0);
    end
    $finish;
  endtask

  // Settings and clocks
  task automatic read_settings();
    int unsigned value;
    real period;
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
      return;
    end
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("sweep=%d", value))
      sweep = int'(value);
    if ($value$plusargs("rate=%d", value))
      rate_run = value != 0;

    // Hold test_mode for the whole run, which must give the same records
    if ($value$plusargs("test_mode=%d", value))
      test_mode = value != 0;

    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (core_period < 1.0 || core_period > 100.0) begin
      fail($sformatf("+period_ns=%f is out of range", core_period));
      return;
    end

    // Split each period into whole picoseconds
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    pix_high = $floor(pix_period * 500.0) / 1000.0;
    pix_low = pix_period - pix_high;

    // Draw the clock phases and the reset offset from the seed
    phase_random = xorshift(seed * 32'h9E37_79B9 + 32'h7F4A_7C15);
    core_phase = 2.0 + fraction(phase_random) * core_period;
    phase_random = xorshift(phase_random);
    pix_phase = 2.0 + fraction(phase_random) * pix_period;
    phase_random = xorshift(phase_random);
    reset_phase = 0.1 + 0.8 * fraction(phase_random);
    phase_random = xorshift(phase_random);
    sweep_start = int'(phase_random % SWEEP_STEPS);
    ready_random = xorshift(phase_random ^ 32'h2545_F491);

    $display("case %s, seed %0d, clk_core %0.3f ns from %0.3f ns, clk_pix %0.3f ns from %0.3f ns%s",
             case_name, seed, core_period, core_phase, pix_period, pix_phase,
             test_mode ? ", test_mode high" : "");
  endtask

  initial begin : core_clock
    wait (clocks_on);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin : pix_clock
    wait (clocks_on);
    #(pix_phase);
    forever begin
      clk_pix = 1'b1;
      #(pix_high);
      clk_pix = 1'b0;
      #(pix_low);
    end
  end

  // Case loading
  task automatic load_case();
    string stimulus_file;
    string expected_file;
    logic [3:0] op;
    int handle;
    stimulus_file = {"tests/cases/", case_name, ".stim.hex"};
    expected_file = {"tests/cases/", case_name, ".exp.hex"};

    // Refuse a missing file before reading it
    handle = $fopen(stimulus_file, "r");
    if (handle == 0) begin
      fail({"cannot read ", stimulus_file});
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      fail({"cannot read ", expected_file});
      return;
    end
    $fclose(handle);

    // Fill both arrays, then read the files over them
    foreach (stimulus[i])
      stimulus[i] = {UNFILLED, 28'd0};
    foreach (expected[i])
      expected[i] = {UNFILLED, 64'd0};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // Check that the stimulus fits and holds known operations
    stimulus_count = 0;
    for (int i = 0; i < STIMULUS_WORDS; i++) begin
      op = stimulus[i][31:28];
      if (op == STIM_END) begin
        stimulus_count = i + 1;
        break;
      end
      if (op == STIM_RESET) begin
        stimulus_resets++;
        if (stimulus[i][25])
          stimulus_core_resets++;
      end
      if (op > STIM_WATCH) begin
        fail($sformatf("%s line %0d holds operation %0d (no End within %0d words?)",
                       stimulus_file, i + 1, op, STIMULUS_WORDS));
        return;
      end
    end
    if (stimulus_count == 0) begin
      fail($sformatf("%s has no End within %0d words", stimulus_file, STIMULUS_WORDS));
      return;
    end

    // Check the expected list the same way and count what it holds
    expected_count = 0;
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      op = expected[i][67:64];
      if (op == EXP_END) begin
        expected_count = i + 1;
        break;
      end
      if (op == EXP_RECORD || op == EXP_TRAILER)
        expected_records++;
      else if (op == EXP_POSITIONS) begin
        positions_entries++;
        positions += longint'(expected[i][31:0]);
      end else if (op != EXP_SKIP) begin
        fail($sformatf("%s line %0d holds operation %0d (no End within %0d words?)",
                       expected_file, i + 1, op, EXPECTED_WORDS));
        return;
      end
    end
    if (expected_count == 0) begin
      fail($sformatf("%s has no End within %0d words", expected_file, EXPECTED_WORDS));
      return;
    end
    $display("loaded %0d stimulus words and %0d expected records", stimulus_count, expected_records);

    // Repeat the case until its resets have met every step of the sweep
    if (sweep != 0) begin
      if (stimulus_resets == 0) begin
        fail("+sweep needs a case with a reset operation");
        return;
      end
      plays = (SWEEP_STEPS + stimulus_resets - 1) / stimulus_resets;
      $display("reset sweep over %0d clk_core cycles: %0d plays of %0d resets, from step %0d",
               SWEEP_STEPS, plays, stimulus_resets, sweep_start);

      // A core reset wipes what came before it, so later plays need only the tail from the last drain.
      replay_tail = stimulus_core_resets == stimulus_resets;
    end
  endtask

  // Reset bookkeeping
  task automatic assert_resets(input logic [1:0] which);
    if (which[0]) begin
      rst_pix_n = 1'b0;
      pix_reset_time = $realtime;
      in_frame = 1'b0;
      size_open = 1'b0;

      // A frame whose first beat may still sit in the FIFO is not owed a trailer.
      if ($realtime - frame_start_time < 3.0 * pix_period && frames_started > trailers_received)
        frames_started--;
    end
    if (which[1]) begin
      rst_core_n = 1'b0;
      core_reset_time = $realtime;
      in_frame = 1'b0;
      size_open = 1'b0;
      size_height = 480;
      frame_number = 16'd0;
      frame_detections = 0;
      frames_started = trailers_received;
    end
    judging = 1'b1;
  endtask

  task automatic start_play(input int number);
    // Run both clocks before the first assertion, so that every reset synchronizer output falls from high.
    // A synchronizer that starts low sends no falling edge, and flops behind a closed clock gate would miss it.
    repeat (number == 0 ? PRESTART_CYCLES : 1) @(posedge clk_pix);
    #(reset_phase * core_period);
    pix_tvalid = 1'b0;
    assert_resets(2'b11);
    measuring = number == 0;
    expected_index = number > 0 && replay_tail ? replay_expected : 0;
    ready_mode = number > 0 && replay_tail ? replay_ready : 0;
    skipping = 1'b0;

    // Hold both resets past the minimum with both clocks running
    #(START_RESET_CYCLES * pix_period);
    @(posedge clk_pix);
    #(DRIVE_DELAY);
    rst_pix_n = 1'b1;
    rst_core_n = 1'b1;
    released = 1'b1;
  endtask

  // Stimulus operations
  task automatic idle(input int cycles);
    pix_tvalid = 1'b0;
    repeat (cycles) begin
      @(posedge clk_pix);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic note_accepted(input logic [31:0] word);
    logic [1:0] tdest;
    logic tuser;
    logic tlast;
    tdest = word[9:8];
    tuser = word[10];
    tlast = word[11];
    beats_accepted++;
    progress++;
    if (beats_accepted % PROGRESS_BEATS == 0)
      $display("%10.1f us  %0d beats accepted", $realtime / 1000.0, beats_accepted);

    // Follow the frame span for the stall figure
    if (tdest == 2'd0 && tuser) begin
      frames_started++;
      frame_start_time = $realtime;
      in_frame = 1'b1;
      frame_lines = 0;
      frame_height = size_height;
    end
    if (tdest == 2'd0 && tlast && in_frame) begin
      frame_lines++;
      if (frame_lines >= frame_height)
        in_frame = 1'b0;
    end

    // Track frame-size packets for the height of later frames
    if (tdest != 2'd1)
      size_open = 1'b0;
    else begin
      if (tuser) begin
        size_open = 1'b1;
        size_count = 0;
      end
      if (size_open) begin
        if (size_count < 4)
          size_bytes[size_count] = word[7:0];
        size_count++;
      end
      if (tlast && size_open) begin
        size_open = 1'b0;
        if (size_count == 4 && legal_size({size_bytes[1], size_bytes[0]}, {size_bytes[3], size_bytes[2]}))
          size_height = int'({size_bytes[3], size_bytes[2]});
      end
    end
  endtask

  function automatic bit legal_size(input logic [15:0] width, input logic [15:0] height);
    bit width_ok;
    bit height_ok;
    width_ok = width != 0 && width <= 640 && width % 128 == 0;
    height_ok = height >= 64 && height <= 480 && height % 32 == 0;
    return width_ok && height_ok;
  endfunction

  task automatic send_beat(input logic [31:0] word);
    bit accepted;
    bit starts_frame;
    starts_frame = word[9:8] == 2'd0 && word[10];
    if (word[27:16] != 0)
      idle(int'(word[27:16]));
    pix_tdata = word[7:0];
    pix_tdest = word[9:8];
    pix_tuser = word[10];
    pix_tlast = word[11];
    pix_tvalid = 1'b1;

    // Hold the beat until it is accepted
    waiting = 1'b1;
    wait_reason = "a beat waits for pix_tready";
    accepted = 1'b0;
    while (!accepted) begin
      @(posedge clk_pix);
      accepted = pix_tready === 1'b1;
      if (pix_tready === 1'b0 && (in_frame || starts_frame) && measuring)
        stall_cycles++;
      #(DRIVE_DELAY);
    end
    waiting = 1'b0;
    pix_tvalid = 1'b0;
    note_accepted(word);
  endtask

  task automatic pulse_reset(input logic [1:0] which, input int length);
    int step;
    string names;
    if (which == 2'd0) begin
      fail("a reset operation names no reset");
      return;
    end

    // Step the assertion across the beat's path through the FIFO
    step = sweep != 0 ? (sweep_start + resets_played) % SWEEP_STEPS : 0;
    resets_played++;
    repeat (step) @(posedge clk_core);
    #(reset_phase * core_period);
    assert_resets(which);
    names = which == 2'd1 ? "rst_pix_n" : which == 2'd2 ? "rst_core_n" : "rst_pix_n and rst_core_n";
    $display("%10.1f us  %s asserted %0.2f clk_core cycles after the last beat, for %0d clk_pix cycles",
             $realtime / 1000.0, names, step + reset_phase, length);
    #(length * pix_period);

    // Release just after a pixel edge, so that the next beat is offered in the first cycle after release
    @(posedge clk_pix);
    #(DRIVE_DELAY);
    if (which[0])
      rst_pix_n = 1'b1;
    if (which[1])
      rst_core_n = 1'b1;
  endtask

  task automatic drain();
    pix_tvalid = 1'b0;
    waiting = 1'b1;
    wait_reason = $sformatf("a drain waits for the trailers of %0d frames", frames_started);
    while (trailers_received < frames_started && !failed) begin
      @(posedge clk_pix);
      #(DRIVE_DELAY);
    end
    waiting = 1'b0;
  endtask

  function automatic bit expected_done();
    int index;
    index = expected_index;
    while (expected[index][67:64] == EXP_POSITIONS)
      index++;
    return !skipping && expected[index][67:64] == EXP_END;
  endfunction

  task automatic end_play();
    pix_tvalid = 1'b0;
    waiting = 1'b1;
    wait_reason = "the end waits for the rest of the expected records";
    while (!expected_done() && !failed) begin
      @(posedge clk_pix);
      #(DRIVE_DELAY);
    end
    waiting = 1'b0;

    // Watch for records beyond the expected list
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (trailers_received < frames_started)
      fail($sformatf("%0d frames started but only %0d trailers arrived", frames_started, trailers_received));
  endtask

  task automatic play(input int number);
    logic [31:0] word;
    int first;
    first = number > 0 && replay_tail ? replay_stimulus : 0;
    if (plays > 1)
      $display("play %0d of %0d from stimulus line %0d", number + 1, plays, first + 1);
    for (int index = first; index < stimulus_count && !failed; index++) begin
      word = stimulus[index];
      case (word[31:28])
        STIM_BEAT: send_beat(word);
        STIM_IDLE: idle(int'(word[27:0]));
        STIM_RESET: pulse_reset(word[25:24], int'(word[23:0]));
        STIM_DRAIN: begin
          drain();

          // Note the last drain before the first reset as the start of later plays
          if (number == 0 && resets_played == 0 && !skipping) begin
            replay_stimulus = index + 1;
            replay_expected = expected_index;
            replay_ready = ready_mode;
          end
        end
        STIM_READY: begin
          if (word[27:24] > 4'd2)
            fail($sformatf("stimulus line %0d sets det_tready behaviour %0d", index + 1, word[27:24]));
          ready_mode = int'(word[27:24]);
        end
        STIM_FLOW_RESET: flow_reset(int'(word[27:20]), int'(word[18:0]), word[19]);
        STIM_WATCH: begin
          watching = word[0];
          $display("%10.1f us  a beat that waits inside a frame %s", $realtime / 1000.0,
                   watching ? "now fails the run" : "is allowed again");
        end
        STIM_END: end_play();
        default: fail($sformatf("stimulus line %0d holds operation %0d", index + 1, word[31:28]));
      endcase
    end
  endtask

  task automatic finish_run();
    if (failed)
      return;
    $display("%0d records checked, %0d skipped, %0d trailers, %0d beats accepted",
             records_checked, records_skipped, trailers_received, beats_accepted);
    if (positions_entries > 0) begin
      $display("%0d busy lane cycles over %0d window positions, %0d clk_pix cycles of pixel stall inside frames",
               busy_cycles, positions, stall_cycles);

      // Give the stalls as a figure only for a run at the rate budget
      if (positions == 0)
        $display("window_cycles not measured: the case decides no window");
      else if (rate_run) begin
        $display("FIGURE rate_window_cycles %0.1f", real'(busy_cycles) / real'(positions));
        $display("FIGURE pixel_stall_cycles %0d", stall_cycles);
      end else
        $display("FIGURE window_cycles %0d", (busy_cycles + positions - 1) / positions);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    read_settings();
    if (!failed)
      load_case();
    clocks_on = 1'b1;
    for (int number = 0; number < plays && !failed; number++) begin
      start_play(number);
      play(number);
    end
    finish_run();
  end

  // Record checks
  task automatic take_record(input logic last, input logic [63:0] data);
    logic [67:0] entry;
    bit same;
    records_received++;
    progress++;

    // Compare with the next expected entry
    if (!skipping) begin
      while (expected[expected_index][67:64] == EXP_POSITIONS)
        expected_index++;
      entry = expected[expected_index];
      case (entry[67:64])
        EXP_RECORD, EXP_TRAILER: begin
          if (entry[67:64] == EXP_TRAILER)
            same = last && {data[63:62], data[39:0]} == {entry[63:62], entry[39:0]};
          else
            same = !last && data == entry[63:0];
          if (!same) begin
            $display("  expected: %s %016h  %s", entry[67:64] == EXP_TRAILER ? "tlast 1" : "tlast 0",
                     entry[63:0], describe(entry[67:64] == EXP_TRAILER, entry[63:0]));
            $display("  received: tlast %0d %016h  %s", last, data, describe(last, data));
            fail($sformatf("record %0d differs from expected line %0d", records_received, expected_index + 1));
            return;
          end
          expected_index++;
          records_checked++;
        end
        EXP_SKIP: begin
          skipping = 1'b1;
          skip_flags = entry[39:32];
          expected_index++;
        end
        default: begin
          $display("  received: tlast %0d %016h  %s", last, data, describe(last, data));
          fail($sformatf("record %0d arrived after the end of the expected list", records_received));
          return;
        end
      endcase
    end

    // Skip up to a trailer that carries the flags named
    if (skipping) begin
      records_skipped++;
      if (last) begin
        skipping = 1'b0;
        if ((data[39:32] & skip_flags) != skip_flags) begin
          $display("  received: %s", describe(last, data));
          fail($sformatf("trailer after a skip lacks flags 0x%02h", skip_flags & ~data[39:32]));
          return;
        end
      end
    end

    // Check the record format and the frame order
    if (last) begin
      if (data[63:62] != 2'd3) begin
        fail($sformatf("record %0d has det_tlast high but kind %0d", records_received, data[63:62]));
        return;
      end
      if (data[15:0] != frame_number) begin
        fail($sformatf("trailer of frame %0d arrived where frame %0d was due", data[15:0], frame_number));
        return;
      end
      if (int'(data[31:16]) != frame_detections) begin
        fail($sformatf("trailer of frame %0d counts %0d detections but %0d were sent",
                       data[15:0], data[31:16], frame_detections));
        return;
      end
      if (measuring)
        busy_cycles += longint'(data[61:40]);
      trailers_received++;
      frame_number++;
      frame_detections = 0;
      $display("%10.1f us  frame %0d done: %0d records checked, %0d skipped", $realtime / 1000.0,
               data[15:0], records_checked, records_skipped);
    end else begin
      if (data[63:62] > 2'd1 || data[16] || data[61:60] == 2'd3) begin
        fail($sformatf("record %0d is malformed: %016h", records_received, data));
        return;
      end
      if (data[44:35] == 10'd0 || data[44:35] > 10'd512 || (data[63:62] == 2'd0 && data[44:35] != 10'd512)) begin
        fail($sformatf("record %0d gives %0d trees for a %s", records_received, data[44:35],
                       data[63:62] == 2'd0 ? "detection" : "rejection"));
        return;
      end
      if (data[15:0] != frame_number) begin
        fail($sformatf("record %0d belongs to frame %0d but frame %0d awaits its trailer",
                       records_received, data[15:0], frame_number));
        return;
      end
      if (data[63:62] == 2'd0)
        frame_detections++;
    end
  endtask

  // Detection port rules
  always @(posedge clk_core) begin
    if (judging && !failed) begin
      if (rst_core_n !== 1'b1 && $realtime > core_reset_time) begin
        if (det_tvalid !== 1'b0)
          fail("det_tvalid is high while rst_core_n is asserted");
        held = 1'b0;
      end else if (rst_core_n === 1'b1) begin
        if (released && ($isunknown(det_tvalid) || $isunknown(det_tlast)))
          fail("det_tvalid or det_tlast is unknown");
        else if (held && (det_tvalid !== 1'b1 || det_tdata !== held_data || det_tlast !== held_last))
          fail("det_tvalid, det_tdata or det_tlast changed while det_tready was low");
        else if (det_tvalid === 1'b1 && det_tready)
          take_record(det_tlast, det_tdata);
        held = det_tvalid === 1'b1 && !det_tready;
        held_data = det_tdata;
        held_last = det_tlast;
      end
    end

    // Drive det_tready as the stimulus asks
    ready_random = xorshift(ready_random);
    case (ready_mode)
      1: det_tready <= ready_random[16];
      2: det_tready <= 1'b0;
      default: det_tready <= 1'b1;
    endcase

    // Stop a run that waits on the design without any transfer
    if (waiting && progress == progress_seen) begin
      stalled_cycles++;
      if (stalled_cycles >= WATCHDOG_CYCLES && !failed)
        fail($sformatf("watchdog: %s, and nothing moved for %0d clk_core cycles", wait_reason, stalled_cycles));
    end else begin
      stalled_cycles = 0;
      progress_seen = progress;
    end
  end

  // Core resets under traffic
  task automatic flow_reset(input int phase, input int length, input bit full);
    real offset;
    offset = real'(phase) * pix_period / 256.0;
    if (flowing_reset) begin
      fail("a core reset under traffic starts while the previous one is still asserted");
      return;
    end
    if (pix_edge_time + offset <= $realtime) begin
      fail($sformatf("a core reset %0.2f ns after a clk_pix edge falls before the stimulus reaches it", offset));
      return;
    end
    flowing_reset = 1'b1;

    // Assert and release in a thread of its own, so that the next beats are offered meanwhile
    fork
      begin
        #(pix_edge_time + offset - $realtime);
        if (full && pix_tready !== 1'b0)
          fail("pix_tready is not low at a core reset that the stimulus places with the FIFO full");
        assert_resets(2'b10);
        $display("%10.1f us  rst_core_n asserted %0.2f clk_pix cycles after a beat was taken, for %0d clk_pix cycles, beats offered%s",
                 $realtime / 1000.0, real'(phase) / 256.0, length, full ? ", the FIFO full" : "");
        #(length * pix_period);
        @(posedge clk_pix);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        flowing_reset = 1'b0;
      end
    join_none
  endtask

  always @(posedge clk_pix) begin
    pix_edge_time = $realtime;
    if (judging && !failed && rst_core_n === 1'b0 && $realtime > core_reset_time
        && pix_tvalid === 1'b1 && pix_tready === 1'b1)
      fail($sformatf("a beat was taken %0.2f ns after rst_core_n was asserted", $realtime - core_reset_time));
  end

  // Beats that wait inside a frame
  always @(posedge clk_pix) begin
    if (watching && judging && !failed && pix_tvalid === 1'b1 && pix_tready === 1'b0
        && (in_frame || (pix_tdest == 2'd0 && pix_tuser)))
      fail($sformatf("pix_tready is low with a beat offered inside a frame, at line %0d of the frame started at %0.3f us",
                     frame_lines, frame_start_time / 1000.0));
  end

  // Pixel port rules
  always @(posedge clk_pix) begin
    if (rst_core_n === 1'b1)
      core_reset_edges = 0;
    else if ($realtime > core_reset_time)
      core_reset_edges++;
    if (judging && !failed) begin
      if (rst_pix_n !== 1'b1 && $realtime > pix_reset_time && pix_tready !== 1'b0)
        fail("pix_tready is high while rst_pix_n is asserted");
      else if (core_reset_edges > 3 && pix_tready !== 1'b0)
        fail($sformatf("pix_tready is high %0d clk_pix edges after rst_core_n was asserted", core_reset_edges));
      else if (released && $isunknown(pix_tready))
        fail("pix_tready is unknown");
    end
  end

endmodule
