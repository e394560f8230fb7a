// Self-checking testbench of mor_top, driven by the reference model's vectors
`timescale 1ns/1ps

module tb_mor_top;

  localparam int StimBits = 1092;
  localparam int ExpectBits = 148;
  localparam int MaxCycles = 2048;
  localparam int MaxSetup = 2048;
  localparam int AckTimeout = 400;
  localparam int MaxErrors = 20;
  localparam int ClearSteps = 10;

  localparam logic [31:0] IdValue = 32'h4D4F_5201;
  localparam logic [31:0] ThreshDefault = 32'h0000_0208;

  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrCtrl = 16'h0001;
  localparam logic [15:0] AddrStatus = 16'h0002;
  localparam logic [15:0] AddrThresh = 16'h0003;
  localparam logic [15:0] AddrTable = 16'h1000;

  // scoreboard slot kinds
  localparam int SlotZero = 0;
  localparam int SlotExact = 1;
  localparam int SlotMaybe = 2;

  // acceptance of a beat 0
  localparam int AcceptNo = 0;
  localparam int AcceptYes = 1;
  localparam int AcceptMaybe = 2;

  // PAUSE as far as the bench knows it
  localparam int PauseSet = 0;
  localparam int PauseClear = 1;
  localparam int PauseChanging = 2;

  // frame states
  localparam int Unframed = 0;
  localparam int ExpectBeat0 = 1;
  localparam int ExpectBeat1 = 2;

  // link driver modes
  localparam int LinkFiller = 0;
  localparam int LinkSilent = 1;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  logic sl_first = 1'b0;
  logic [255:0] link_data [4];
  logic link_valid [4];
  logic [11:0] link_crossing [4];
  wire [127:0] res_data;
  wire res_valid;
  wire res_first;
  wire [11:0] res_crossing;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  mor_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sl_first(sl_first),
    .sl0_data(link_data[0]),
    .sl0_valid(link_valid[0]),
    .sl0_crossing(link_crossing[0]),
    .sl1_data(link_data[1]),
    .sl1_valid(link_valid[1]),
    .sl1_crossing(link_crossing[1]),
    .sl2_data(link_data[2]),
    .sl2_valid(link_valid[2]),
    .sl2_crossing(link_crossing[2]),
    .sl3_data(link_data[3]),
    .sl3_valid(link_valid[3]),
    .sl3_crossing(link_crossing[3]),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_crossing(res_crossing),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Four partitions of the bench's own, one on each link, checked at their
  // ports. The sign-off lets no bench reach inside dut, so these stand in for
  // the four placed there. Their reset follows rst_n at the falling edge of
  // clk, and the partition reset sweep can also hold it low on its own.
  logic sector_rst_n = 1'b0;
  logic sector_enable = 1'b0;
  wire sector_first [4];
  wire [3:0] sector_valid [4];
  wire [39:0] sector_index [4];
  wire [67:0] sector_info [4];
  wire [11:0] sector_crossing [4];
  wire sector_link_valid [4];
  wire [3:0] sector_scan_out [4];

  for (genvar link = 0; link < 4; link++) begin : g_sector
    mor_sector u_sector (
      .clk(clk),
      .rst_n(sector_rst_n),
      .in_first(sl_first),
      .in_valid(link_valid[link]),
      .in_crossing(link_crossing[link]),
      .in_data(link_data[link]),
      .in_enable(sector_enable),
      .thr_fraction(5'd8),
      .thr_min_stations(3'd2),
      .scan_en(1'b0),
      .scan_in(4'd0),
      .out_first(sector_first[link]),
      .out_valid(sector_valid[link]),
      .out_index(sector_index[link]),
      .out_info(sector_info[link]),
      .out_crossing(sector_crossing[link]),
      .out_link_valid(sector_link_valid[link]),
      .scan_out(sector_scan_out[link])
    );
  end

  // run selection and bookkeeping
  string test_name = "";
  string part_name = "";
  int seed = 1;
  int random_state = 1;
  int errors = 0;
  int beats_checked = 0;
  int results_checked = 0;
  int accesses = 0;
  int sector_beats_checked = 0;
  int sector_crossings_checked = 0;
  int sector_flight_shown = 0;
  int sector_flight_cleared = 0;

  // vectors
  logic [StimBits-1:0] stim_mem [MaxCycles];
  logic [ExpectBits-1:0] expect_mem [MaxCycles];
  logic [31:0] setup_mem [MaxSetup];
  int stim_count = 0;
  int case_count = 0;
  int case_offset [256];

  // clocks
  real clk_period_ns = 12.475;
  real clk_low_ns = 6.237;
  real clk_high_ns = 6.238;
  real cfg_half_ns = 25.0;
  real cfg_period_ns = 50.0;
  real cfg_shift_ns = 0.0;

  initial begin
    real period;
    int period_ps;
    period = 12.475;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = $rtoi(period * 1000.0 + 0.5);
    clk_period_ns = period_ps / 1000.0;
    clk_low_ns = (period_ps / 2) / 1000.0;
    clk_high_ns = (period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(3.1);
        forever begin
          cfg_clk = 1'b1;
          #(cfg_half_ns);
          cfg_clk = 1'b0;
          #(cfg_half_ns + cfg_shift_ns);
          cfg_shift_ns = 0.0;
        end
      end
    join_none
  end

  task automatic set_cfg_period(real period);
    cfg_period_ns = period;
    cfg_half_ns = period / 2.0;
  endtask

  // clock counters and reset bookkeeping

  int cycle = 0;
  int posedges = 0;
  int fall_posedges = 0;
  realtime clk_rise_time = 0;
  int cfg_posedges = 0;
  int framed_from_edge = 1 << 30;
  realtime rst_rise_time = 0;
  realtime rst_fall_time = 0;
  realtime cfg_edge_time = 0;
  bit judge_results = 1'b0;
  bit judge_cfg = 1'b0;

  // errors and the end of a run

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle %0d: %s", $time, cycle, message);
    if (errors >= MaxErrors) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  task automatic finish_run();
    if (errors == 0 && beats_checked > 0 && accesses > 0 && sector_crossings_checked > 0) begin
      $display("checked %0d result beats, %0d results, %0d register accesses",
               beats_checked, results_checked, accesses);
      $display("checked %0d partition output beats, %0d of them a beat 0; of the beats due when a reset came, %0d left and %0d were zero",
               sector_beats_checked, sector_crossings_checked, sector_flight_shown, sector_flight_cleared);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, %0d beats, %0d accesses and %0d partition beats 0 checked",
               errors, beats_checked, accesses, sector_crossings_checked);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic int rand_int(int low, int high);
    int value;
    value = $random(random_state);
    if (value < 0) value = -value;
    return low + value % (high - low + 1);
  endfunction

  function automatic logic [31:0] rand32();
    return $random(random_state);
  endfunction

  // rst_n as the last rising edge saw it; a reset that falls later, even in the
  // same time step as the check, leaves that check out
  bit rst_at_edge = 1'b0;

  always @(posedge clk) begin
    posedges++;
    clk_rise_time = $realtime;
    rst_at_edge = rst_n;
    if (!rst_n) judge_results = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_posedges++;
    cfg_edge_time = $realtime;
    if (!rst_n || !cfg_rst_n) judge_cfg = 1'b1;
  end

  // scoreboard state
  int slot_kind [64];
  logic [141:0] slot_value [64];
  logic [141:0] slot_next [64];
  int slot_window [64];
  int slot_index [64];
  int accept_mode = AcceptNo;
  int accept_window = 0;
  int window_direction [int];
  int window_last [int];
  int busy_until = 0;
  int definite_until = 0;
  int pause_state = PauseSet;
  int pause_set_cycle = 0;
  bit paused_seen = 1'b0;

  // expected register state
  logic [31:0] thresh_shadow = ThreshDefault;
  bit rejected_expected = 1'b0;
  bit frame_error_expected = 1'b0;
  int frame_event_cycle = -100;
  logic [8:0] table_shadow [4][1024];

  // framing tracker
  int frame_state = Unframed;
  bit pending_valid = 1'b0;
  int pending_cycle = 0;
  int pending_index = -1;
  int pending_accept = AcceptNo;
  int pending_window = 0;

  // link driver
  int link_mode = LinkFiller;
  bit filler_phase = 1'b0;
  bit filler_junk = 1'b1;
  bit junk_crossing = 1'b0;
  bit inject_early = 1'b0;
  bit inject_missing = 1'b0;
  bit stream_request = 1'b0;
  bit stream_active = 1'b0;
  int stream_position = 0;
  int stream_stop = 0;
  int stream_first_cycle = -1;
  int stream_first_index = -1;

  // partition copies
  localparam int SectorRing = 16;
  localparam int NotYet = 1 << 30;
  int sector_kind [SectorRing];
  logic [13:0] sector_expected [4][SectorRing];
  int sector_frame = Unframed;
  bit sector_pending = 1'b0;
  int sector_pending_cycle = 0;
  bit sector_pending_enable = 1'b0;
  logic sector_pending_valid [4];
  logic [11:0] sector_pending_crossing [4];
  bit sector_in_reset = 1'b0;
  int sector_judge_from = NotYet;
  int sector_random_state = 1;
  bit sector_enable_hold = 1'b0;
  int sector_reset_from = -1;
  int sector_reset_until = -1;
  int sector_sweep_beat0 = -1;
  bit sector_sweep_taken = 1'b0;
  int last_strobe_cycle = -1;
  int frame_inject_cycle = -1;
  int stray_strobe_cycle = -1;

  // workload figures
  bit measure = 1'b0;
  int first_result_cycle = -1;
  int last_result_cycle = -1;
  int stream_results = 0;
  int latency_measured = -1;

  always @(negedge rst_n) begin
    fall_posedges = posedges;
    rst_fall_time = $realtime;
    for (int slot = 0; slot < 64; slot++) slot_kind[slot] = SlotZero;
    accept_mode = AcceptNo;
    pause_state = PauseSet;
    paused_seen = 1'b0;
    busy_until = 0;
    definite_until = 0;
    thresh_shadow = ThreshDefault;
    rejected_expected = 1'b0;
    frame_error_expected = 1'b0;
    frame_state = Unframed;
    pending_valid = 1'b0;
    framed_from_edge = 1 << 30;
  end

  // The core frames from the link cycle sampled at the fourth rising edge of
  // clk after rst_n rises. A release less than 1 ns before an edge may give
  // the fifth, so the runs release there only under regular strobes, which
  // give the same frame errors either way.
  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    framed_from_edge = posedges + 4;
    pause_set_cycle = cycle + 4;
  end

  // result checks and link drive, once a cycle

  always @(negedge clk) begin
    cycle++;
    check_results();
    check_sector();
    drive_link();
    drive_sector();
  end

  function automatic logic [141:0] observed_beat();
    return {res_first, res_valid, res_crossing, res_data};
  endfunction

  function automatic void check_results();
    int slot;
    int kind;
    logic [141:0] observed;
    logic [141:0] wanted;
    bit accepted;
    string due;

    if (!judge_results) return;
    if (!rst_n && (rst_at_edge || posedges == fall_posedges)) return;

    slot = cycle % 64;
    kind = slot_kind[slot];
    observed = observed_beat();
    wanted = '0;
    accepted = 1'b0;

    if (kind == SlotExact) begin
      wanted = slot_value[slot];
      accepted = 1'b1;
    end else if (kind == SlotMaybe) begin
      if (res_first === 1'b1) begin
        wanted = slot_value[slot];
        accepted = 1'b1;
        slot_kind[(cycle + 1) % 64] = SlotExact;
        slot_value[(cycle + 1) % 64] = slot_next[slot];
        slot_index[(cycle + 1) % 64] = -1;
        if (cycle + 1 > definite_until) definite_until = cycle + 1;
      end else begin
        slot_kind[(cycle + 1) % 64] = SlotZero;
      end
      check_window(slot_window[slot], accepted);
    end

    if (observed !== wanted) begin
      due = kind == SlotZero ? "no result due" : "result due";
      fail($sformatf("result beat: expected first %b valid %b crossing %03x data %032x, got first %b valid %b crossing %03x data %032x (%s)",
                     wanted[141], wanted[140], wanted[139:128], wanted[127:0],
                     observed[141], observed[140], observed[139:128], observed[127:0], due));
    end
    beats_checked++;
    if (accepted && observed[141] === 1'b1) results_checked++;

    if (measure && accepted && wanted[141] && slot_index[slot] >= 0) begin
      if (first_result_cycle < 0) first_result_cycle = cycle;
      last_result_cycle = cycle;
      stream_results++;
    end
    if (measure && latency_measured < 0 && stream_first_index >= 0 && res_first === 1'b1
        && observed === expect_mem[stream_first_index][141:0])
      latency_measured = cycle - stream_first_cycle;

    slot_kind[slot] = SlotZero;
  endfunction

  // pausing and resuming may take effect at any beat 0 of its window, but once
  function automatic void check_window(int window, bit accepted);
    int last;
    if (!window_direction.exists(window)) return;
    last = window_last.exists(window) ? window_last[window] : -1;
    if (window_direction[window] == AcceptYes && last == 1 && !accepted)
      fail("a crossing was refused after an earlier one in the same resume was accepted");
    if (window_direction[window] == AcceptNo && last == 0 && accepted)
      fail("a crossing was accepted after an earlier one in the same pause was refused");
    window_last[window] = accepted ? 1 : 0;
  endfunction

  function automatic void schedule(int beat0_cycle, int index0, int index1, int accept, int window);
    logic [141:0] beat0;
    logic [141:0] beat1;
    int slot;

    if (accept == AcceptNo) return;
    if (index0 < 0 && index1 < 0) begin
      beat0 = {1'b1, 141'b0};
      beat1 = '0;
    end else if (index0 >= 0 && index1 >= 0) begin
      beat0 = expect_mem[index0][141:0];
      beat1 = expect_mem[index1][141:0];
    end else begin
      fail("bench: a crossing mixes filler and stream cycles");
      return;
    end

    slot = (beat0_cycle + 16) % 64;
    slot_value[slot] = beat0;
    slot_next[slot] = beat1;
    slot_window[slot] = window;
    slot_index[slot] = index0;
    if (accept == AcceptYes) begin
      slot_kind[slot] = SlotExact;
      slot_kind[(slot + 1) % 64] = SlotExact;
      slot_value[(slot + 1) % 64] = beat1;
      slot_index[(slot + 1) % 64] = -1;
      if (beat0_cycle + 17 > definite_until) definite_until = beat0_cycle + 17;
    end else begin
      slot_kind[slot] = SlotMaybe;
    end
    if (beat0_cycle + 17 > busy_until) busy_until = beat0_cycle + 17;
  endfunction

  // framing tracker, the bench's own copy of the framing table
  function automatic void track_frame(bit strobe, int index);
    bit error;
    if (!rst_n || posedges + 1 < framed_from_edge) begin
      frame_state = Unframed;
      pending_valid = 1'b0;
      return;
    end

    error = 1'b0;
    case (frame_state)
      Unframed: begin
        if (strobe) begin
          open_crossing(index);
          frame_state = ExpectBeat1;
        end
      end
      ExpectBeat0: begin
        error = !strobe;
        open_crossing(index);
        frame_state = ExpectBeat1;
      end
      default: begin
        if (strobe) begin
          error = 1'b1;
          if (pending_valid && pending_index >= 0 && expect_mem[pending_index][144] !== 1'b0)
            fail("bench: the model completes a crossing that the bench discards");
          open_crossing(index);
          frame_state = ExpectBeat1;
        end else begin
          if (pending_valid) begin
            if (index >= 0 && (expect_mem[pending_index][144] !== 1'b1
                               || expect_mem[index][145] !== 1'b1))
              fail("bench: the model and the bench frame a crossing differently");
            schedule(pending_cycle, pending_index, index, pending_accept, pending_window);
          end
          pending_valid = 1'b0;
          frame_state = ExpectBeat0;
        end
      end
    endcase

    if (index >= 0 && expect_mem[index][146] !== error)
      fail("bench: the model and the bench disagree on a frame error");
    if (error) begin
      frame_error_expected = 1'b1;
      frame_event_cycle = cycle;
    end
  endfunction

  function automatic void open_crossing(int index);
    pending_valid = 1'b1;
    pending_cycle = cycle;
    pending_index = index;
    pending_accept = accept_mode;
    pending_window = accept_window;
    if (accept_mode != AcceptNo && cycle + 17 > busy_until) busy_until = cycle + 17;
  endfunction

  function automatic void drive_link();
    logic [StimBits-1:0] word;
    int index;
    bit strobe;

    index = -1;
    if (cycle == frame_inject_cycle) begin
      if (filler_phase) inject_early = 1'b1;
      else inject_missing = 1'b1;
    end
    if (!stream_active && stream_request && link_mode == LinkFiller && !filler_phase) begin
      stream_request = 1'b0;
      stream_active = 1'b1;
      stream_first_cycle = cycle;
      stream_first_index = stream_position;
    end

    if (stream_active) begin
      index = stream_position;
      word = stim_mem[index];
      stream_position++;
      if (stream_position >= stream_stop) begin
        stream_active = 1'b0;
        filler_phase = 1'b0;
      end
      strobe = word[1088];
      for (int link = 0; link < 4; link++) begin
        link_data[link] = word[272 * link +: 256];
        link_crossing[link] = word[272 * link + 256 +: 12];
        link_valid[link] = word[272 * link + 268];
      end
    end else begin
      strobe = 1'b0;
      if (link_mode == LinkFiller) begin
        strobe = !filler_phase;
        if (strobe && inject_missing) begin
          strobe = 1'b0;
          inject_missing = 1'b0;
        end else if (!strobe && inject_early) begin
          strobe = 1'b1;
          inject_early = 1'b0;
          filler_phase = 1'b0;
        end
        filler_phase = !filler_phase;
        // unlike inject_early, a stray strobe leaves the filler's frame as it is
        if (cycle == stray_strobe_cycle) strobe = 1'b1;
      end
      // a crossing that the bench knows will be refused carries valid junk
      if (strobe || frame_state == ExpectBeat0)
        junk_crossing = filler_junk && accept_mode == AcceptNo;
      for (int link = 0; link < 4; link++) begin
        link_valid[link] = junk_crossing && rand_int(0, 7) != 0;
        if (filler_junk) begin
          for (int word32 = 0; word32 < 8; word32++) link_data[link][32 * word32 +: 32] = rand32();
          link_crossing[link] = 12'(rand32());
        end else begin
          link_data[link] = '0;
          link_crossing[link] = '0;
        end
      end
    end
    sl_first = strobe;
    if (strobe) last_strobe_cycle = cycle;
    track_frame(strobe, index);
  endfunction

  // partition copies: reset, enable and the expected outputs

  function automatic void drive_sector();
    bit held;
    held = cycle >= sector_reset_from && cycle < sector_reset_until;
    sector_rst_n = rst_n && !held;
    if (sector_enable_hold) sector_enable = 1'b1;
    else sector_enable = ($random(sector_random_state) & 3) != 0;
    track_sector();
  endfunction

  // The partition's framing, on what its inputs carry at the coming edge. A
  // reset may or may not let the crossings already accepted finish, so their
  // beats still due may show in full or be zero.
  function automatic void track_sector();
    if (cycle == sector_sweep_beat0) sector_sweep_taken = sector_rst_n && sl_first;
    if (!sector_rst_n) begin
      if (sector_pending && sector_pending_enable) expect_sector(SlotMaybe);
      for (int ahead = 1; ahead < SectorRing; ahead++)
        if (sector_kind[(cycle + ahead) % SectorRing] == SlotExact)
          sector_kind[(cycle + ahead) % SectorRing] = SlotMaybe;
      sector_frame = Unframed;
      sector_pending = 1'b0;
      sector_in_reset = 1'b1;
      return;
    end
    if (sector_in_reset && sector_judge_from == NotYet) sector_judge_from = cycle + 1;
    sector_in_reset = 1'b0;

    case (sector_frame)
      Unframed: begin
        if (sl_first) open_sector();
      end
      ExpectBeat0: begin
        open_sector();
      end
      default: begin
        if (sl_first) begin
          open_sector();
        end else begin
          if (sector_pending && sector_pending_enable) expect_sector(SlotExact);
          sector_pending = 1'b0;
          sector_frame = ExpectBeat0;
        end
      end
    endcase
  endfunction

  function automatic void open_sector();
    sector_pending = 1'b1;
    sector_pending_cycle = cycle;
    sector_pending_enable = sector_enable;
    for (int link = 0; link < 4; link++) begin
      sector_pending_valid[link] = link_valid[link];
      sector_pending_crossing[link] = link_crossing[link];
    end
    sector_frame = ExpectBeat1;
  endfunction

  // both output beats of the pending crossing, with the link's beat 1 now on the inputs
  function automatic void expect_sector(int kind);
    int slot;
    logic [11:0] crossing;
    logic valid;
    slot = (sector_pending_cycle + 8) % SectorRing;
    for (int link = 0; link < 4; link++) begin
      crossing = sector_pending_valid[link] ? sector_pending_crossing[link] : link_crossing[link];
      valid = sector_pending_valid[link] | link_valid[link];
      sector_expected[link][slot] = {1'b1, crossing, valid};
      sector_expected[link][(slot + 1) % SectorRing] = {1'b0, crossing, valid};
    end
    sector_kind[slot] = kind;
    sector_kind[(slot + 1) % SectorRing] = kind;
  endfunction

  function automatic bit sector_quiet(int link);
    return {sector_first[link], sector_crossing[link], sector_link_valid[link]} === 14'd0
           && sector_valid[link] === 4'd0 && sector_index[link] === '0 && sector_info[link] === '0;
  endfunction

  // a lane without a survivor is zero
  function automatic bit sector_lanes_clean(int link);
    for (int lane = 0; lane < 4; lane++) begin
      if (sector_valid[link][lane] === 1'b1) continue;
      if (sector_valid[link][lane] !== 1'b0) return 1'b0;
      if (sector_index[link][10 * lane +: 10] !== '0 || sector_info[link][17 * lane +: 17] !== '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_sector();
    int slot;
    int kind;
    logic [13:0] observed;
    logic [13:0] wanted;
    bit shown;
    bit quiet;
    string due;

    slot = cycle % SectorRing;
    kind = sector_kind[slot];
    sector_kind[slot] = SlotZero;
    if (cycle < sector_judge_from) return;

    for (int link = 0; link < 4; link++) begin
      observed = {sector_first[link], sector_crossing[link], sector_link_valid[link]};
      wanted = sector_expected[link][slot];
      quiet = sector_quiet(link);
      shown = kind != SlotZero && observed === wanted && sector_lanes_clean(link);
      if (kind == SlotMaybe && shown) sector_flight_shown++;
      if (kind == SlotMaybe && !shown && quiet) sector_flight_cleared++;
      if (kind == SlotZero ? !quiet : (!shown && !(kind == SlotMaybe && quiet))) begin
        due = $sformatf("first %b crossing %03x link valid %b", wanted[13], wanted[12:1], wanted[0]);
        if (kind == SlotZero) due = "zero";
        if (kind == SlotMaybe) due = {"zero or ", due};
        fail($sformatf("partition %0d: expected %s, got first %b crossing %03x link valid %b lanes valid %b index %010x info %017x",
                       link, due, observed[13], observed[12:1], observed[0],
                       sector_valid[link], sector_index[link], sector_info[link]));
      end
      sector_beats_checked++;
      if (shown && observed[13] === 1'b1) sector_crossings_checked++;
    end
  endfunction

  // register port master

  bit cfg_busy = 1'b0;
  int window_start = 0;
  int window_end = 0;
  bit ack_previous = 1'b0;
  realtime last_ack_time = 0;

  // the monitor alone samples cfg_ack; the master waits for its count to move
  int ack_count = 0;
  int busy_cycles = 0;
  logic [31:0] ack_rdata = '0;

  always @(negedge cfg_clk) begin
    if (judge_cfg) begin
      if (cfg_ack === 1'b1) begin
        if (!cfg_busy) fail("cfg_ack without an access");
        if (ack_previous) fail("cfg_ack high for more than one cfg_clk cycle");
        if (!rst_n) fail("cfg_ack while rst_n is low");
        if (!cfg_rst_n) fail("cfg_ack while cfg_rst_n is low");
        if (rst_n && $realtime - rst_rise_time < 3.0 * clk_period_ns)
          fail("cfg_ack while the core leaves reset");
      end else if (cfg_ack !== 1'b0) begin
        fail("cfg_ack unknown");
      end else if (cfg_rdata !== '0 && rst_fall_time <= cfg_edge_time) begin
        fail($sformatf("cfg_rdata %08x outside an acknowledge", cfg_rdata));
      end
    end
    ack_previous = cfg_ack === 1'b1;
    if (cfg_busy) busy_cycles++;
    if (cfg_busy && cfg_ack === 1'b1) begin
      ack_rdata = cfg_rdata;
      last_ack_time = $realtime;
      window_end = cycle;
      ack_count++;
    end
  end

  task automatic cfg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_busy = 1'b1;
    busy_cycles = 0;
    window_start = cycle;
  endtask

  task automatic cfg_wait_ack(output logic [31:0] rdata);
    int count;
    count = ack_count;
    wait (ack_count != count || busy_cycles > AckTimeout);
    if (ack_count == count) fail($sformatf("no cfg_ack for address %04x", cfg_addr));
    rdata = ack_rdata;
    accesses++;
    if (cfg_we && rdata !== '0) fail($sformatf("cfg_rdata %08x on a write acknowledge", rdata));
    busy_cycles = 0;
  endtask

  task automatic cfg_release();
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    cfg_we = 1'(rand32());
    cfg_addr = 16'(rand32());
    cfg_wdata = rand32();
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge cfg_clk);
    cfg_raise(write, address, data);
    cfg_wait_ack(rdata);
    cfg_release();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, address, data, rdata);
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, '0, rdata);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: read %04x expected %08x got %08x", what, address, expected, rdata));
  endtask

  // effects of a completed write on the expected state
  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    int paused;
    paused = paused_expected(window_start, window_end);
    if (address == AddrStatus) begin
      if (data[1]) rejected_expected = 1'b0;
      if (data[2]) frame_error_expected = 1'b0;
    end else if (address == AddrThresh || (address >= AddrTable && address < AddrTable + 16'h1000)) begin
      if (paused < 0) fail($sformatf("bench: a THRESH or TABLE write with PAUSED undecided (cycles %0d to %0d, state %0d, busy until %0d, paused since %0d)", window_start, window_end, pause_state, busy_until, pause_set_cycle));
      if (paused == 1) begin
        if (address == AddrThresh) thresh_shadow = data & 32'h0000_071F;
        else table_shadow[address[11:10]][address[9:0]] = {1'b1, data[7:0]};
      end else begin
        rejected_expected = 1'b1;
      end
    end
  endfunction

  // PAUSED over a window of clk cycles: 1, 0, or -1 when it may change inside it
  function automatic int paused_expected(int start, int stop);
    if (pause_state == PauseClear) return 0;
    if (pause_state != PauseSet) return -1;
    if (definite_until >= stop + 1) return 0;
    if (paused_seen) return 1;
    if (start >= busy_until + 6 && start >= pause_set_cycle + 6) return 1;
    return -1;
  endfunction

  task automatic status_check(output int paused);
    logic [31:0] rdata;
    int expected_paused;
    reg_read(AddrStatus, rdata);
    expected_paused = paused_expected(window_start, window_end);
    paused = rdata[0] ? 1 : 0;
    if (pause_state == PauseSet && rdata[0] === 1'b1) paused_seen = 1'b1;
    if (rdata[31:3] !== '0) fail($sformatf("STATUS reserved bits %08x", rdata));
    if (expected_paused >= 0 && rdata[0] !== expected_paused[0])
      fail($sformatf("STATUS.PAUSED %b, expected %0d (cycles %0d to %0d, results due until %0d)",
                     rdata[0], expected_paused, window_start, window_end, definite_until));
    if (rdata[1] !== rejected_expected)
      fail($sformatf("STATUS.REJECTED %b, expected %b", rdata[1], rejected_expected));
    if (window_start > frame_event_cycle + 3 && rdata[2] !== frame_error_expected)
      fail($sformatf("STATUS.FRAME_ERROR %b, expected %b", rdata[2], frame_error_expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // PAUSE control

  task automatic set_pause(bit pause);
    logic [31:0] rdata;
    accept_window++;
    window_direction[accept_window] = pause ? AcceptNo : AcceptYes;
    @(negedge cfg_clk);
    pause_state = PauseChanging;
    accept_mode = AcceptMaybe;
    paused_seen = 1'b0;
    cfg_raise(1'b1, AddrCtrl, pause ? 32'h0000_0001 : 32'h0000_0000);
    cfg_wait_ack(rdata);
    cfg_release();
    accept_mode = pause ? AcceptNo : AcceptYes;
    pause_state = pause ? PauseSet : PauseClear;
    if (pause) pause_set_cycle = window_end;
  endtask

  task automatic wait_paused();
    int paused;
    int polls;
    polls = 0;
    forever begin
      status_check(paused);
      if (paused == 1) break;
      polls++;
      if (polls > 40) begin
        fail("STATUS.PAUSED never rose");
        break;
      end
    end
  endtask

  task automatic ensure_paused();
    if (pause_state != PauseSet) set_pause(1'b1);
    wait_paused();
  endtask

  task automatic ensure_running();
    if (pause_state != PauseClear) set_pause(1'b0);
  endtask

  // resets

  task automatic core_reset(real low_cycles);
    rst_n = 1'b0;
    #(low_cycles * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(real low_cycles);
    cfg_rst_n = 1'b0;
    #(low_cycles * cfg_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  // both resets at their minimum length from the power-up state
  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(4.0 * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        #(4.0 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
    join
    wait_cfg_cycles(1);
  endtask

  // vectors

  task automatic load_vectors(string name);
    int position;
    for (int index = 0; index < MaxSetup; index++) setup_mem[index] = '0;
    $readmemh({"tests/cases/", name, ".setup.hex"}, setup_mem);
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);
    stim_count = setup_mem[0];
    case_count = setup_mem[1];
    if (stim_count <= 0 || stim_count > MaxCycles || case_count <= 0 || case_count > 256) begin
      fail($sformatf("vector set %s unreadable", name));
      finish_run();
    end
    position = 2;
    for (int number = 0; number < case_count; number++) begin
      case_offset[number] = position;
      position += 4 + setup_mem[position + 3];
    end
    $display("vectors %s: %0d cases, %0d cycles", name, case_count, stim_count);
  endtask

  function automatic logic [31:0] case_thresh(int number);
    return setup_mem[case_offset[number]];
  endfunction

  function automatic int case_start(int number);
    return setup_mem[case_offset[number] + 1];
  endfunction

  function automatic int case_length(int number);
    return setup_mem[case_offset[number] + 2];
  endfunction

  function automatic bit case_needs_setup(int number);
    logic [31:0] entry;
    if (case_thresh(number) != thresh_shadow) return 1'b1;
    for (int item = 0; item < setup_mem[case_offset[number] + 3]; item++) begin
      entry = setup_mem[case_offset[number] + 4 + item];
      if (table_shadow[entry[21:20]][entry[17:8]] !== {1'b1, entry[7:0]}) return 1'b1;
    end
    return 1'b0;
  endfunction

  // thresholds and every table entry that the case reads
  task automatic case_setup(int number);
    logic [31:0] entry;
    if (!case_needs_setup(number)) return;
    ensure_paused();
    if (case_thresh(number) != thresh_shadow) reg_write(AddrThresh, case_thresh(number));
    for (int item = 0; item < setup_mem[case_offset[number] + 3]; item++) begin
      entry = setup_mem[case_offset[number] + 4 + item];
      if (table_shadow[entry[21:20]][entry[17:8]] !== {1'b1, entry[7:0]})
        reg_write(table_address(int'(entry[21:20]), int'(entry[17:8])), {24'(rand32()), entry[7:0]});
    end
  endtask

  task automatic stream_begin(int number);
    stream_position = case_start(number);
    stream_stop = case_start(number) + case_length(number);
    stream_request = 1'b1;
  endtask

  task automatic stream_wait();
    wait (!stream_request && !stream_active);
    @(negedge clk);
  endtask

  task automatic run_case(int number);
    case_setup(number);
    ensure_running();
    stream_begin(number);
    stream_wait();
  endtask

  // register reads that are safe while crossings run
  task automatic random_running_access();
    logic [31:0] rdata;
    int paused;
    case (rand_int(0, 9))
      0: reg_expect(AddrId, IdValue, "ID");
      1: reg_expect(AddrCtrl, 32'h0, "CTRL");
      2: reg_expect(AddrThresh, thresh_shadow, "THRESH while running");
      3: status_check(paused);
      4: reg_expect(16'(rand_int('h0004, 'h0FFF)), 32'h0, "unmapped low");
      5: reg_expect(16'(rand_int('h2000, 'hFFFF)), 32'h0, "unmapped high");
      6: reg_write(AddrThresh, rand32());
      7: begin
        reg_expect(16'(rand_int('h1000, 'h1FFF)), 32'h0, "TABLE read while running");
        rejected_expected = 1'b1;
      end
      8: reg_write(AddrStatus, rand32());
      default: reg_write(16'(rand_int('h2000, 'hFFFF)), rand32());
    endcase
  endtask

  //--------------------------------------------------------------------------
  // runs

  task automatic run_workload();
    int crossings;
    real per_crossing;
    set_cfg_period(50.0);
    filler_junk = 1'b0;
    power_up();
    load_vectors("workload");
    reg_expect(AddrId, IdValue, "ID");
    case_setup(0);
    ensure_paused();
    ensure_running();
    wait_cycles(20);

    measure = 1'b1;
    $display("FIGURE traffic_start_ns %0d", $rtoi($realtime));
    stream_begin(0);
    stream_wait();
    wait_cycles(20);
    $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));
    measure = 1'b0;

    crossings = case_length(0) / 2;
    if (stream_results != crossings)
      fail($sformatf("%0d of %0d workload crossings gave results", stream_results, crossings));
    if (stream_results > 1) begin
      per_crossing = real'(last_result_cycle - first_result_cycle) / (stream_results - 1);
      if (per_crossing == 2.0) $display("FIGURE cycles_per_crossing 2");
      else $display("FIGURE cycles_per_crossing %0.3f", per_crossing);
      if (per_crossing != 2.0) fail("sustained rate is not one crossing every two cycles");
    end
    $display("FIGURE latency_cycles %0d", latency_measured);
    if (latency_measured != 16) fail($sformatf("latency %0d cycles", latency_measured));
    $display("FIGURE cycles %0d", cycle);

    ensure_paused();
  endtask

  task automatic run_random();
    set_cfg_period(23.0);
    power_up();
    load_vectors($sformatf("random_%0d", seed));
    for (int number = 0; number < case_count; number++) begin
      case_setup(number);
      ensure_running();
      stream_begin(number);
      while (stream_request || stream_active) random_running_access();
      stream_wait();
      reg_write(AddrStatus, 32'h6);
    end
    ensure_paused();
  endtask

  task automatic run_directed();
    int paused;
    set_cfg_period(9.7);
    power_up();
    load_vectors("directed");
    for (int number = 0; number < case_count; number++) run_case(number);
    ensure_paused();
    status_check(paused);
  endtask

  task automatic run_pairs();
    int paused;
    set_cfg_period(9.7);
    power_up();
    load_vectors("pairs");
    for (int number = 0; number < case_count; number++) run_case(number);
    ensure_paused();
    status_check(paused);
  endtask

  //--------------------------------------------------------------------------
  // register port

  function automatic logic [15:0] table_address(int sector, int index);
    return AddrTable + 16'(sector * 'h400 + index);
  endfunction

  task automatic table_expect(int sector, int index, string what);
    logic [7:0] value;
    if (table_shadow[sector][index][8] !== 1'b1) fail("bench: reading back a table entry never written");
    value = table_shadow[sector][index][7:0];
    reg_expect(table_address(sector, index), {16'h0, value, value}, what);
  endtask

  task automatic run_regport();
    int paused;
    logic [15:0] unmapped [12];
    int indices [14];

    set_cfg_period(50.0);
    power_up();

    // values after reset
    reg_expect(AddrId, IdValue, "ID after reset");
    reg_expect(AddrCtrl, 32'h1, "CTRL after reset");
    reg_expect(AddrThresh, ThreshDefault, "THRESH after reset");
    wait_paused();

    // read-only registers and bits
    reg_write(AddrId, 32'hFFFF_FFFF);
    reg_expect(AddrId, IdValue, "ID after a write");
    reg_write(AddrStatus, 32'hFFFF_FFF9);
    status_check(paused);
    if (paused != 1) fail("STATUS.PAUSED cleared by a write");

    // THRESH bit by bit while paused
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      reg_write(AddrThresh, 32'h1 << bit_number);
      reg_expect(AddrThresh, thresh_shadow, "THRESH single bit");
    end
    reg_write(AddrThresh, 32'hFFFF_FFFF);
    reg_expect(AddrThresh, 32'h0000_071F, "THRESH all ones");
    reg_write(AddrThresh, 32'hFFFF_F8E0);
    reg_expect(AddrThresh, 32'h0, "THRESH reserved bits");
    reg_write(AddrThresh, 32'h0000_0513);
    reg_expect(AddrThresh, 32'h0000_0513, "THRESH");

    // TABLE: index 0, 1023 and every single index bit in every sector,
    // all written before any is read back
    indices[0] = 0;
    indices[1] = 1023;
    for (int bit_number = 0; bit_number < 10; bit_number++) indices[2 + bit_number] = 1 << bit_number;
    indices[12] = 'h155;
    indices[13] = 'h2AA;
    for (int sector = 0; sector < 4; sector++)
      foreach (indices[item]) reg_write(table_address(sector, indices[item]), rand32());
    for (int sector = 0; sector < 4; sector++)
      foreach (indices[item]) table_expect(sector, indices[item], "TABLE read back");

    // unmapped addresses read zero and alias nothing
    unmapped[0] = 16'h0004;
    unmapped[1] = 16'h0007;
    unmapped[2] = 16'h0008;
    unmapped[3] = 16'h0100;
    unmapped[4] = 16'h0FFF;
    unmapped[5] = 16'h2000;
    unmapped[6] = 16'h3001;
    unmapped[7] = 16'h8001;
    unmapped[8] = 16'h8003;
    unmapped[9] = 16'h9000;
    unmapped[10] = 16'hF3FF;
    unmapped[11] = 16'hFFFF;
    foreach (unmapped[item]) reg_write(unmapped[item], 32'h0000_0000);
    foreach (unmapped[item]) reg_expect(unmapped[item], 32'h0, "unmapped address");
    reg_expect(AddrCtrl, 32'h1, "CTRL after unmapped writes");
    reg_expect(AddrThresh, 32'h0000_0513, "THRESH after unmapped writes");
    table_expect(0, 0, "TABLE after unmapped writes");
    table_expect(3, 1023, "TABLE after unmapped writes");
    table_expect(1, 1, "TABLE after unmapped writes");
    status_check(paused);

    // CTRL holds PAUSE alone
    reg_write(AddrCtrl, 32'hFFFF_FFFF);
    reg_expect(AddrCtrl, 32'h1, "CTRL all ones");
    set_pause(1'b0);
    reg_expect(AddrCtrl, 32'h0, "CTRL after resume");
    status_check(paused);

    // while running: THRESH reads, THRESH and TABLE writes are dropped, TABLE reads zero
    reg_expect(AddrThresh, 32'h0000_0513, "THRESH read while running");
    status_check(paused);
    reg_write(AddrThresh, 32'h0000_0102);
    status_check(paused);
    reg_expect(AddrThresh, 32'h0000_0513, "THRESH after a rejected write");
    reg_write(AddrStatus, 32'h0000_0002);
    status_check(paused);
    reg_write(AddrTable + 16'h0001, 32'h0000_005A);
    reg_write(AddrTable + 16'h0C00, 32'h0000_00A5);
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0002);
    reg_expect(AddrTable + 16'h0001, 32'h0, "TABLE read while running");
    rejected_expected = 1'b1;
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0001);
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0004);
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0002);
    foreach (unmapped[item]) reg_write(unmapped[item], 32'hFFFF_FFFF);
    reg_expect(16'h0FFF, 32'h0, "unmapped read while running");
    status_check(paused);

    // FRAME_ERROR and REJECTED clear each on its own bit
    reg_write(AddrThresh, 32'h0);
    inject_early = 1'b1;
    wait_cycles(8);
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0002);
    status_check(paused);
    reg_write(AddrThresh, 32'h0);
    reg_write(AddrStatus, 32'h0000_0004);
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0004);
    inject_missing = 1'b1;
    wait_cycles(8);
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0000);
    status_check(paused);
    reg_write(AddrStatus, 32'h0000_0006);
    status_check(paused);

    // pause again: the rejected writes left the old values
    ensure_paused();
    table_expect(0, 1, "TABLE entry after a rejected write");
    table_expect(3, 0, "TABLE entry after a rejected write");
    reg_expect(AddrThresh, 32'h0000_0513, "THRESH after rejected writes");
    status_check(paused);

    // cfg_req held across the acknowledge starts the next access
    back_to_back();
    status_check(paused);

    status_clear_sweep();
    status_check(paused);
  endtask

  task automatic back_to_back();
    logic [31:0] rdata;
    @(negedge cfg_clk);
    cfg_raise(1'b1, AddrThresh, 32'h0000_0301);
    cfg_wait_ack(rdata);
    cfg_raise(1'b0, AddrThresh, 32'h0);
    cfg_wait_ack(rdata);
    if (rdata !== 32'h0000_0301) fail($sformatf("back-to-back THRESH read %08x", rdata));
    cfg_raise(1'b1, AddrTable + 16'h0801, 32'h0000_0077);
    cfg_wait_ack(rdata);
    cfg_raise(1'b0, AddrTable + 16'h0801, 32'h0);
    cfg_wait_ack(rdata);
    if (rdata !== 32'h0000_7777) fail($sformatf("back-to-back TABLE read %08x", rdata));
    cfg_raise(1'b0, AddrId, 32'h0);
    cfg_wait_ack(rdata);
    if (rdata !== IdValue) fail($sformatf("back-to-back ID read %08x", rdata));
    cfg_release();
    thresh_shadow = 32'h0000_0301;
    table_shadow[2][1] = {1'b1, 8'h77};
  endtask

  // Moves the rising edge of cfg_clk to `fraction` of a clk period after a
  // rising edge of clk, with cfg_clk at exactly four clk periods
  task automatic place_cfg_phase(real fraction);
    real phase;
    real wanted;
    set_cfg_period(4.0 * clk_period_ns);
    wait_cfg_cycles(2);
    @(posedge cfg_clk);
    phase = $realtime - clk_rise_time;
    wanted = fraction * clk_period_ns;
    cfg_shift_ns = wanted - phase;
    if (cfg_shift_ns < 0.0) cfg_shift_ns += clk_period_ns;
    wait_cfg_cycles(2);
    @(posedge cfg_clk);
    phase = $realtime - clk_rise_time;
    if (phase < wanted - 0.002 || phase > wanted + 0.002)
      fail($sformatf("bench: cfg_clk placed %0.3f ns after clk, not %0.3f ns", phase, wanted));
  endtask

  // One access to STATUS with a frame error `offset` clk cycles after the
  // request rises. Returns the read data of a read, and the STATUS read after
  // everything has settled for a write.
  task automatic status_meets_error(input bit write, input int offset, output logic [31:0] rdata);
    int event_cycle;
    reg_write(AddrStatus, 32'h0000_0004);
    wait_cfg_cycles(8);
    @(negedge cfg_clk);
    cfg_raise(write, AddrStatus, write ? 32'h0000_0004 : 32'h0);
    event_cycle = cycle + 1 + offset;
    frame_inject_cycle = event_cycle;
    cfg_wait_ack(rdata);
    cfg_release();
    wait (cycle > event_cycle + 4);
    if (frame_event_cycle != event_cycle) fail("bench: the frame error came at another cycle");
    if (write) reg_read(AddrStatus, rdata);
  endtask

  // STATUS.FRAME_ERROR written 1 to clear in each clk cycle around the frame
  // error that sets it, at four cfg_clk phases. The bench can't see the core
  // cycle of an access, so each step first reads STATUS with the same timing:
  // with cfg_clk locked to clk, a read and a write raised at the same phase
  // are done in the same core cycle, and a read doesn't yet see an error of
  // its own cycle. That read only classifies the step. Where it saw the error,
  // the clear came later and must win. In the first step where it missed it,
  // the two met in one cycle, and from there on the error must stay set.
  task automatic status_clear_sweep();
    logic [31:0] rdata;
    bit seen [ClearSteps];
    string relation;
    int met;
    int meetings;
    meetings = 0;
    for (int phase = 0; phase < 4; phase++) begin
      place_cfg_phase(0.12 + 0.25 * phase);
      met = -1;
      for (int offset = 0; offset < ClearSteps; offset++) begin
        status_meets_error(1'b0, offset, rdata);
        seen[offset] = rdata[2];
        if (rdata[31:3] !== '0 || rdata[1] !== rejected_expected)
          fail($sformatf("STATUS read %08x in the clear sweep", rdata));
        if (offset == 0 && !seen[0]) fail("bench: the first frame error of the clear sweep came after the access");
        if (offset > 0 && seen[offset] && !seen[offset - 1]) fail("bench: STATUS reads of the clear sweep are not in order");
        if (offset > 0 && !seen[offset] && seen[offset - 1]) met = offset;

        status_meets_error(1'b1, offset, rdata);
        relation = "before";
        if (offset == met) relation = "in the cycle of";
        if (seen[offset]) relation = "after";
        if (rdata[2] !== !seen[offset])
          fail($sformatf("STATUS.FRAME_ERROR %b after a clear %s the frame error (cfg_clk phase %0d, step %0d)",
                         rdata[2], relation, phase, offset));
        frame_error_expected = !seen[offset];
      end
      if (seen[ClearSteps - 1] || met < 0) fail("bench: the clear sweep never passed the frame error");
      else meetings++;
      $display("STATUS clear at cfg_clk phase %0d: after the frame error in steps 0 to %0d, in its cycle in step %0d",
               phase, met - 1, met);
    end
    if (meetings != 4) fail("bench: a clear in the cycle of the frame error was not reached at every phase");
    set_cfg_period(50.0);
    wait_cfg_cycles(2);
  endtask

  //--------------------------------------------------------------------------
  // framing

  // release rst_n in a cycle that carries the given strobe, `delay` ns after its negedge
  task automatic core_reset_at_phase(bit strobe, real delay);
    rst_n = 1'b0;
    wait_cycles(5);
    forever begin
      @(negedge clk);
      #(0.1);
      if (sl_first === strobe) break;
    end
    #(delay);
    rst_n = 1'b1;
  endtask

  // First framed link cycle after a later reset. rst_n rises just after a
  // falling edge of clk in a cycle without a strobe, about half a period
  // before the first rising edge, so the filler strobes at the second, fourth
  // and sixth edges. A stray strobe at the third edge must be ignored, and a
  // strobe missing at the sixth must set FRAME_ERROR. The core stays paused.
  task automatic first_framed_edge();
    logic [31:0] rdata;
    int released;

    core_reset_at_phase(1'b0, 0.0);
    stray_strobe_cycle = cycle + 2;
    wait_cycles(8);
    reg_read(AddrStatus, rdata);
    if (rdata[2] !== 1'b0)
      fail("STATUS.FRAME_ERROR set by strobes at the third and fourth clk edges after rst_n rose: a link cycle before the fourth edge was framed");

    core_reset_at_phase(1'b0, 0.0);
    released = cycle;
    frame_inject_cycle = released + 5;
    wait_cycles(8);
    if (frame_event_cycle != released + 5) fail("bench: the strobe missing after the reset gave no frame error at the sixth edge");
    reg_read(AddrStatus, rdata);
    if (rdata[2] !== 1'b1)
      fail("STATUS.FRAME_ERROR clear after a strobe at the fourth clk edge after rst_n rose and none at the sixth: the fourth edge's link cycle was not framed");
    reg_write(AddrStatus, 32'h4);
  endtask

  task automatic run_framing();
    int paused;
    set_cfg_period(21.0);
    power_up();
    load_vectors("framing");
    run_case(0);

    // DR-1: the frame comes from the strobe whatever the phase of the reset release
    for (int phase = 0; phase < 2; phase++) begin
      for (int late = 0; late < 2; late++) begin
        core_reset_at_phase(phase[0], late != 0 ? clk_period_ns * 0.6 : 0.1);
        $display("rst_n released at %0t in a cycle with sl_first %0d, %s its sampling edge",
                 $realtime, phase, late != 0 ? "after" : "before");
        wait_cycles(8);
        status_check(paused);
        run_case(0);
        status_check(paused);
      end
    end
    first_framed_edge();

    // misplaced strobes
    for (int number = 1; number < case_count; number++) begin
      run_case(number);
      wait_cycles(4);
      status_check(paused);
      reg_write(AddrStatus, 32'h4);
      status_check(paused);
    end

    // framing also runs while paused
    ensure_paused();
    inject_early = 1'b1;
    wait_cycles(6);
    status_check(paused);
    reg_write(AddrStatus, 32'h4);
    inject_missing = 1'b1;
    wait_cycles(6);
    status_check(paused);
    reg_write(AddrStatus, 32'h4);

    // no strobe after a reset: nothing is framed and nothing is an error
    link_mode = LinkSilent;
    core_reset(4.0);
    set_pause(1'b0);
    wait_cycles(40);
    status_check(paused);
    link_mode = LinkFiller;
    wait_cycles(40);
    status_check(paused);

    // pause and resume at random points of running crossings
    for (int toggle = 0; toggle < 16; toggle++) begin
      if (!stream_request && !stream_active) stream_begin(0);
      set_pause(toggle % 2 == 0);
      wait_cycles(rand_int(0, 7));
    end
    stream_wait();
    ensure_paused();
    status_check(paused);
  endtask

  //--------------------------------------------------------------------------
  // resets

  // an access with a reset falling inside it; reset_kind 1 core, 2 cfg, 3 both.
  // The core reset falls 0.05 ns before the clk edge `offset` + 2 after the
  // request, the cfg reset a quarter period into cfg_clk cycle `offset`.
  task automatic access_cut(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int reset_kind, input int offset,
                            output logic [31:0] rdata, output bit done_before);
    realtime fall;
    @(negedge cfg_clk);
    cfg_raise(write, address, data);
    fall = 0;
    fork
      begin
        if (reset_kind == 1) begin
          repeat (offset + 1) @(posedge clk);
          #(clk_period_ns - 0.05);
        end else begin
          wait_cfg_cycles(offset);
          #(cfg_period_ns / 4.0);
        end
        fall = $realtime;
        if (reset_kind == 1) core_reset(4.0);
        else if (reset_kind == 2) cfg_reset(4.0);
        else begin
          fork
            core_reset(4.0);
            cfg_reset(4.0);
          join
        end
      end
      begin
        cfg_wait_ack(rdata);
        cfg_release();
      end
    join
    done_before = last_ack_time < fall;
  endtask

  // The partitions' reset alone, one and four cycles long, falling in each
  // cycle from the one before an accepted beat 0 to three after its output
  // beat 1
  task automatic sector_reset_sweep();
    int beat0;
    bit taken;
    sector_enable_hold = 1'b1;
    wait_cycles(12);
    for (int length = 1; length <= 4; length += 3) begin
      for (int offset = -1; offset <= 11; offset++) begin
        wait_cycles(1);
        beat0 = last_strobe_cycle + 4;
        sector_sweep_beat0 = beat0;
        sector_reset_from = beat0 + offset;
        sector_reset_until = beat0 + offset + length;
        wait (cycle > sector_reset_until + 20);
        taken = offset > 0 || offset + length <= 0;
        if (sector_sweep_taken !== taken)
          fail($sformatf("bench: the partition reset sweep's beat 0 %s", taken ? "carried no strobe" : "was not in the reset"));
      end
    end
    sector_enable_hold = 1'b0;
    $display("partition reset swept over an accepted crossing: %0d beats due left, %0d were zero",
             sector_flight_shown, sector_flight_cleared);
  endtask

  task automatic run_resets_traffic();
    logic [31:0] rdata;
    bit done_before;
    int paused;
    set_cfg_period(50.0);
    power_up();
    sector_reset_sweep();
    load_vectors("resets");
    run_case(0);

    // rst_n alone in running traffic, with THRESH changed and both sticky bits set
    ensure_paused();
    reg_write(AddrThresh, 32'h0000_0105);
    set_pause(1'b0);
    reg_write(AddrThresh, 32'h0000_0000);
    inject_early = 1'b1;
    wait_cycles(6);
    status_check(paused);
    core_reset(4.0);
    reg_expect(AddrCtrl, 32'h1, "CTRL after a core reset");
    reg_expect(AddrThresh, ThreshDefault, "THRESH after a core reset");
    wait_paused();

    // the tables survive it
    run_case(0);

    // rst_n alone with crossings of the stream in flight
    stream_begin(0);
    wait_cycles(13);
    core_reset(4.0);
    wait_paused();
    stream_wait();
    run_case(0);

    // cfg_rst_n alone in traffic, with a read in flight
    stream_begin(0);
    wait_cycles(9);
    access_cut(1'b0, AddrThresh, 32'h0, 2, 2, rdata, done_before);
    if (rdata !== thresh_shadow) fail($sformatf("THRESH read across cfg_rst_n %08x", rdata));
    stream_wait();
    reg_expect(AddrCtrl, 32'h0, "CTRL after a register-port reset");
    status_check(paused);

    // an access in the first cfg_clk cycle after each reset ends
    cfg_reset(4.0);
    reg_expect(AddrId, IdValue, "ID read right after cfg_rst_n");
    core_reset(4.0);
    reg_expect(AddrCtrl, 32'h1, "CTRL read right after rst_n");
    core_reset(4.0);
    set_pause(1'b0);
    reg_expect(AddrCtrl, 32'h0, "CTRL written right after rst_n");

    // both resets together at their minimum length in traffic
    run_case(0);
    stream_begin(0);
    wait_cycles(11);
    fork
      core_reset(4.0);
      cfg_reset(4.0);
    join
    reg_expect(AddrThresh, ThreshDefault, "THRESH read right after both resets");
    stream_wait();
    run_case(0);

    // cfg_rst_n alone while the stream runs and the port is idle
    stream_begin(0);
    wait_cycles(5);
    cfg_reset(4.0);
    stream_wait();
    run_case(0);
    ensure_paused();
    status_check(paused);
  endtask

  task automatic run_resets_transfer();
    logic [31:0] rdata;
    bit done_before;
    int first_done;
    int paused;
    logic [15:0] address;
    logic [7:0] old_value;
    logic [7:0] new_value;
    set_cfg_period(50.0);
    power_up();
    load_vectors("resets");

    // DR-4: rst_n in each clk cycle of a THRESH read; the read is taken again
    // after the reset and acknowledged once, with the value after the reset.
    // The sweep goes on for some cycles after the acknowledge, while the core
    // still waits for the request to drop.
    first_done = -1;
    for (int offset = 0; offset < 64; offset++) begin
      ensure_paused();
      reg_write(AddrThresh, 32'h0000_0305);
      access_cut(1'b0, AddrThresh, 32'h0, 1, offset, rdata, done_before);
      if (done_before && rdata !== 32'h0000_0305)
        fail($sformatf("THRESH read done before rst_n gave %08x", rdata));
      if (!done_before && rdata !== ThreshDefault)
        fail($sformatf("THRESH read cut by rst_n at clk cycle %0d gave %08x", offset, rdata));
      if (done_before && first_done < 0) first_done = offset;
      if (first_done >= 0 && offset >= first_done + 8) break;
    end
    $display("rst_n in a THRESH read: cut in clk cycles 0 to %0d, done before it from %0d", first_done - 1, first_done);

    // DR-5: rst_n in each clk cycle of a TABLE write, with guard entries one
    // address bit away from the written one
    ensure_paused();
    for (int sector = 0; sector < 4; sector++)
      for (int bit_number = 0; bit_number < 10; bit_number++)
        reg_write(table_address(sector, 'h155 ^ (1 << bit_number)), rand32());
    first_done = -1;
    for (int offset = 0; offset < 64; offset++) begin
      ensure_paused();
      address = table_address(offset % 4, 'h155);
      old_value = 8'(rand32());
      new_value = old_value ^ (8'h1 << (offset % 8)) ^ 8'hC0;
      reg_write(address, {24'h0, old_value});
      access_cut(1'b1, address, {24'hFFFF_FF, new_value}, 1, offset, rdata, done_before);
      wait_paused();
      table_shadow[offset % 4]['h155] = {1'b1, new_value};
      table_expect(offset % 4, 'h155, $sformatf("TABLE write cut by rst_n at clk cycle %0d", offset));
      if (done_before && first_done < 0) first_done = offset;
      if (first_done >= 0 && offset >= first_done + 8) break;
    end
    $display("rst_n in a TABLE write: cut in clk cycles 0 to %0d, done before it from %0d", first_done - 1, first_done);
    for (int sector = 0; sector < 4; sector++)
      for (int bit_number = 0; bit_number < 10; bit_number++)
        table_expect(sector, 'h155 ^ (1 << bit_number), "TABLE entry beside writes cut by rst_n");

    // cfg_rst_n in each cfg_clk cycle of a TABLE write and a TABLE read
    for (int offset = 0; offset < 10; offset++) begin
      ensure_paused();
      address = table_address(offset % 4, 'h2AA);
      old_value = 8'(rand32());
      new_value = ~old_value;
      reg_write(address, {24'h0, old_value});
      access_cut(1'b0, address, 32'h0, 2, offset, rdata, done_before);
      if (rdata !== {16'h0, old_value, old_value})
        fail($sformatf("TABLE read cut by cfg_rst_n at cfg cycle %0d gave %08x", offset, rdata));
      access_cut(1'b1, address, {24'h0, new_value}, 2, offset, rdata, done_before);
      table_shadow[offset % 4]['h2AA] = {1'b1, new_value};
      table_expect(offset % 4, 'h2AA, $sformatf("TABLE write cut by cfg_rst_n at cfg cycle %0d", offset));
    end
    for (int sector = 0; sector < 4; sector++)
      for (int bit_number = 0; bit_number < 10; bit_number++)
        table_expect(sector, 'h155 ^ (1 << bit_number), "TABLE entry beside writes cut by cfg_rst_n");

    // both resets together inside a read
    for (int offset = 0; offset < 6; offset++) begin
      ensure_paused();
      reg_write(AddrThresh, 32'h0000_0617);
      access_cut(1'b0, AddrThresh, 32'h0, 3, offset, rdata, done_before);
      if (rdata !== (done_before ? 32'h0000_0617 : ThreshDefault))
        fail($sformatf("THRESH read across both resets at cfg cycle %0d gave %08x", offset, rdata));
    end

    // the tables and the pipeline still work
    run_case(0);
    ensure_paused();
    status_check(paused);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    for (int sector = 0; sector < 4; sector++)
      for (int index = 0; index < 1024; index++) table_shadow[sector][index] = '0;
    for (int slot = 0; slot < 64; slot++) begin
      slot_kind[slot] = SlotZero;
      slot_value[slot] = '0;
      slot_next[slot] = '0;
      slot_window[slot] = 0;
      slot_index[slot] = -1;
    end
    for (int link = 0; link < 4; link++) begin
      link_data[link] = '0;
      link_valid[link] = 1'b0;
      link_crossing[link] = '0;
      sector_pending_valid[link] = 1'b0;
      sector_pending_crossing[link] = '0;
      for (int slot = 0; slot < SectorRing; slot++) sector_expected[link][slot] = '0;
    end
    for (int slot = 0; slot < SectorRing; slot++) sector_kind[slot] = SlotZero;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 7919 + 17;
    sector_random_state = seed * 104729 + 3;
    $display("run test=%s part=%s seed=%0d clk %0.3f ns", test_name, part_name, seed, clk_period_ns);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "directed": run_directed();
      "pairs": run_pairs();
      "regport": run_regport();
      "framing": run_framing();
      "resets": begin
        if (part_name == "transfer") run_resets_transfer();
        else run_resets_traffic();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms");
    finish_run();
  end

endmodule
