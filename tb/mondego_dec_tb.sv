// =============================================================================
// mondego_dec_tb.sv : self-checking top-level testbench of mondego_dec
// =============================================================================

`timescale 1ns/1ps

// =============================================================================
// Clock gate probes
// =============================================================================

// The project's gate check binds a probe into every gate cell, and each probe
// reports its enable here. The sign-off bench binds none, because it may not
// reach inside the design, and the gate rule then goes unchecked.
package clock_gate_probes;
  localparam int LMS = 7;

  int    cells   = 0;
  string stray   = "";
  bit    present [8] = '{default: 1'b0};
  bit    enable  [8] = '{default: 1'b0};

  // lanes[k].u_lane_gate gives k, u_lms_gate gives LMS
  function automatic int enroll(string path);
    int index;
    index = -1;
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "u_lms_gate")
        index = LMS;
    for (int i = 0; index < 0 && i + 8 <= path.len(); i++)
      if (path.substr(i, i + 5) == "lanes[" && path[i + 6] >= "0" && path[i + 6] <= "6" && path[i + 7] == "]")
        index = path[i + 6] - "0";
    cells++;
    if (index < 0 || present[index])
      stray = path;
    else
      present[index] = 1'b1;
    return index;
  endfunction
endpackage

// =============================================================================
// Reference model of the datapath and the tuning loop
// =============================================================================

class decimator_model;
  int        quarter [256];

  // configuration of the epoch
  bit        narrow;
  int        rate;
  int        segment;
  int        taps;
  int        gain_shift;
  int        window;
  int        first_output;
  bit [23:0] frequency;
  int        step_shift;
  int        tap_shift;
  bit        tune_enable;
  bit        adapt_enable;
  bit        taps_known;

  // state
  longint    start_edge;
  longint    word;
  longint    sample;
  bit [23:0] phase;
  bit [31:0] integrator [2][4];
  bit [31:0] comb_delay [2][4];
  int        history [2][1024];
  int        last_c [2];
  int        last_e [2];
  longint    sum_a;
  longint    sum_b;
  longint    windows_done;
  bit [31:0] code;
  bit [31:0] ntf_error;
  int        page [2][2][160];
  int        active_page;
  longint    swap_output;
  longint    update_sample;
  int        update_error;

  // predicted events
  longint    output_edge [$];
  longint    output_number [$];
  bit [31:0] output_value [$];
  longint    tune_edge [$];
  bit [31:0] tune_value [$];
  longint    tune_window [$];

  function new();
    for (int a = 0; a < 256; a++)
      quarter[a] = $rtoi(2047.0 * $sin(2.0 * 3.14159265358979 * (a + 0.5) / 1024.0) + 0.5);
  endfunction

  function automatic longint limit(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    return value > high ? high : value < low ? low : value;
  endfunction

  function automatic int sine(int p);
    int a;
    a = p & 255;
    case ((p >> 8) & 3)
      0:       return quarter[a];
      1:       return quarter[255 - a];
      2:       return -quarter[a];
      default: return -quarter[255 - a];
    endcase
  endfunction

  function void start(longint edge0, int lanes, bit narrow_mode, bit [31:0] control, bit [31:0] nco,
                      bit [31:0] lms, bit [31:0] code_start);
    int log2;
    narrow       = narrow_mode;
    rate         = narrow ? 16 : 8;
    segment      = narrow ? 32 : 16;
    taps         = lanes * segment;
    gain_shift   = narrow ? 16 : 12;
    first_output = taps / 2 - 1;
    log2         = lms[3:0] < 7 ? 7 : lms[3:0] > 14 ? 14 : int'(lms[3:0]);
    window       = 1 << log2;
    step_shift   = int'(lms[13:8]);
    tap_shift    = int'(lms[21:16]);
    tune_enable  = control[1];
    adapt_enable = control[2];
    frequency    = nco[23:0];
    start_edge   = edge0;
    word         = 0;
    sample       = 0;
    phase        = 0;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 4; s++) begin
        integrator[k][s] = 0;
        comb_delay[k][s] = 0;
      end
      last_c[k] = 0;
      last_e[k] = 0;
    end
    sum_a         = 0;
    sum_b         = 0;
    windows_done  = 0;
    code          = code_start;
    active_page   = 0;
    swap_output   = -1;
    update_sample = -1;
    taps_known    = 1;
    output_edge.delete();
    output_number.delete();
    output_value.delete();
    tune_edge.delete();
    tune_value.delete();
    tune_window.delete();
  endfunction

  // Plan word of lane tap (lane * segment + t), copied into both pages
  function void set_tap(int index, bit [31:0] plan_word);
    for (int p = 0; p < 2; p++) begin
      page[p][0][index] = int'($signed(plan_word[11:0])) * 16;
      page[p][1][index] = int'($signed(plan_word[23:12])) * 16;
    end
  endfunction

  function longint output_last_word(longint m);
    return longint'(rate) * (2 * m + 2) - 1;
  endfunction

  function longint window_end_edge(longint j);
    return start_edge + longint'(rate) * window * (j + 1) - 1 + 15;
  endfunction

  function void push_word(bit [3:0] data);
    int d;
    int p;
    int u [2];
    d    = int'($signed(data));
    p    = int'(phase[23:14]);
    u[0] = d * sine((p + 256) & 1023);
    u[1] = -(d * sine(p));
    for (int k = 0; k < 2; k++) begin
      integrator[k][0] += u[k];
      integrator[k][1] += integrator[k][0];
      integrator[k][2] += integrator[k][1];
      integrator[k][3] += integrator[k][2];
    end
    phase += frequency;
    if (word % rate == rate - 1)
      finish_sample();
    word++;
  endfunction

  function void finish_sample();
    int        c [2];
    int        e [2];
    bit [31:0] z;
    bit [31:0] difference;
    int        shifted;
    longint    error;
    longint    next_code;
    for (int k = 0; k < 2; k++) begin
      z = integrator[k][3];
      for (int s = 0; s < 4; s++) begin
        difference       = z - comb_delay[k][s];
        comb_delay[k][s] = z;
        z                = difference;
      end
      shifted = $signed(z) >>> gain_shift;
      c[k]    = int'(shortint'(shifted));
      history[k][sample & 1023] = c[k];
    end

    // noise estimate
    for (int k = 0; k < 2; k++)
      e[k] = int'(limit(longint'(c[k]) - last_c[k], 16));
    sum_a += longint'(last_e[0]) * e[1];
    sum_b += longint'(last_e[1]) * e[0];
    last_c = c;
    last_e = e;

    // window end
    if ((sample + 1) % window == 0) begin
      error     = sum_a - sum_b;
      sum_a     = 0;
      sum_b     = 0;
      ntf_error = 32'(limit(error, 32));
      if (tune_enable) begin
        next_code = longint'(code) + (error >>> step_shift);
        if (next_code < 0)
          next_code = 0;
        if (next_code > 64'h0000_0000_FFFF_FFFF)
          next_code = 64'h0000_0000_FFFF_FFFF;
        code = 32'(next_code);
      end
      tune_edge.push_back(start_edge + word + 15 + 4);
      tune_value.push_back(code);
      tune_window.push_back(windows_done);
      if (adapt_enable) begin
        update_sample = sample + 2;
        update_error  = int'(limit(error >>> tap_shift, 8));
      end
      windows_done++;
    end

    // filter output and tap update
    if (sample % 2 == 1) begin
      longint m;
      m = (sample - 1) / 2;
      if (m == swap_output) begin
        active_page ^= 1;
        swap_output  = -1;
      end
      if (m >= first_output) begin
        output_edge.push_back(start_edge + word + 21 + segment);
        output_number.push_back(m);
        output_value.push_back(filter_output());
      end
      if (sample == update_sample) begin
        update_taps();
        update_sample = -1;
        swap_output   = m + 2;
      end
    end
    sample++;
  endfunction

  function bit [31:0] filter_output();
    longint acc_i;
    longint acc_q;
    int     x_i;
    int     x_q;
    int     h_i;
    int     h_q;
    longint out_i;
    longint out_q;
    acc_i = 0;
    acc_q = 0;
    for (int i = 0; i < taps; i++) begin
      x_i   = history[0][(sample - i) & 1023];
      x_q   = history[1][(sample - i) & 1023];
      h_i   = page[active_page][0][i] >>> 4;
      h_q   = page[active_page][1][i] >>> 4;
      acc_i += longint'(h_i) * x_i - longint'(h_q) * x_q;
      acc_q += longint'(h_i) * x_q + longint'(h_q) * x_i;
    end
    out_i = limit((acc_i + 1024) >>> 11, 16);
    out_q = limit((acc_q + 1024) >>> 11, 16);
    return {out_i[15:0], out_q[15:0]};
  endfunction

  function void update_taps();
    int x_i;
    int x_q;
    int shadow;
    shadow = active_page ^ 1;
    for (int i = 0; i < taps; i++) begin
      x_i = history[0][(sample - i) & 1023];
      x_q = history[1][(sample - i) & 1023];
      page[shadow][0][i] = int'(limit(longint'(page[active_page][0][i]) + ((update_error * x_i) >>> 8), 16));
      page[shadow][1][i] = int'(limit(longint'(page[active_page][1][i]) - ((update_error * x_q) >>> 8), 16));
    end
  endfunction

  // Page word as a ring read returns it
  function bit [31:0] page_word(int which, int index);
    bit [15:0] h_i;
    bit [15:0] h_q;
    h_i = 16'(page[which][0][index]);
    h_q = 16'(page[which][1][index]);
    return {h_q[3:0], h_i[3:0], h_q[15:4], h_i[15:4]};
  endfunction
endclass

// =============================================================================
// Testbench
// =============================================================================

module mondego_dec_tb;
  localparam int     MAX_LANES    = 5;
  localparam int     LOG          = 16384;
  localparam int     RING_LOG     = 256;
  localparam int     FRAMES       = 8192;
  localparam int     RING_LATENCY = 24;
  localparam real    PERIOD_RING  = 100.0;
  localparam real    PERIOD_SCAN  = 40.0;
  localparam real    MIN_PHASE    = 6.0;
  localparam int     MAX_FAILS    = 20;

  localparam bit [15:0] ID_ADDRESS      = 16'h0000;
  localparam bit [15:0] CONTROL_ADDRESS = 16'h0001;
  localparam bit [15:0] NCO_ADDRESS     = 16'h0002;
  localparam bit [15:0] LMS_ADDRESS     = 16'h0003;
  localparam bit [15:0] TUNE_ADDRESS    = 16'h0004;
  localparam bit [15:0] STATUS_ADDRESS  = 16'h0005;
  localparam bit [15:0] ERROR_ADDRESS   = 16'h0006;
  localparam bit [15:0] RATE_ADDRESS    = 16'h0100;
  localparam bit [15:0] MUX_ADDRESS     = 16'h0101;
  localparam bit [15:0] COEF_ADDRESS    = 16'h1000;

  localparam bit [31:0] ID_VALUE        = 32'h4D44_4543;
  localparam bit [31:0] CONTROL_RESET   = 32'h0000_0007;
  localparam bit [31:0] NCO_RESET       = 32'h0040_0000;
  localparam bit [31:0] LMS_RESET       = 32'h001C_1008;
  localparam bit [31:0] TUNE_RESET      = 32'h8000_0000;

  localparam byte SOURCE_NONE = 0;
  localparam byte SOURCE_A    = 1;
  localparam byte SOURCE_B    = 2;
  localparam byte SOURCE_SCAN = 4;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk_a         = 1'b0;
  logic        clk_b         = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        scan_clk      = 1'b0;
  logic [3:0]  mod_data      = 4'h0;
  logic        ring_rst_n    = 1'b1;
  logic        ring_in_start = 1'b0;
  logic [15:0] ring_in_data  = 16'h0000;
  logic        dsp_rst_n     = 1'b1;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [8:0]  scan_in       = 9'h000;
  wire  [31:0] mod_tune;
  wire         bb_clk;
  wire  [15:0] bb_i;
  wire  [15:0] bb_q;
  wire         bb_valid;
  wire         ring_out_start;
  wire  [15:0] ring_out_data;
  wire  [8:0]  scan_out;

  mondego_dec dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .mod_data       (mod_data),
    .mod_tune       (mod_tune),
    .bb_clk         (bb_clk),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .bb_valid       (bb_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .dsp_rst_n      (dsp_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  string  test_name        = "wide";
  int     fail_count       = 0;
  longint outputs_compared = 0;
  longint outputs_timed    = 0;
  longint frames_to_node   = 0;
  bit    reference_reported = 0;

  function void fail(string message);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns (edge %0d, ring cycle %0d): %s", $realtime, edge_count, ring_cycle, message);
    if (fail_count >= MAX_FAILS) begin
      $display("BENCH FAIL: stopped after %0d failed checks", fail_count);
      $finish;
    end
  endfunction

  function void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  bit verbose = 1'b0;

  function void step(string message);
    if (verbose)
      $display("step at %0.3f ns (edge %0d, state %0d): %s", $realtime, edge_count, check_state, message);
  endfunction

  task automatic finish_run();
    report_gates();
    note($sformatf("%0d outputs compared, %0d timed only, %0d epochs, %0d frames to the node",
                   outputs_compared, outputs_timed, restart_count, frames_to_node));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks in test %s", fail_count, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  bit [31:0] seed_value   = 1;
  bit [31:0] random_words = 32'h1357_9BDF;
  bit [31:0] random_ring  = 32'h2468_ACE1;
  bit [31:0] random_test  = 32'h0F1E_2D3C;

  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(random_test) % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real     period_a    = 13.333;
  real     period_b    = 16.667;
  bit      run_a       = 1'b1;
  bit      run_b       = 1'b1;
  bit      run_scan    = 1'b0;
  bit      stop_high_a = 1'b0;
  bit      stop_high_b = 1'b0;
  real     offset_b    = 4.1;
  realtime rise_a      = -1.0;
  realtime rise_b      = -1.0;
  realtime rise_scan   = -1.0;
  realtime fall_a      = -1.0;
  realtime fall_b      = -1.0;
  realtime fall_scan   = -1.0;

  // The high phase is rounded down to the picosecond, so the period stays exact.
  function automatic real high_phase(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    #(1.0);
    forever begin
      if (!run_a && !stop_high_a)
        while (!run_a)
          @(run_a);
      rise_a = $realtime;
      clk_a  = 1'b1;
      #(high_phase(period_a));
      if (!run_a && stop_high_a)
        while (!run_a)
          @(run_a);
      fall_a = $realtime;
      clk_a  = 1'b0;
      #(period_a - high_phase(period_a));
    end
  end

  initial begin
    #(0.5);
    #(offset_b);
    forever begin
      if (!run_b && !stop_high_b)
        while (!run_b)
          @(run_b);
      rise_b = $realtime;
      clk_b  = 1'b1;
      #(high_phase(period_b));
      if (!run_b && stop_high_b)
        while (!run_b)
          @(run_b);
      fall_b = $realtime;
      clk_b  = 1'b0;
      #(period_b - high_phase(period_b));
    end
  end

  initial begin
    #(3.3);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD_RING / 2.0);
      ring_clk = 1'b0;
      #(PERIOD_RING / 2.0);
    end
  end

  initial begin
    #(0.7);
    forever begin
      if (!run_scan)
        while (!run_scan)
          @(run_scan);
      rise_scan = $realtime;
      scan_clk  = 1'b1;
      #(PERIOD_SCAN / 2.0);
      fall_scan = $realtime;
      scan_clk  = 1'b0;
      #(PERIOD_SCAN / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // dsp_clk edges, phases and sources
  // ---------------------------------------------------------------------------

  longint    edge_count    = 0;
  realtime   bb_rise       = -1.0;
  realtime   bb_fall       = -1.0;
  bit        clock_checks  = 1'b0;
  real       min_phase     = 1.0e9;
  byte       last_source   = SOURCE_NONE;
  bit [3:0]  log_word   [LOG];
  bit        log_valid  [LOG];
  bit [31:0] log_data   [LOG];
  bit [31:0] log_tune   [LOG];
  byte       log_source [LOG];

  // Every source that rose at this time, since clk_a and clk_b can rise together
  function automatic byte source_of_rise(realtime now);
    byte sources;
    sources = SOURCE_NONE;
    if (now == rise_a)
      sources |= SOURCE_A;
    if (now == rise_b)
      sources |= SOURCE_B;
    if (now == rise_scan)
      sources |= SOURCE_SCAN;
    return sources;
  endfunction

  function automatic real period_of(byte source);
    return source == SOURCE_A ? period_a : source == SOURCE_B ? period_b : PERIOD_SCAN;
  endfunction

  function void check_phase(real length, string which);
    if (!clock_checks)
      return;
    if (length < min_phase)
      min_phase = length;
    if (length < MIN_PHASE)
      fail($sformatf("bb_clk %s phase of %0.3f ns is under %0.1f ns", which, length, MIN_PHASE));
  endfunction

  always @(posedge bb_clk) begin
    realtime now;
    byte     source;
    now    = $realtime;
    source = source_of_rise(now);
    edge_count++;
    log_source[edge_count % LOG] = source;
    if (clock_checks && source == SOURCE_NONE)
      fail("bb_clk rose with no rising edge of clk_a, clk_b or scan_clk at that time");
    if (bb_fall >= 0.0)
      check_phase(now - bb_fall, "low");
    bb_rise     = now;
    last_source = source;
  end

  always @(negedge bb_clk) begin
    int slot;
    if (bb_rise >= 0.0)
      check_phase($realtime - bb_rise, "high");
    bb_fall         = $realtime;
    slot            = int'(edge_count % LOG);
    log_valid[slot] = bb_valid;
    log_data[slot]  = {bb_i, bb_q};
    log_tune[slot]  = mod_tune;
    check_edge(edge_count);
  end

  // ---------------------------------------------------------------------------
  // dsp_clk pulses around a clock switch
  // ---------------------------------------------------------------------------

  // The tests that race the rate mux log every pulse and hold each phase to the
  // shorter half period as driven (6.666 ns of clk_a high), which is stricter
  // than the 6.0 ns bound above.
  bit      pulse_watch  = 1'b0;
  bit      pulse_failed = 1'b0;
  string   pulse_rule   = "specification 6.2";
  realtime watch_rise   = -1.0;
  realtime watch_fall   = -1.0;
  byte     pulse_source [$];
  realtime pulse_rise   [$];
  realtime pulse_fall   [$];

  function automatic real shortest_half();
    real shortest;
    shortest = high_phase(period_a);
    if (period_a - high_phase(period_a) < shortest)
      shortest = period_a - high_phase(period_a);
    if (high_phase(period_b) < shortest)
      shortest = high_phase(period_b);
    if (period_b - high_phase(period_b) < shortest)
      shortest = period_b - high_phase(period_b);
    return shortest;
  endfunction

  function automatic string source_name(byte source);
    case (source)
      SOURCE_NONE: return "no clock";
      SOURCE_A:    return "clk_a";
      SOURCE_B:    return "clk_b";
      SOURCE_SCAN: return "scan_clk";
      default:     return $sformatf("clocks %0d together", source);
    endcase
  endfunction

  // One report for each watch, so that a sweep shows every try that fails
  function void pulse_fail(string message);
    if (!pulse_failed)
      fail($sformatf("%s: %s", pulse_rule, message));
    pulse_failed = 1'b1;
  endfunction

  function void watch_pulses(string rule);
    pulse_source.delete();
    pulse_rise.delete();
    pulse_fall.delete();
    pulse_rule   = rule;
    pulse_failed = 1'b0;
    watch_rise   = -1.0;
    watch_fall   = -1.0;
    pulse_watch  = 1'b1;
  endfunction

  always @(posedge bb_clk) begin
    realtime now;
    byte     source;
    if (pulse_watch) begin
      now    = $realtime;
      source = source_of_rise(now);
      if (source == SOURCE_NONE || (source & SOURCE_SCAN) != 0)
        pulse_fail($sformatf("dsp_clk rose with %s", source_name(source)));
      if (watch_fall >= 0.0 && now - watch_fall < shortest_half() - 0.0005)
        pulse_fail($sformatf("dsp_clk low for %0.3f ns before a %s pulse, under the %0.3f ns half period",
                             now - watch_fall, source_name(source), shortest_half()));
      watch_rise = now;
      pulse_source.push_back(source);
      pulse_rise.push_back(now);
      pulse_fall.push_back(-1.0);
    end
  end

  // clk_a and clk_b can rise together, and the falling edge then tells which
  // of them passed. A pulse of a clock that stopped high may end without an
  // edge of it, at its enable's timeout.
  always @(negedge bb_clk) begin
    realtime now;
    byte     source;
    bit      own_edge;
    if (pulse_watch && watch_rise >= 0.0 && pulse_source.size() > 0) begin
      now    = $realtime;
      source = pulse_source[pulse_source.size() - 1];
      if (source == (SOURCE_A | SOURCE_B) && (now == fall_a) != (now == fall_b)) begin
        source = now == fall_a ? SOURCE_A : SOURCE_B;
        pulse_source[pulse_source.size() - 1] = source;
      end
      own_edge = ((source & SOURCE_A) != 0 && now == fall_a) || ((source & SOURCE_B) != 0 && now == fall_b);
      if (now - watch_rise < shortest_half() - 0.0005)
        pulse_fail($sformatf("%s pulse of dsp_clk high for %0.3f ns, ended %s, under the %0.3f ns half period",
                             source_name(source), now - watch_rise,
                             own_edge ? "by its own falling edge" : "with no edge of its clock", shortest_half()));
      else if (!own_edge && (now == fall_a || now == fall_b))
        pulse_fail($sformatf("%s pulse of dsp_clk high for %0.3f ns ended with a falling edge of %s, so both clocks passed",
                             source_name(source), now - watch_rise, now == fall_a ? "clk_a" : "clk_b"));
      pulse_fall[pulse_fall.size() - 1] = now;
      watch_fall = now;
    end
  end

  // ---------------------------------------------------------------------------
  // Modulator words
  // ---------------------------------------------------------------------------

  localparam int WORDS_RANDOM   = 0;
  localparam int WORDS_VECTOR   = 1;
  localparam int WORDS_BLOCKS   = 2;
  localparam int WORDS_CONSTANT = 3;

  int       word_source   = WORDS_RANDOM;
  longint   vector_start  = 0;
  bit [3:0] constant_word = 4'h7;
  bit [3:0] block_word    = 4'h0;
  int       block_left    = 0;

  function automatic bit [3:0] next_word(longint e);
    case (word_source)
      WORDS_VECTOR:
        if (e >= vector_start && e - vector_start < vector_words)
          return vec_words[e - vector_start][3:0];
      WORDS_CONSTANT:
        return constant_word;
      WORDS_BLOCKS: begin
        if (block_left == 0) begin
          block_word = next_random(random_words) % 3 == 0 ? 4'h7 : next_random(random_words) % 2 == 0 ? 4'h8 : 4'(next_random(random_words));
          block_left = 8 + int'(next_random(random_words) % 200);
        end
        block_left--;
        return block_word;
      end
      default: ;
    endcase
    return 4'(next_random(random_words));
  endfunction

  // Words are driven 2 ns after the dsp_clk edge, inside the 1.0 to 4.7 ns window.
  always @(posedge bb_clk) begin
    bit [3:0] word;
    #(2.0);
    word                        = next_word(edge_count);
    mod_data                    = word;
    log_word[edge_count % LOG]  = word;
  end

  // ---------------------------------------------------------------------------
  // Output and tuning-code pin rules
  // ---------------------------------------------------------------------------

  bit     pin_checks        = 1'b0;
  longint bb_changed_edge   = -1;
  bit     bb_change_allowed = 1'b0;

  function automatic bit at_dsp_rise(realtime now);
    return bb_clk === 1'b1 && (now == rise_a || now == rise_b || now == rise_scan);
  endfunction

  always @(mod_tune) begin
    if (pin_checks) begin
      if (scan_mode)
        fail($sformatf("mod_tune changed to %h while scan_mode is 1", mod_tune));
      else if (clock_checks && !at_dsp_rise($realtime))
        fail($sformatf("mod_tune changed to %h away from a rising edge of dsp_clk", mod_tune));
    end
  end

  always @(bb_i or bb_q) begin
    if (pin_checks && clock_checks) begin
      if (!at_dsp_rise($realtime))
        fail("bb_i or bb_q changed away from a rising edge of bb_clk");
      else
        bb_changed_edge = edge_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Test vectors
  // ---------------------------------------------------------------------------

  bit [7:0]  vec_words  [1 << 20];
  bit [32:0] vec_coef   [MAX_LANES * 192];
  bit [32:0] vec_expect [1 << 16];
  bit [32:0] vec_tune   [1 << 12];
  bit [32:0] vec_error  [1 << 12];
  int        vector_words   = 0;
  int        vector_outputs = 0;
  int        vector_windows = 0;
  int        vector_lanes   = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_vectors(string name);
    string folder;
    int    coef_lines;
    folder = {"tests/cases/", name, "/"};
    foreach (vec_words[i])
      vec_words[i] = 8'hFF;
    foreach (vec_coef[i])
      vec_coef[i] = 33'h1_0000_0000;
    foreach (vec_expect[i])
      vec_expect[i] = 33'h1_0000_0000;
    foreach (vec_tune[i])
      vec_tune[i] = 33'h1_0000_0000;
    foreach (vec_error[i])
      vec_error[i] = 33'h1_0000_0000;
    foreach (file_list[i])
      if (!file_exists({folder, file_list[i]})) begin
        fail($sformatf("test vector file %s%s is missing", folder, file_list[i]));
        finish_run();
      end
    $readmemh({folder, "words.hex"}, vec_words);
    $readmemh({folder, "coef.hex"}, vec_coef);
    $readmemh({folder, "expect.hex"}, vec_expect);
    $readmemh({folder, "tune.hex"}, vec_tune);
    $readmemh({folder, "error.hex"}, vec_error);
    vector_words = 0;
    while (vector_words < (1 << 20) && vec_words[vector_words] != 8'hFF)
      vector_words++;
    vector_outputs = 0;
    while (vector_outputs < (1 << 16) && !vec_expect[vector_outputs][32])
      vector_outputs++;
    vector_windows = 0;
    while (vector_windows < (1 << 12) && !vec_tune[vector_windows][32])
      vector_windows++;
    coef_lines = 0;
    while (coef_lines < MAX_LANES * 192 && !vec_coef[coef_lines][32])
      coef_lines++;
    vector_lanes = coef_lines / 192;
    if (coef_lines % 192 != 0 || vector_lanes < 3)
      fail($sformatf("%scoef.hex holds %0d lines, not 192 for each of 3 to 5 lanes", folder, coef_lines));
    note($sformatf("vectors %s: %0d words, %0d outputs, %0d windows", name, vector_words, vector_outputs, vector_windows));
  endtask

  string file_list [5] = '{"words.hex", "coef.hex", "expect.hex", "tune.hex", "error.hex"};

  // ---------------------------------------------------------------------------
  // Register ring: driver
  // ---------------------------------------------------------------------------

  localparam byte BEAT_VALID     = 0;
  localparam byte BEAT_LOST      = 1;
  localparam byte BEAT_UNCERTAIN = 2;

  localparam byte FRAME_WAITING = 0;
  localparam byte FRAME_SERVED  = 1;
  localparam byte FRAME_PASSED  = 2;
  localparam byte FRAME_LOST    = 3;
  localparam byte FRAME_UNKNOWN = 4;

  typedef struct packed {
    bit        start;
    bit [15:0] data;
    int        frame;
  } beat_t;

  longint    ring_cycle         = 0;
  longint    ring_release_cycle = 1 << 30;
  bit        ring_blind         = 1'b1;
  beat_t     ring_queue [$];
  bit        in_start  [RING_LOG];
  bit [15:0] in_data   [RING_LOG];
  int        in_frame  [RING_LOG];
  byte       in_status [RING_LOG];
  bit        in_accept [RING_LOG];
  bit        out_start [RING_LOG];
  bit [15:0] out_data  [RING_LOG];
  int        frame_next = 1;
  byte       frame_state    [FRAMES];
  bit        frame_accepted [FRAMES];
  bit [31:0] frame_read     [FRAMES];
  longint    frame_cycle    [FRAMES];
  bit [15:0] frame_header   [FRAMES];

  function automatic byte beat_status();
    if (ring_rst_n == 1'b0)
      return BEAT_LOST;
    if (ring_blind || ring_cycle <= ring_release_cycle + 4)
      return BEAT_UNCERTAIN;
    return BEAT_VALID;
  endfunction

  // Ring inputs are driven 10 ns after the ring_clk edge, within the 45 ns budget.
  initial begin
    beat_t beat;
    int    slot;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(10.0);
      if (ring_queue.size() > 0)
        beat = ring_queue.pop_front();
      else
        beat = '{start: 1'b0, data: 16'(next_random(random_ring)), frame: 0};
      ring_in_start   = beat.start;
      ring_in_data    = beat.data;
      slot            = int'(ring_cycle % RING_LOG);
      in_start[slot]  = beat.start;
      in_data[slot]   = beat.data;
      in_frame[slot]  = beat.frame;
      in_status[slot] = beat_status();
      in_accept[slot] = 1'b0;
      if (beat.frame != 0)
        frame_cycle[beat.frame] = ring_cycle;
    end
  end

  task automatic ring_send(input bit [15:0] b0, input bit [15:0] b1, input bit [15:0] b2,
                           input bit [15:0] b3, output int id);
    id                 = frame_next;
    frame_next         = frame_next % (FRAMES - 1) + 1;
    frame_state[id]    = FRAME_WAITING;
    frame_cycle[id]    = -1;
    frame_accepted[id] = 1'b0;
    frame_read[id]     = 32'h0;
    frame_header[id]   = 16'h0;
    ring_queue.push_back('{start: 1'b1, data: b0, frame: id});
    ring_queue.push_back('{start: 1'b0, data: b1, frame: 0});
    ring_queue.push_back('{start: 1'b0, data: b2, frame: 0});
    ring_queue.push_back('{start: 1'b0, data: b3, frame: 0});
    gate_frame_queued(id, b0, b1, {b2, b3});
  endtask

  task automatic ring_wait_job(input int id);
    longint limit_cycle;
    limit_cycle = ring_cycle + 64 + 4 * ring_queue.size();
    while (frame_state[id] == FRAME_WAITING && ring_cycle < limit_cycle)
      @(posedge ring_clk);
    if (frame_state[id] == FRAME_WAITING)
      fail($sformatf("ring frame %0d sent at cycle %0d did not return", id, frame_cycle[id]));
  endtask

  // Waits for the next ring_clk edge, so that a frame queued now starts in this cycle
  task automatic ring_align();
    @(posedge ring_clk);
    #(1.0);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring: monitor
  // ---------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    int slot;
    slot            = int'(ring_cycle % RING_LOG);
    out_start[slot] = ring_out_start;
    out_data[slot]  = ring_out_data;
    if (ring_cycle > RING_LATENCY)
      check_ring_beat(ring_cycle - RING_LATENCY);
  end

  function void check_ring_beat(longint i);
    int        slot;
    int        out_slot;
    int        position;
    longint    first;
    bit        complete;
    bit        addressed;
    bit        checkable;
    bit [15:0] header;
    bit        seen_start;
    bit [15:0] seen_data;
    int        id;
    slot       = int'(i % RING_LOG);
    out_slot   = int'((i + RING_LATENCY) % RING_LOG);
    seen_start = out_start[out_slot];
    seen_data  = out_data[out_slot];

    // frame around the beat
    position = -1;
    for (int back = 0; back < 4; back++)
      if (position < 0 && i - back > 0 && in_start[(i - back) % RING_LOG])
        position = back;
    first     = i - position;
    complete  = 1'b0;
    addressed = 1'b0;
    checkable = in_status[slot] == BEAT_VALID;
    if (position >= 0) begin
      header   = in_data[first % RING_LOG];
      complete = 1'b1;
      for (int k = 1; k < 4; k++)
        if (in_start[(first + k) % RING_LOG])
          complete = 1'b0;
      addressed = complete && header[15:12] == 4'hD && (header[11:10] == 2'd1 || header[11:10] == 2'd2) && !header[9];
      for (int k = 0; k < 4; k++)
        if (in_status[(first + k) % RING_LOG] != BEAT_VALID)
          checkable = 1'b0;
    end
    id = position >= 0 ? in_frame[first % RING_LOG] : 0;

    // beats that a ring reset cleared or whose fate is unknown
    if (in_status[slot] == BEAT_LOST) begin
      if (seen_start)
        fail($sformatf("ring_out_start is 1 in cycle %0d for a beat cleared by the ring reset", i + RING_LATENCY));
      if (id != 0 && (position == 0 || frame_state[id] == FRAME_WAITING))
        frame_state[id] = FRAME_LOST;
      return;
    end
    if (!checkable) begin
      if (position == 0 && id != 0) begin
        frame_header[id] = seen_start ? seen_data : 16'h0;
        frame_state[id]  = seen_start ? FRAME_UNKNOWN : FRAME_LOST;
      end
      return;
    end

    // pass-through
    if (!addressed) begin
      if (seen_start != in_start[slot] || seen_data != in_data[slot])
        fail($sformatf("ring beat of cycle %0d came out as %0b/%h in cycle %0d, expected it unchanged (%0b/%h)",
                       i, seen_start, seen_data, i + RING_LATENCY, in_start[slot], in_data[slot]));
      if (position == 0 && id != 0) begin
        frame_header[id] = seen_data;
        frame_state[id]  = FRAME_PASSED;
      end
      return;
    end

    // frame served by this node
    case (position)
      0: begin
        if (!seen_start || seen_data[15:10] != header[15:10] || !seen_data[9] || seen_data[7:0] != header[7:0])
          fail($sformatf("header of the frame of cycle %0d came out as %0b/%h, expected served %h",
                         i, seen_start, seen_data, header | 16'h0200));
        in_accept[slot] = seen_data[8];
        if (id != 0) begin
          frame_header[id]   = seen_data;
          frame_accepted[id] = seen_data[8];
        end
      end
      1: begin
        if (seen_start || seen_data != in_data[slot])
          fail($sformatf("address beat of the frame of cycle %0d came out as %0b/%h, expected %h",
                         first, seen_start, seen_data, in_data[slot]));
      end
      default: begin
        if (seen_start)
          fail($sformatf("ring_out_start is 1 in data beat %0d of the frame of cycle %0d", position, first));
        if (header[11:10] == 2'd1 && in_accept[first % RING_LOG]) begin
          if (id != 0) begin
            if (position == 2)
              frame_read[id][31:16] = seen_data;
            else
              frame_read[id][15:0] = seen_data;
          end
        end
        else if (seen_data != in_data[slot])
          fail($sformatf("data beat %0d of the frame of cycle %0d came out as %h, expected it unchanged (%h)",
                         position, first, seen_data, in_data[slot]));
        if (position == 3 && id != 0)
          frame_state[id] = FRAME_SERVED;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring: accesses to this node
  // ---------------------------------------------------------------------------

  longint   last_node_cycle = -1000;
  int       node_gap        = 32;
  bit [7:0] tag             = 8'h00;

  function automatic bit [15:0] node_header(bit write);
    tag++;
    return {4'hD, write ? 2'd2 : 2'd1, 2'b00, tag};
  endfunction

  // Queues a frame to this node once the gap since the last one has passed
  task automatic node_send_job(input bit write, input bit [15:0] address, input bit [31:0] data, output int id);
    ring_align();
    while (ring_cycle < last_node_cycle + node_gap)
      ring_align();
    ring_send(node_header(write), address, data[31:16], data[15:0], id);
    last_node_cycle = ring_cycle;
    frames_to_node++;
    if (verbose)
      step($sformatf("frame %0d at ring cycle %0d: %s %h %h", id, ring_cycle, write ? "write" : "read", address, data));
  endtask

  task automatic node_result_job(input int id, input string what, output bit accepted, output bit [31:0] data);
    ring_wait(id);
    accepted = frame_accepted[id];
    data     = frame_read[id];
    if (frame_state[id] != FRAME_SERVED) begin
      fail($sformatf("%s: the frame was not served (state %0d)", what, frame_state[id]));
      accepted = 1'b0;
    end
  endtask

  // One process carries out the accesses and their checks, so that the call sites stay small
  localparam int ACCESS_RAW    = 0;
  localparam int ACCESS_READ   = 1;
  localparam int ACCESS_EXPECT = 2;
  localparam int ACCESS_WRITE  = 3;

  bit        access_request  = 1'b0;
  bit        access_done     = 1'b0;
  int        access_kind;
  bit        access_write;
  bit [15:0] access_address;
  bit [31:0] access_data;
  bit [31:0] access_mask;
  bit        access_accepted;
  bit [31:0] access_read;

  task automatic post_access(input int kind, input bit write, input bit [15:0] address, input bit [31:0] data,
                             input bit [31:0] mask);
    access_kind    = kind;
    access_write   = write;
    access_address = address;
    access_data    = data;
    access_mask    = mask;
    access_done    = 1'b0;
    access_request = 1'b1;
    while (!access_done)
      @(access_done);
  endtask

  initial begin
    int id;
    forever begin
      while (!access_request)
        @(access_request);
      access_request = 1'b0;
      node_send(access_write, access_address, access_kind == ACCESS_EXPECT ? 32'h0 : access_data, id);
      node_result(id, $sformatf("%s of %h", access_write ? "write" : "read", access_address), access_accepted, access_read);
      case (access_kind)
        ACCESS_READ, ACCESS_EXPECT:
          if (!access_accepted)
            fail($sformatf("read of %h was not accepted", access_address));
          else if (access_kind == ACCESS_EXPECT && (access_read & access_mask) != (access_data & access_mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", access_address, access_read, access_data, access_mask));
        ACCESS_WRITE:
          if (!access_accepted)
            fail($sformatf("write of %h to %h was not accepted", access_data, access_address));
          else
            mirror_write(access_address, access_data);
        default: ;
      endcase
      access_done = 1'b1;
    end
  end

  task automatic node_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit accepted, output bit [31:0] read_data);
    post_access(ACCESS_RAW, write, address, data, 32'h0);
    accepted  = access_accepted;
    read_data = access_read;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    post_access(ACCESS_READ, 1'b0, address, 32'h0, 32'h0);
    data = access_read;
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
    post_access(ACCESS_EXPECT, 1'b0, address, expected, mask);
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    post_access(ACCESS_WRITE, 1'b1, address, data, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Register mirror
  // ---------------------------------------------------------------------------

  bit [31:0] mirror_control = CONTROL_RESET;
  bit [31:0] mirror_nco     = NCO_RESET;
  bit [31:0] mirror_lms     = LMS_RESET;
  bit        mirror_rate    = 1'b0;
  int        lanes = 3;
  bit [31:0] coef_mirror [MAX_LANES][256];
  bit        coef_known  [MAX_LANES][256] = '{default: '{default: 1'b0}};

  function automatic bit [15:0] coef_address(int lane, int word);
    return COEF_ADDRESS + 16'(256 * lane + word);
  endfunction

  function void mirror_write(bit [15:0] address, bit [31:0] data);
    case (address)
      CONTROL_ADDRESS: mirror_control = data & 32'h0000_0037;
      NCO_ADDRESS:     mirror_nco     = data & 32'h00FF_FFFF;
      LMS_ADDRESS:     mirror_lms     = data & 32'h003F_3F0F;
      RATE_ADDRESS:    mirror_rate    = data[0];
      default:
        if (address >= COEF_ADDRESS && address < COEF_ADDRESS + 256 * lanes && address[7:0] < 192) begin
          coef_mirror[(address - COEF_ADDRESS) / 256][address[7:0]] = data;
          coef_known[(address - COEF_ADDRESS) / 256][address[7:0]]  = 1'b1;
        end
    endcase
  endfunction

  function void mirror_dsp_reset();
    mirror_control = CONTROL_RESET;
    mirror_nco     = NCO_RESET;
    mirror_lms     = LMS_RESET;
  endfunction

  task automatic check_dsp_registers_job();
    reg_expect(CONTROL_ADDRESS, mirror_control);
    reg_expect(NCO_ADDRESS, mirror_nco);
    reg_expect(LMS_ADDRESS, mirror_lms);
  endtask

  task automatic coef_write(input int lane, input int word, input bit [31:0] data);
    reg_write(coef_address(lane, word), data);
  endtask

  task automatic coef_expect_job(input int lane, input int word);
    if (!coef_known[lane][word])
      fail($sformatf("bench error: lane %0d word %0d was never written", lane, word));
    else
      reg_expect(coef_address(lane, word), coef_mirror[lane][word]);
  endtask

  // ---------------------------------------------------------------------------
  // Output checker
  // ---------------------------------------------------------------------------

  localparam int CHECK_OFF     = 0;
  localparam int CHECK_QUIET   = 1;
  localparam int CHECK_RUN     = 2;
  localparam int CHECK_TAIL    = 3;
  localparam int CHECK_FLUSHED = 4;
  localparam int CHECK_RESET   = 5;

  decimator_model model;
  bit        loose_epochs       = 1'b0;
  int        check_state        = CHECK_OFF;
  bit        model_active       = 1'b0;
  bit        datapath_narrow    = 1'b0;
  byte       epoch_source       = SOURCE_A;
  bit        epoch_vector       = 1'b0;
  bit        epoch_tune_unknown = 1'b0;
  longint    contaminated_word  = -1;
  bit        pending_restart    = 1'b0;
  bit        pending_narrow     = 1'b0;
  longint    pending_edge       = 0;
  longint    reset_edge         = 0;
  bit [31:0] tune_expected      = TUNE_RESET;
  bit [31:0] tune_allowed [$];
  bit        tune_override      = 1'b0;
  bit        tune_unknown       = 1'b0;
  bit [31:0] tune_override_value;
  longint    last_output_edge   = -1;
  longint    epoch_outputs      = 0;
  longint    vector_seen        = 0;
  longint    max_interval       = 0;
  int        max_tune_latency   = 0;
  longint    switch_edge        = -1;
  longint    max_recovery       = 0;
  longint    restart_count      = 0;
  bit        window_changed [64] = '{default: 1'b0};

  function void start_epoch(longint t0, bit narrow_mode, bit [31:0] code_start);
    model.start(t0, lanes, narrow_mode, mirror_control, mirror_nco, mirror_lms, code_start);
    for (int k = 0; k < lanes; k++)
      for (int t = 0; t < model.segment; t++) begin
        int word;
        word = 48 * int'(mirror_control[5:4]) + (narrow_mode ? 16 : 0) + t;
        if (coef_known[k][word])
          model.set_tap(k * model.segment + t, coef_mirror[k][word]);
        else
          model.taps_known = 1'b0;
      end
    if (loose_epochs)
      model.taps_known = 1'b0;
    datapath_narrow    = narrow_mode;
    epoch_source       = narrow_mode ? SOURCE_B : SOURCE_A;
    model_active       = 1'b1;
    contaminated_word  = -1;
    epoch_vector       = 1'b0;
    epoch_tune_unknown = loose_epochs;
    last_output_edge   = -1;
    epoch_outputs      = 0;
    tune_expected      = code_start;
    tune_allowed.delete();
    check_state        = CHECK_RUN;
    restart_count++;
    step($sformatf("epoch from word 0 at edge %0d, %s, first output due at edge %0d, taps %s", t0,
                   narrow_mode ? "narrow" : "wide", t0 + model.output_last_word(model.first_output) + 21 + model.segment,
                   model.taps_known ? "known" : "unknown"));
  endfunction

  // A restart of unknown timing follows; the old epoch may still give outputs
  function void expect_restart(bit narrow_mode);
    pending_restart = 1'b1;
    pending_narrow  = narrow_mode;
    pending_edge    = edge_count;
    if (check_state == CHECK_RUN)
      check_state = CHECK_TAIL;
    else if (check_state == CHECK_QUIET)
      check_state = CHECK_FLUSHED;
  endfunction

  // The datapath is to be held in restart (CONTROL.run cleared)
  function void expect_hold();
    pending_restart = 1'b0;
    pending_edge    = edge_count;
    if (check_state == CHECK_RUN)
      check_state = CHECK_TAIL;
  endfunction

  function void end_epoch();
    model_active = 1'b0;
    if (model.tune_edge.size() > 0)
      foreach (model.tune_value[k])
        tune_allowed.push_back(model.tune_value[k]);
    check_state = pending_restart ? CHECK_FLUSHED : CHECK_QUIET;
  endfunction

  function bit tune_in_allowed(bit [31:0] value);
    foreach (tune_allowed[k])
      if (tune_allowed[k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function void check_edge(longint e);
    int slot;
    slot = int'(e % LOG);
    if (check_state == CHECK_OFF)
      return;
    if (check_state == CHECK_RESET && e > reset_edge + 4)
      model_active = 1'b0;

    // words
    if (model_active && e >= model.start_edge) begin
      if ((log_source[slot] & epoch_source) == 0) begin
        if (contaminated_word < 0)
          contaminated_word = e - model.start_edge;
        if (check_state == CHECK_RUN)
          fail($sformatf("dsp_clk edge %0d came from source %0d while the datapath runs on source %0d and no switch was requested",
                         e, log_source[slot], epoch_source));
      end
      model.push_word(log_word[slot]);
    end

    check_output(e);
    check_tune(e, log_tune[slot]);

    if (bb_changed_edge == e && !log_valid[slot] && check_state == CHECK_RUN && e > model.start_edge)
      fail($sformatf("bb_i or bb_q changed at edge %0d without bb_valid", e));
  endfunction

  function void check_output(longint e);
    int        slot;
    bit        valid;
    bit        due;
    bit [31:0] expected;
    longint    m;
    slot  = int'(e % LOG);
    valid = log_valid[slot];
    while (model_active && model.output_edge.size() > 0 && model.output_edge[0] < e) begin
      fail($sformatf("bench error: output %0d of edge %0d was skipped", model.output_number[0], model.output_edge[0]));
      void'(model.output_edge.pop_front());
      void'(model.output_number.pop_front());
      void'(model.output_value.pop_front());
    end
    due = model_active && model.output_edge.size() > 0 && model.output_edge[0] == e;
    if (due) begin
      expected = model.output_value.pop_front();
      m        = model.output_number.pop_front();
      void'(model.output_edge.pop_front());
      if (valid)
        compare_output(e, m, expected);
      else if (check_state == CHECK_TAIL)
        end_epoch();
      else if (check_state == CHECK_RESET)
        model_active = 1'b0;
      else
        fail($sformatf("output %0d (output %0d of the epoch) missing: bb_valid low at edge %0d", m, m - model.first_output, e));
    end
    else if (valid) begin
      if (check_state == CHECK_FLUSHED)
        infer_epoch(e);
      else if (check_state == CHECK_RESET && tune_unknown && e <= reset_edge + 4)
        ;
      else
        fail($sformatf("bb_valid high at edge %0d where no output is due (state %0d, data %h)", e, check_state, log_data[slot]));
    end
  endfunction

  function void compare_output(longint e, longint m, bit [31:0] expected);
    bit [31:0] seen;
    longint    q;
    longint    window_end;
    longint    change;
    int        half;
    seen = log_data[e % LOG];
    q    = m - model.first_output;
    if (contaminated_word >= 0 && model.output_last_word(m) >= contaminated_word)
      fail($sformatf("output %0d at edge %0d uses word %0d, which came at another rate", m, e, contaminated_word));
    if (epoch_vector && q < vector_outputs) begin
      if (model.taps_known && expected != vec_expect[q][31:0] && !reference_reported) begin
        reference_reported = 1'b1;
        fail($sformatf("bench reference disagrees with expect.hex at output %0d: %h against %h", q, expected, vec_expect[q][31:0]));
      end
      if (seen != vec_expect[q][31:0])
        fail($sformatf("output %0d at edge %0d is %h, expected %h (expect.hex)", q, e, seen, vec_expect[q][31:0]));
      vector_seen++;
    end
    else if (model.taps_known && seen != expected)
      fail($sformatf("output %0d of the epoch at edge %0d is %h, expected %h", q, e, seen, expected));
    if (model.taps_known || (epoch_vector && q < vector_outputs))
      outputs_compared++;
    else
      outputs_timed++;

    // interval and count
    if (last_output_edge >= 0 && e - last_output_edge > max_interval)
      max_interval = e - last_output_edge;
    last_output_edge = e;
    epoch_outputs++;

    // tuning latency, with the window end placed from output me
    half = model.window / 2;
    if ((m + 1) % half == 0 && !epoch_tune_unknown) begin
      window_end = e - model.segment - 6;
      change     = -1;
      for (longint x = window_end + 1; x <= window_end + 7 && change < 0; x++)
        if (log_tune[x % LOG] != log_tune[(x - 1) % LOG])
          change = x;
      if (change >= 0) begin
        if (int'(change - window_end) > max_tune_latency)
          max_tune_latency = int'(change - window_end);
      end
      else if (window_changed[((m + 1) / half - 1) % 64])
        fail($sformatf("mod_tune did not change within 7 cycles of the window end at edge %0d", window_end));
    end
  endfunction

  function void infer_epoch(longint e);
    int     rate;
    int     segment;
    longint t0;
    rate    = pending_narrow ? 16 : 8;
    segment = pending_narrow ? 32 : 16;
    t0      = e - (longint'(rate) * lanes * segment - 1) - 21 - segment;
    if (t0 <= pending_edge)
      fail($sformatf("first valid output at edge %0d puts word 0 at edge %0d, before the request at edge %0d", e, t0, pending_edge));
    for (longint x = t0; x <= e; x++)
      if ((log_source[x % LOG] & (pending_narrow ? SOURCE_B : SOURCE_A)) == 0) begin
        fail($sformatf("the restart used word %0d at edge %0d from source %0d: the output of edge %0d mixes rates",
                       x - t0, x, log_source[x % LOG], e));
        break;
      end
    if (switch_edge >= 0) begin
      if (e - switch_edge > max_recovery)
        max_recovery = e - switch_edge;
      if (e - switch_edge > 4096)
        fail($sformatf("first valid output %0d cycles after the select write", e - switch_edge));
      switch_edge = -1;
    end
    pending_restart = 1'b0;
    if (!tune_in_allowed(log_tune[t0 % LOG]) && log_tune[t0 % LOG] != tune_expected)
      fail($sformatf("mod_tune at the restart is %h, expected %h", log_tune[t0 % LOG], tune_expected));
    start_epoch(t0, pending_narrow, log_tune[t0 % LOG]);
    for (longint x = t0; x < e; x++) begin
      model.push_word(log_word[x % LOG]);
      check_tune(x, log_tune[x % LOG]);
    end
    model.push_word(log_word[e % LOG]);
    check_output(e);
  endfunction

  function void check_tune(longint e, bit [31:0] seen);
    bit strict;
    while (model_active && model.tune_edge.size() > 0 && model.tune_edge[0] <= e) begin
      bit [31:0] value;
      longint    j;
      value = model.tune_value.pop_front();
      j     = model.tune_window.pop_front();
      void'(model.tune_edge.pop_front());
      if (epoch_vector && j < vector_windows) begin
        if (value != vec_tune[j][31:0] && !reference_reported) begin
          reference_reported = 1'b1;
          fail($sformatf("bench reference disagrees with tune.hex at window %0d: %h against %h", j, value, vec_tune[j][31:0]));
        end
        value = vec_tune[j][31:0];
      end
      window_changed[j % 64] = value != tune_expected;
      if (check_state == CHECK_RUN)
        tune_expected = value;
      else
        tune_allowed.push_back(value);
    end
    if (epoch_tune_unknown)
      return;
    if (check_state == CHECK_RESET) begin
      if (e <= reset_edge + 4) begin
        if (tune_unknown || seen == tune_expected || seen == TUNE_RESET || tune_in_allowed(seen))
          tune_expected = seen;
        else
          fail($sformatf("mod_tune at edge %0d is %h during the dsp reset", e, seen));
      end
      else if (seen != TUNE_RESET) begin
        fail($sformatf("mod_tune at edge %0d is %h, %0d cycles after the dsp reset, expected %h", e, seen, e - reset_edge, TUNE_RESET));
        tune_expected = seen;
      end
      else
        tune_expected = seen;
      return;
    end
    strict = check_state == CHECK_RUN || check_state == CHECK_QUIET;
    if (seen == tune_expected)
      return;
    if (tune_override && seen == tune_override_value) begin
      tune_expected = seen;
      return;
    end
    if (!strict && tune_in_allowed(seen)) begin
      tune_expected = seen;
      return;
    end
    fail($sformatf("mod_tune at edge %0d is %h, expected %h", e, seen, tune_expected));
    tune_expected = seen;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  real dsp_period = 13.333;

  task automatic dsp_reset_assert_job();
    @(posedge bb_clk);
    #(0.4 * dsp_period);
    reset_edge = edge_count;
    if (check_state != CHECK_OFF)
      check_state = CHECK_RESET;
    pending_restart = 1'b0;
    dsp_rst_n       = 1'b0;
  endtask

  // Releases mid-cycle, so that edge r is the next rising edge
  task automatic dsp_reset_release_job(input int cycles_low);
    longint t0;
    repeat (cycles_low)
      @(posedge bb_clk);
    #(0.4 * dsp_period);
    dsp_rst_n = 1'b1;
    t0        = edge_count + 1 + 2;
    mirror_dsp_reset();
    tune_override = 1'b0;
    tune_unknown  = 1'b0;
    if (check_state != CHECK_OFF) begin
      model_active = 1'b0;
      tune_allowed.delete();
      tune_expected = TUNE_RESET;
      start_epoch(t0, datapath_narrow, TUNE_RESET);
    end
    vector_start = t0;
  endtask

  task automatic dsp_reset_job(input int cycles_low = 8);
    dsp_reset_assert();
    dsp_reset_release(cycles_low);
  endtask

  // Asserts at once; callers place it within the ring_clk cycle
  task automatic ring_reset_assert();
    longint now_cycle;
    now_cycle  = ring_cycle;
    ring_rst_n = 1'b0;
    for (longint c = now_cycle - RING_LATENCY; c <= now_cycle; c++)
      if (c > 0 && in_status[c % RING_LOG] == BEAT_VALID)
        in_status[c % RING_LOG] = BEAT_LOST;
    ring_queue.delete();
  endtask

  // A scan shift moves the ring node's registers too, so the beats already in
  // flight come out undefined
  task automatic ring_blind_now();
    ring_blind = 1'b1;
    for (longint c = ring_cycle - RING_LATENCY; c <= ring_cycle; c++)
      if (c > 0 && in_status[c % RING_LOG] == BEAT_VALID)
        in_status[c % RING_LOG] = BEAT_UNCERTAIN;
  endtask

  task automatic ring_reset_release(input int cycles_low);
    repeat (cycles_low)
      @(posedge ring_clk);
    #(30.0);
    ring_rst_n         = 1'b1;
    ring_release_cycle = ring_cycle;
    mirror_rate        = 1'b0;
    last_node_cycle    = ring_cycle;
  endtask

  task automatic ring_reset_job(input int cycles_low = 3);
    ring_align();
    #(29.0);
    ring_reset_assert();
    ring_reset_release(cycles_low);
  endtask

  // Both resets from power-up, then the datapath runs from a known word 0
  task automatic init_block();
    dsp_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(posedge ring_clk);
    #(30.0);
    ring_rst_n         = 1'b1;
    ring_release_cycle = ring_cycle;
    ring_blind         = 1'b0;
    wait_dsp_edges(24, "dsp_clk does not run after the ring reset");
    dsp_reset_release(8);
    clock_checks = 1'b1;
    pin_checks   = 1'b1;
    find_lanes();
    reset_from_unknown();
  endtask

  // A missing lane is unmapped, so its plan words read 0
  task automatic find_lanes();
    bit [31:0] data;
    lanes = 2;
    do begin
      reg_write(coef_address(lanes, 191), 32'h00A5_C396 ^ lanes);
      reg_read(coef_address(lanes, 191), data);
      if (data == (32'h00A5_C396 ^ lanes))
        lanes++;
      else if (data != 32'h0)
        fail($sformatf("plan word of lane %0d reads %h, neither the written value nor 0", lanes, data));
    end while (data == (32'h00A5_C396 ^ (lanes - 1)) && lanes < MAX_LANES);
    step($sformatf("%0d lanes", lanes));
    if (lanes < 3)
      fail($sformatf("only %0d lanes answer", lanes));
    if (vector_lanes != 0 && vector_lanes != lanes)
      fail($sformatf("the design has %0d lanes, the vectors %0d", lanes, vector_lanes));
  endtask

  // A dsp reset from a state that the checker does not know
  task automatic reset_from_unknown();
    dsp_reset_assert();
    model_active  = 1'b0;
    tune_unknown  = 1'b1;
    tune_expected = mod_tune;
    tune_allowed.delete();
    check_state   = CHECK_RESET;
    dsp_reset_release(8);
  endtask

  task automatic wait_dsp_edges_job(input int count, input string message);
    longint  target;
    realtime limit_time;
    target     = edge_count + count;
    limit_time = $realtime + count * 200.0 + 2000.0;
    while (edge_count < target && $realtime < limit_time)
      #(10.0);
    if (edge_count < target)
      fail(message);
  endtask

  task automatic wait_edge_job(input longint target);
    realtime limit_time;
    limit_time = $realtime + (target - edge_count) * 40.0 + 5000.0;
    while (edge_count < target && $realtime < limit_time)
      #(5.0);
    if (edge_count < target)
      fail($sformatf("dsp_clk stopped while waiting for edge %0d", target));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  // Waits until the epoch runs and holds its first outputs
  task automatic wait_outputs_job(input int count, input int limit_edges = 8000);
    longint limit_edge;
    limit_edge = edge_count + limit_edges;
    while (!(check_state == CHECK_RUN && epoch_outputs >= count) && edge_count < limit_edge)
      wait_dsp_edges(1, "dsp_clk stopped while waiting for outputs");
    if (!(check_state == CHECK_RUN && epoch_outputs >= count))
      fail($sformatf("no %0d outputs within %0d cycles (state %0d)", count, limit_edges, check_state));
  endtask

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Each gate's enable is sampled at the falling edge of dsp_clk, where it
  // holds the value that the cell latches for the next rising edge.
  //
  // The reset reaches an enable through the two synchronizer stages of
  // dsp_rst_n and at most one enable register, so the enable follows the port
  // two or three edges late. A gate must be open when the port was sampled
  // low at both the second and the third rising edge back, and may be open
  // while it was low at any of the last four.
  //
  // A ring access has its effect between frame cycle 4 and the frame's return,
  // unless dsp_clk stops. Its last steps can then still follow the return, so
  // the gates it concerns may stay open for GATE_TAIL more edges: two
  // synchronizer stages for commit or request, one edge for the dsp side to
  // act, one for the enable register, three for the bank access and its read
  // data (or for the lane flush after run falls), and one for a return that
  // falls on a dsp_clk edge.
  localparam byte GATE_NONE    = 0;
  localparam byte GATE_CONTROL = 1;
  localparam byte GATE_TUNE    = 2;
  localparam byte GATE_BANK    = 3;
  localparam int  GATE_TAIL    = 8;

  byte      gate_frame_kind    [FRAMES];
  int       gate_frame_lane    [FRAMES];
  bit       gate_frame_run     [FRAMES];
  bit       gate_frame_reset   [FRAMES];
  bit       gate_frame_changed [FRAMES];
  bit       gate_frame_opened  [FRAMES];
  bit       gate_frame_needed  [FRAMES];
  int       gate_frame_tail    [FRAMES];
  int       gate_frames [$];
  bit [7:0] reset_history      = 8'h00;
  bit [7:0] scan_history       = 8'hFF;
  bit       gates_known        = 1'b0;
  bit       run_known          = 1'b0;
  bit       run_expected       = 1'b1;
  longint   gate_open_checks   = 0;
  longint   gate_closed_checks = 0;

  function void gate_frame_queued(int id, bit [15:0] header, bit [15:0] address, bit [31:0] data);
    byte kind;
    kind = GATE_NONE;
    if (header[15:12] == 4'hD && (header[11:10] == 2'd1 || header[11:10] == 2'd2) && !header[9]) begin
      if (header[11:10] == 2'd2 && address == CONTROL_ADDRESS)
        kind = GATE_CONTROL;
      else if (header[11:10] == 2'd2 && address == TUNE_ADDRESS)
        kind = GATE_TUNE;
      else if (address[15:11] == 5'b00010 && address[10:8] < MAX_LANES)
        kind = GATE_BANK;
    end
    if (kind == GATE_NONE)
      return;
    gate_frame_kind[id]    = kind;
    gate_frame_lane[id]    = int'(address[10:8]);
    gate_frame_run[id]     = data[0];
    gate_frame_reset[id]   = 1'b0;
    gate_frame_changed[id] = 1'b0;
    gate_frame_opened[id]  = 1'b0;
    // a page word write has no effect and needs no bank access
    gate_frame_needed[id]  = kind == GATE_BANK && !(header[11:10] == 2'd2 && address[7:0] >= 8'd192);
    gate_frame_tail[id]    = -1;
    gate_frames.push_back(id);
  endfunction

  // A dsp reset after the request clears the write or stops it, and the
  // bench cannot tell which came first.
  always @(posedge bb_clk) begin
    reset_history = {reset_history[6:0], !dsp_rst_n};
    scan_history  = {scan_history[6:0], scan_mode};
    if (!dsp_rst_n)
      foreach (gate_frames[i])
        if (frame_cycle[gate_frames[i]] >= 0 && ring_cycle >= frame_cycle[gate_frames[i]] + 5)
          gate_frame_reset[gate_frames[i]] = 1'b1;
  end

  // CONTROL.run as the returned frames set it
  function void gate_frame_returned(int id);
    bit old_known;
    bit old_run;
    old_known = run_known;
    old_run   = run_expected;
    if (frame_state[id] != FRAME_SERVED)
      run_known = 1'b0;
    else if (frame_accepted[id]) begin
      if (gate_frame_reset[id])
        run_known = 1'b0;
      else begin
        run_known    = 1'b1;
        run_expected = gate_frame_run[id];
      end
    end
    gate_frame_changed[id] = !old_known || !run_known || old_run != run_expected;
  endfunction

  always @(negedge bb_clk)
    check_gates();

  function void check_gates();
    bit  reset_must;
    bit  reset_may;
    bit  run_busy;
    bit  lms_busy;
    bit  lane_busy [8];
    bit  must_open;
    bit  must_close;
    int  id;
    byte kind;

    // known once a dsp reset has acted outside scan mode
    if (scan_history[3:0] != 4'h0)
      gates_known = 1'b0;
    else if (reset_history[2:1] == 2'b11) begin
      gates_known  = 1'b1;
      run_known    = 1'b1;
      run_expected = 1'b1;
    end
    reset_must = reset_history[2:1] == 2'b11;
    reset_may  = reset_history[3:0] != 4'h0;

    // frames in flight or in their tail
    run_busy  = 1'b0;
    lms_busy  = 1'b0;
    lane_busy = '{default: 1'b0};
    for (int i = gate_frames.size() - 1; i >= 0; i--) begin
      id   = gate_frames[i];
      kind = gate_frame_kind[id];
      if (gate_frame_tail[id] < 0 && frame_state[id] != FRAME_WAITING) begin
        gate_frame_tail[id] = GATE_TAIL;
        if (kind == GATE_CONTROL)
          gate_frame_returned(id);
      end
      if (gate_frame_tail[id] == 0) begin
        if (gate_frame_needed[id] && gates_known && frame_state[id] == FRAME_SERVED && frame_accepted[id]
            && clock_gate_probes::present[gate_frame_lane[id]] && !gate_frame_opened[id])
          fail($sformatf("lane %0d clock gate stayed closed through an accepted ring access to its bank (frame %0d)",
                         gate_frame_lane[id], id));
        gate_frames.delete(i);
        continue;
      end
      if (gate_frame_tail[id] > 0)
        gate_frame_tail[id]--;
      case (kind)
        GATE_CONTROL:
          if (gate_frame_tail[id] < 0 ? !run_known || gate_frame_run[id] != run_expected : gate_frame_changed[id])
            run_busy = 1'b1;
        GATE_TUNE:
          lms_busy = 1'b1;
        default: begin
          lane_busy[gate_frame_lane[id]] = 1'b1;
          if (clock_gate_probes::enable[gate_frame_lane[id]])
            gate_frame_opened[id] = 1'b1;
        end
      endcase
    end
    if (!gates_known)
      return;

    // open while the datapath runs or the reset acts, closed when nothing holds it open
    must_open  = reset_must || (run_known && run_expected && !run_busy);
    must_close = !reset_may && run_known && !run_expected && !run_busy;
    for (int k = 0; k < 8; k++) begin
      bit enabled;
      bit closed;
      if (!clock_gate_probes::present[k])
        continue;
      enabled = clock_gate_probes::enable[k];
      closed  = must_close && (k == clock_gate_probes::LMS ? !lms_busy : !lane_busy[k]);
      if (must_open) begin
        gate_open_checks++;
        if (!enabled)
          fail($sformatf("%s clock gate closed for edge %0d while %s", gate_name(k), edge_count + 1,
                         reset_must ? "the dsp reset is asserted" : "CONTROL.run is set"));
      end
      else if (closed) begin
        gate_closed_checks++;
        if (enabled)
          fail($sformatf("%s clock gate open for edge %0d with CONTROL.run clear, no dsp reset and no ring access that needs it",
                         gate_name(k), edge_count + 1));
      end
    end
  endfunction

  function automatic string gate_name(int k);
    return k == clock_gate_probes::LMS ? "LMS" : $sformatf("lane %0d", k);
  endfunction

  // The gate check names the number of cells it binds probes into
  int gate_probes = 0;

  function void report_gates();
    if (clock_gate_probes::cells == 0 && gate_probes == 0) begin
      note("the clock gates are not probed in this build, so their rule was not checked");
      return;
    end
    if (clock_gate_probes::cells != gate_probes)
      fail($sformatf("%0d clock gate cells probed, expected %0d", clock_gate_probes::cells, gate_probes));
    if (clock_gate_probes::stray != "")
      fail($sformatf("clock gate cell %s is neither a lane gate nor the LMS gate", clock_gate_probes::stray));
    if (!clock_gate_probes::present[clock_gate_probes::LMS])
      fail("the LMS clock gate cell was not probed");
    for (int k = 0; k < lanes; k++)
      if (!clock_gate_probes::present[k])
        fail($sformatf("the lane %0d clock gate cell was not probed", k));
    note($sformatf("clock gates: %0d cells probed, %0d edges checked open, %0d checked closed",
                   clock_gate_probes::cells, gate_open_checks, gate_closed_checks));
  endfunction

  // ---------------------------------------------------------------------------
  // Register writes with their effect on the datapath
  // ---------------------------------------------------------------------------

  function automatic real frame_edges();
    return 30.0 * PERIOD_RING / dsp_period;
  endfunction

  // Waits until a frame can run with no window end, tap update or page swap inside it
  task automatic wait_mid_window_job();
    longint next_end;
    longint last_end;
    longint span;
    if (check_state != CHECK_RUN)
      return;
    while (ring_cycle + 1 < last_node_cycle + node_gap)
      ring_align();
    span = longint'(frame_edges()) + 40;
    forever begin
      next_end = model.window_end_edge(model.windows_done);
      last_end = model.windows_done > 0 ? model.window_end_edge(model.windows_done - 1) : model.start_edge;
      if (edge_count > last_end + 8 * model.segment + 120 && edge_count + span < next_end - 20)
        break;
      wait_dsp_edges(8, "dsp_clk stopped while waiting for the middle of a window");
      if (check_state != CHECK_RUN)
        break;
    end
  endtask

  task automatic write_control_job(input bit [31:0] value);
    bit restart;
    bit hold;
    restart = value[0] && (value[8] || !mirror_control[0] || value[5:4] != mirror_control[5:4]);
    hold    = !value[0] && mirror_control[0];
    if (restart)
      expect_restart(mirror_rate);
    else if (hold)
      expect_hold();
    else
      wait_mid_window();
    reg_write(CONTROL_ADDRESS, value);
    if (!restart && !hold && check_state == CHECK_RUN) begin
      model.tune_enable  = value[1];
      model.adapt_enable = value[2];
    end
  endtask

  task automatic write_tune_code_job(input bit [31:0] value);
    bit        accepted;
    bit [31:0] unused;
    wait_mid_window();
    tune_override       = 1'b1;
    tune_override_value = value;
    node_access(1'b1, TUNE_ADDRESS, value, accepted, unused);
    wait_dsp_edges(4, "dsp_clk stopped after a TUNE_CODE write");
    tune_override = 1'b0;
    if (!accepted)
      fail("TUNE_CODE write not accepted");
    else begin
      if (tune_expected != value)
        fail($sformatf("mod_tune is %h after an accepted TUNE_CODE write of %h", tune_expected, value));
      tune_expected = value;
      if (model_active)
        model.code = value;
    end
  endtask

  task automatic write_rate_job(input bit narrow_mode);
    if (narrow_mode != mirror_rate && mirror_control[0])
      expect_restart(narrow_mode);
    switch_edge = edge_count;
    reg_write(RATE_ADDRESS, {31'h0, narrow_mode});
  endtask

  // Polls MUX_STATUS until the switch is complete
  task automatic wait_switch_job(input bit [3:0] expected, input int limit_frames = 12);
    bit [31:0] status;
    int        frames;
    frames = 0;
    do begin
      reg_read(MUX_ADDRESS, status);
      frames++;
    end while (status[2:0] != expected[2:0] && frames < limit_frames);
    if (status[3:0] != expected)
      fail($sformatf("MUX_STATUS reads %h after the switch, expected %h", status, expected));
    dsp_period = expected[1] ? period_b : period_a;
  endtask

  // Reads STATUS, TUNE_CODE and NTF_ERROR in the middle of a window
  task automatic check_status_registers_job();
    bit [31:0] status;
    bit [31:0] expected;
    wait_mid_window();
    if (check_state != CHECK_RUN)
      return;
    expected = {16'h0, 8'(model.windows_done), 4'b0000, 1'b0, 1'(model.active_page), 1'b1, 1'(datapath_narrow)};
    reg_read(STATUS_ADDRESS, status);
    if (status[15:0] != expected[15:0])
      fail($sformatf("STATUS reads %h, expected %h (narrow, output valid, page %0d, window count %0d)",
                     status, expected, model.active_page, model.windows_done));
    if (epoch_tune_unknown)
      return;
    wait_mid_window();
    if (check_state != CHECK_RUN)
      return;
    reg_expect(TUNE_ADDRESS, model.code);
    if (model.windows_done == 0)
      return;
    wait_mid_window();
    if (check_state != CHECK_RUN)
      return;
    if (epoch_vector && model.windows_done - 1 < vector_windows)
      reg_expect(ERROR_ADDRESS, vec_error[model.windows_done - 1][31:0]);
    else
      reg_expect(ERROR_ADDRESS, model.ntf_error);
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient loads
  // ---------------------------------------------------------------------------

  task automatic load_plan_words_job(input int set, input int first, input int last, input bit from_vectors);
    bit [31:0] data;
    for (int k = 0; k < lanes; k++)
      for (int t = first; t <= last; t++) begin
        data = from_vectors ? vec_coef[192 * k + 48 * set + t][31:0] : {8'h00, 24'(next_random(random_test))};
        coef_write(k, 48 * set + t, data);
      end
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic print_figure(string name, real value);
    if (value == $floor(value))
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %0.3f", name, value);
  endtask

  // ---------------------------------------------------------------------------
  // Helper processes
  // ---------------------------------------------------------------------------

  // Each helper below runs in a process of its own, and a call only hands over
  // its arguments. Verilator would otherwise copy every helper into every
  // process that calls it, which makes the compiled processes too large.

  localparam int JOB_RING_WAIT                = 0;
  localparam int JOB_NODE_SEND                = 1;
  localparam int JOB_NODE_RESULT              = 2;
  localparam int JOB_DSP_RESET_ASSERT         = 3;
  localparam int JOB_DSP_RESET_RELEASE        = 4;
  localparam int JOB_DSP_RESET                = 5;
  localparam int JOB_RING_RESET               = 6;
  localparam int JOB_WAIT_DSP_EDGES           = 7;
  localparam int JOB_WAIT_EDGE                = 8;
  localparam int JOB_WAIT_OUTPUTS             = 9;
  localparam int JOB_WAIT_MID_WINDOW          = 10;
  localparam int JOB_WRITE_CONTROL            = 11;
  localparam int JOB_WRITE_TUNE_CODE          = 12;
  localparam int JOB_WRITE_RATE               = 13;
  localparam int JOB_WAIT_SWITCH              = 14;
  localparam int JOB_CHECK_STATUS_REGISTERS   = 15;
  localparam int JOB_LOAD_PLAN_WORDS          = 16;
  localparam int JOB_CHECK_DSP_REGISTERS      = 17;
  localparam int JOB_COEF_EXPECT              = 18;
  localparam int JOB_CHECK_RESET_VALUES       = 19;
  localparam int JOB_CHECK_PAGES              = 20;
  localparam int JOBS                         = 21;

  bit        job_request [JOBS] = '{default: 1'b0};
  bit        job_done    [JOBS] = '{default: 1'b0};
  longint    job_number  [JOBS][4];
  bit [31:0] job_result  [JOBS][2];
  string     job_text    [JOBS];

  // A wait on an array element would be evaluated at every time step, so the
  // processes wait on the two counters instead.
  int job_posted   = 0;
  int job_finished = 0;

  task automatic run_job(input int job);
    job_done[job]    = 1'b0;
    job_request[job] = 1'b1;
    job_posted++;
    while (!job_done[job])
      @(job_finished);
  endtask

  task automatic ring_wait(input int id);
    job_number[JOB_RING_WAIT][0] = longint'(id);
    run_job(JOB_RING_WAIT);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_RING_WAIT])
        @(job_posted);
      job_request[JOB_RING_WAIT] = 1'b0;
      ring_wait_job(int'(job_number[JOB_RING_WAIT][0]));
      job_done[JOB_RING_WAIT] = 1'b1;
      job_finished++;
    end
  end

  task automatic node_send(input bit write, input bit [15:0] address, input bit [31:0] data, output int id);
    job_number[JOB_NODE_SEND][0] = longint'(write);
    job_number[JOB_NODE_SEND][1] = longint'(address);
    job_number[JOB_NODE_SEND][2] = longint'(data);
    run_job(JOB_NODE_SEND);
    id = int'(job_result[JOB_NODE_SEND][0]);
  endtask

  initial begin
    int id;
    forever begin
      while (!job_request[JOB_NODE_SEND])
        @(job_posted);
      job_request[JOB_NODE_SEND] = 1'b0;
      node_send_job(1'(job_number[JOB_NODE_SEND][0]), 16'(job_number[JOB_NODE_SEND][1]), 32'(job_number[JOB_NODE_SEND][2]), id);
      job_result[JOB_NODE_SEND][0] = 32'(id);
      job_done[JOB_NODE_SEND] = 1'b1;
      job_finished++;
    end
  end

  task automatic node_result(input int id, input string what, output bit accepted, output bit [31:0] data);
    job_number[JOB_NODE_RESULT][0] = longint'(id);
    job_text[JOB_NODE_RESULT] = what;
    run_job(JOB_NODE_RESULT);
    accepted = job_result[JOB_NODE_RESULT][0];
    data = job_result[JOB_NODE_RESULT][1];
  endtask

  initial begin
    bit accepted;
    bit [31:0] data;
    forever begin
      while (!job_request[JOB_NODE_RESULT])
        @(job_posted);
      job_request[JOB_NODE_RESULT] = 1'b0;
      node_result_job(int'(job_number[JOB_NODE_RESULT][0]), job_text[JOB_NODE_RESULT], accepted, data);
      job_result[JOB_NODE_RESULT][0] = 32'(accepted);
      job_result[JOB_NODE_RESULT][1] = 32'(data);
      job_done[JOB_NODE_RESULT] = 1'b1;
      job_finished++;
    end
  end

  task automatic dsp_reset_assert();
    run_job(JOB_DSP_RESET_ASSERT);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_DSP_RESET_ASSERT])
        @(job_posted);
      job_request[JOB_DSP_RESET_ASSERT] = 1'b0;
      dsp_reset_assert_job();
      job_done[JOB_DSP_RESET_ASSERT] = 1'b1;
      job_finished++;
    end
  end

  task automatic dsp_reset_release(input int cycles_low);
    job_number[JOB_DSP_RESET_RELEASE][0] = longint'(cycles_low);
    run_job(JOB_DSP_RESET_RELEASE);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_DSP_RESET_RELEASE])
        @(job_posted);
      job_request[JOB_DSP_RESET_RELEASE] = 1'b0;
      dsp_reset_release_job(int'(job_number[JOB_DSP_RESET_RELEASE][0]));
      job_done[JOB_DSP_RESET_RELEASE] = 1'b1;
      job_finished++;
    end
  end

  task automatic dsp_reset(input int cycles_low = 8);
    job_number[JOB_DSP_RESET][0] = longint'(cycles_low);
    run_job(JOB_DSP_RESET);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_DSP_RESET])
        @(job_posted);
      job_request[JOB_DSP_RESET] = 1'b0;
      dsp_reset_job(int'(job_number[JOB_DSP_RESET][0]));
      job_done[JOB_DSP_RESET] = 1'b1;
      job_finished++;
    end
  end

  task automatic ring_reset(input int cycles_low = 3);
    job_number[JOB_RING_RESET][0] = longint'(cycles_low);
    run_job(JOB_RING_RESET);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_RING_RESET])
        @(job_posted);
      job_request[JOB_RING_RESET] = 1'b0;
      ring_reset_job(int'(job_number[JOB_RING_RESET][0]));
      job_done[JOB_RING_RESET] = 1'b1;
      job_finished++;
    end
  end

  task automatic wait_dsp_edges(input int count, input string message);
    job_number[JOB_WAIT_DSP_EDGES][0] = longint'(count);
    job_text[JOB_WAIT_DSP_EDGES] = message;
    run_job(JOB_WAIT_DSP_EDGES);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WAIT_DSP_EDGES])
        @(job_posted);
      job_request[JOB_WAIT_DSP_EDGES] = 1'b0;
      wait_dsp_edges_job(int'(job_number[JOB_WAIT_DSP_EDGES][0]), job_text[JOB_WAIT_DSP_EDGES]);
      job_done[JOB_WAIT_DSP_EDGES] = 1'b1;
      job_finished++;
    end
  end

  task automatic wait_edge(input longint target);
    job_number[JOB_WAIT_EDGE][0] = longint'(target);
    run_job(JOB_WAIT_EDGE);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WAIT_EDGE])
        @(job_posted);
      job_request[JOB_WAIT_EDGE] = 1'b0;
      wait_edge_job(longint'(job_number[JOB_WAIT_EDGE][0]));
      job_done[JOB_WAIT_EDGE] = 1'b1;
      job_finished++;
    end
  end

  task automatic wait_outputs(input int count, input int limit_edges = 8000);
    job_number[JOB_WAIT_OUTPUTS][0] = longint'(count);
    job_number[JOB_WAIT_OUTPUTS][1] = longint'(limit_edges);
    run_job(JOB_WAIT_OUTPUTS);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WAIT_OUTPUTS])
        @(job_posted);
      job_request[JOB_WAIT_OUTPUTS] = 1'b0;
      wait_outputs_job(int'(job_number[JOB_WAIT_OUTPUTS][0]), int'(job_number[JOB_WAIT_OUTPUTS][1]));
      job_done[JOB_WAIT_OUTPUTS] = 1'b1;
      job_finished++;
    end
  end

  task automatic wait_mid_window();
    run_job(JOB_WAIT_MID_WINDOW);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WAIT_MID_WINDOW])
        @(job_posted);
      job_request[JOB_WAIT_MID_WINDOW] = 1'b0;
      wait_mid_window_job();
      job_done[JOB_WAIT_MID_WINDOW] = 1'b1;
      job_finished++;
    end
  end

  task automatic write_control(input bit [31:0] value);
    job_number[JOB_WRITE_CONTROL][0] = longint'(value);
    run_job(JOB_WRITE_CONTROL);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WRITE_CONTROL])
        @(job_posted);
      job_request[JOB_WRITE_CONTROL] = 1'b0;
      write_control_job(32'(job_number[JOB_WRITE_CONTROL][0]));
      job_done[JOB_WRITE_CONTROL] = 1'b1;
      job_finished++;
    end
  end

  task automatic write_tune_code(input bit [31:0] value);
    job_number[JOB_WRITE_TUNE_CODE][0] = longint'(value);
    run_job(JOB_WRITE_TUNE_CODE);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WRITE_TUNE_CODE])
        @(job_posted);
      job_request[JOB_WRITE_TUNE_CODE] = 1'b0;
      write_tune_code_job(32'(job_number[JOB_WRITE_TUNE_CODE][0]));
      job_done[JOB_WRITE_TUNE_CODE] = 1'b1;
      job_finished++;
    end
  end

  task automatic write_rate(input bit narrow_mode);
    job_number[JOB_WRITE_RATE][0] = longint'(narrow_mode);
    run_job(JOB_WRITE_RATE);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WRITE_RATE])
        @(job_posted);
      job_request[JOB_WRITE_RATE] = 1'b0;
      write_rate_job(1'(job_number[JOB_WRITE_RATE][0]));
      job_done[JOB_WRITE_RATE] = 1'b1;
      job_finished++;
    end
  end

  task automatic wait_switch(input bit [3:0] expected, input int limit_frames = 12);
    job_number[JOB_WAIT_SWITCH][0] = longint'(expected);
    job_number[JOB_WAIT_SWITCH][1] = longint'(limit_frames);
    run_job(JOB_WAIT_SWITCH);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_WAIT_SWITCH])
        @(job_posted);
      job_request[JOB_WAIT_SWITCH] = 1'b0;
      wait_switch_job(4'(job_number[JOB_WAIT_SWITCH][0]), int'(job_number[JOB_WAIT_SWITCH][1]));
      job_done[JOB_WAIT_SWITCH] = 1'b1;
      job_finished++;
    end
  end

  task automatic check_status_registers();
    run_job(JOB_CHECK_STATUS_REGISTERS);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_CHECK_STATUS_REGISTERS])
        @(job_posted);
      job_request[JOB_CHECK_STATUS_REGISTERS] = 1'b0;
      check_status_registers_job();
      job_done[JOB_CHECK_STATUS_REGISTERS] = 1'b1;
      job_finished++;
    end
  end

  task automatic load_plan_words(input int set, input int first, input int last, input bit from_vectors);
    job_number[JOB_LOAD_PLAN_WORDS][0] = longint'(set);
    job_number[JOB_LOAD_PLAN_WORDS][1] = longint'(first);
    job_number[JOB_LOAD_PLAN_WORDS][2] = longint'(last);
    job_number[JOB_LOAD_PLAN_WORDS][3] = longint'(from_vectors);
    run_job(JOB_LOAD_PLAN_WORDS);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_LOAD_PLAN_WORDS])
        @(job_posted);
      job_request[JOB_LOAD_PLAN_WORDS] = 1'b0;
      load_plan_words_job(int'(job_number[JOB_LOAD_PLAN_WORDS][0]), int'(job_number[JOB_LOAD_PLAN_WORDS][1]), int'(job_number[JOB_LOAD_PLAN_WORDS][2]), 1'(job_number[JOB_LOAD_PLAN_WORDS][3]));
      job_done[JOB_LOAD_PLAN_WORDS] = 1'b1;
      job_finished++;
    end
  end

  task automatic check_dsp_registers();
    run_job(JOB_CHECK_DSP_REGISTERS);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_CHECK_DSP_REGISTERS])
        @(job_posted);
      job_request[JOB_CHECK_DSP_REGISTERS] = 1'b0;
      check_dsp_registers_job();
      job_done[JOB_CHECK_DSP_REGISTERS] = 1'b1;
      job_finished++;
    end
  end

  task automatic coef_expect(input int lane, input int word);
    job_number[JOB_COEF_EXPECT][0] = longint'(lane);
    job_number[JOB_COEF_EXPECT][1] = longint'(word);
    run_job(JOB_COEF_EXPECT);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_COEF_EXPECT])
        @(job_posted);
      job_request[JOB_COEF_EXPECT] = 1'b0;
      coef_expect_job(int'(job_number[JOB_COEF_EXPECT][0]), int'(job_number[JOB_COEF_EXPECT][1]));
      job_done[JOB_COEF_EXPECT] = 1'b1;
      job_finished++;
    end
  end

  task automatic check_reset_values();
    run_job(JOB_CHECK_RESET_VALUES);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_CHECK_RESET_VALUES])
        @(job_posted);
      job_request[JOB_CHECK_RESET_VALUES] = 1'b0;
      check_reset_values_job();
      job_done[JOB_CHECK_RESET_VALUES] = 1'b1;
      job_finished++;
    end
  end

  task automatic check_pages(input bit with_status);
    job_number[JOB_CHECK_PAGES][0] = longint'(with_status);
    run_job(JOB_CHECK_PAGES);
  endtask

  initial begin
    forever begin
      while (!job_request[JOB_CHECK_PAGES])
        @(job_posted);
      job_request[JOB_CHECK_PAGES] = 1'b0;
      check_pages_job(1'(job_number[JOB_CHECK_PAGES][0]));
      job_done[JOB_CHECK_PAGES] = 1'b1;
      job_finished++;
    end
  end

  `include "mondego_dec_tests.svh"

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  real watchdog_us = 4000.0;
  bit  settled     = 1'b0;

  initial begin
    real period_arg;
    model = new();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed_value))
      ;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("gate_probes=%d", gate_probes))
      ;
    if ($value$plusargs("period_ns=%f", period_arg))
      period_a = period_arg;
    random_words ^= seed_value * 32'h9E37_79B9;
    random_ring  ^= seed_value * 32'h85EB_CA6B;
    random_test  ^= seed_value * 32'hC2B2_AE35;
    for (int k = 0; k < 8; k++)
      void'(next_random(random_test));
    offset_b   = pick(0, 16000) / 1000.0;
    dsp_period = period_a;
    note($sformatf("test %s, seed %0d, clk_a period %0.3f ns", test_name, seed_value, period_a));
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    settled = 1'b1;
  end

  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us (checker state %0d, last dsp_clk source %0d, last edge at %0.3f ns)",
                   test_name, watchdog_us, check_state, last_source, bb_rise));
    finish_run();
  end
endmodule
