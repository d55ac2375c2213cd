// =============================================================================
// mondego_dec_tests.svh : test sequences of the mondego_dec testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Long tests run in parts, each in a process of its own
  int  part_running = 0;
  bit  part_done    = 1'b0;

  task automatic run_part(input int number);
    part_done    = 1'b0;
    part_running = number;
    while (!part_done)
      @(part_done);
    part_running = 0;
  endtask

  bit [31:0] tune_value;
  bit [15:0] unmapped [12] = '{16'h0007, 16'h0008, 16'h00FF, 16'h0102, 16'h01FF, 16'h0800,
                               16'h0FFF, 16'h1400, 16'h1FFF, 16'h2000, 16'h8001, 16'hFFFF};

  function automatic bit [15:0] other_header(bit [3:0] node, bit [1:0] command, bit served, bit accepted);
    return {node, command, served, accepted, 8'(next_random(random_test))};
  endfunction

  // Queues a frame to this node at once, ignoring the gap rule
  task automatic node_send_now(input bit write, input bit [15:0] address, input bit [31:0] data, output int id);
    ring_send(node_header(write), address, data[31:16], data[15:0], id);
    last_node_cycle = ring_cycle;
    frames_to_node++;
  endtask

  task automatic wait_frame_started(input int id);
    while (frame_cycle[id] < 0)
      #(5.0);
  endtask

  // Returns within ring cycle c, 1 ns after its edge or later
  task automatic wait_cycle(input longint c);
    while (ring_cycle < c)
      ring_align();
  endtask

  realtime ring_edge_time = 0.0;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  function automatic realtime cycle_time(longint c);
    return ring_edge_time + real'(c - ring_cycle) * PERIOD_RING;
  endfunction

  task automatic check_reset_values_job();
    bit [31:0] status;
    reg_expect(ERROR_ADDRESS, 32'h0);
    reg_expect(TUNE_ADDRESS, TUNE_RESET);
    reg_read(STATUS_ADDRESS, status);
    if (status[0] != datapath_narrow || status[2] != 1'b0 || status[15:8] != 8'h00)
      fail($sformatf("STATUS reads %h after a dsp reset, expected narrow %0d, page 0, window count 0", status, datapath_narrow));
    reg_expect(CONTROL_ADDRESS, CONTROL_RESET);
    reg_expect(NCO_ADDRESS, NCO_RESET);
    reg_expect(LMS_ADDRESS, LMS_RESET);
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_expect(RATE_ADDRESS, 32'h0);
    reg_expect(MUX_ADDRESS, 32'h1);
  endtask

  // Random activity on every input ahead of the first reset
  task automatic random_start();
    int id;
    ring_blind = 1'b1;
    repeat (pick(8, 20)) begin
      #(pick(20, 200) * 1.0);
      scan_en   = 1'(pick(0, 1));
      dsp_rst_n = 1'(pick(0, 1));
      if (pick(0, 3) == 0)
        ring_send(16'(next_random(random_test)), 16'(next_random(random_test)), 16'(next_random(random_test)),
                  16'(next_random(random_test)), id);
    end
    scan_en = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // wide: sustained workload against the wide vectors
  // ---------------------------------------------------------------------------

  task automatic test_wide();
    longint last_edge;
    longint outputs_expected;
    longint windows_expected;
    longint checked_window;
    watchdog_us = 2500.0;
    load_vectors("wide");
    init_block();
    load_plan_words(0, 0, 47, 1'b1);

    step("vector epoch");
    word_source = WORDS_VECTOR;
    dsp_reset();
    epoch_vector     = 1'b1;
    vector_seen      = 0;
    max_interval     = 0;
    max_tune_latency = 0;
    print_figure("workload_start_ns", $floor($realtime));
    outputs_expected = vector_words >= 128 * lanes ? (vector_words - 128 * lanes) / 16 + 1 : 0;
    windows_expected = vector_words / (8 * 256);
    if (outputs_expected != vector_outputs)
      fail($sformatf("expect.hex holds %0d outputs, while %0d words give %0d", vector_outputs, vector_words, outputs_expected));
    if (windows_expected != vector_windows)
      fail($sformatf("tune.hex holds %0d windows, while %0d words give %0d", vector_windows, vector_words, windows_expected));
    last_edge = model.start_edge + model.output_last_word(model.first_output + vector_outputs - 1) + 21 + 16;

    step("register reads once per window");
    checked_window = -1;
    while (edge_count < last_edge + 4) begin
      if (model.windows_done != checked_window && model.windows_done > 0 && edge_count + 2200 < last_edge) begin
        checked_window = model.windows_done;
        check_status_registers();
      end
      else
        wait_dsp_edges(16, "dsp_clk stopped during the workload");
    end
    print_figure("workload_end_ns", $floor($realtime));

    if (vector_seen != vector_outputs)
      fail($sformatf("%0d of the %0d vector outputs were seen", vector_seen, vector_outputs));
    if (max_interval != 16)
      fail($sformatf("longest output interval %0d cycles, expected 16", max_interval));
    if (max_tune_latency == 0 && vector_windows > 0)
      fail("no change of the tuning code was seen");
    if (max_tune_latency > 7)
      fail($sformatf("tuning latency %0d cycles exceeds 7", max_tune_latency));
    print_figure("wide_cycles_per_output", max_interval);
    print_figure("tune_latency_cycles", max_tune_latency);
  endtask

  // ---------------------------------------------------------------------------
  // narrow: narrow vectors, then fast adaptation with large tap steps
  // ---------------------------------------------------------------------------

  task automatic test_narrow();
    longint last_edge;
    longint checked_window;
    longint narrow_interval;
    watchdog_us = 2500.0;
    load_vectors("narrow");
    init_block();
    write_rate(1'b1);
    wait_switch(4'b0010);
    wait_outputs(2, 6000);
    load_plan_words(0, 0, 47, 1'b1);

    step("vector epoch");
    word_source = WORDS_VECTOR;
    dsp_reset();
    epoch_vector     = 1'b1;
    vector_seen      = 0;
    max_interval     = 0;
    max_tune_latency = 0;
    last_edge = model.start_edge + model.output_last_word(model.first_output + vector_outputs - 1) + 21 + 32;
    if ((vector_words >= 512 * lanes ? (vector_words - 512 * lanes) / 32 + 1 : 0) != vector_outputs)
      fail($sformatf("expect.hex holds %0d outputs for %0d narrow words", vector_outputs, vector_words));
    checked_window = -1;
    while (edge_count < last_edge + 4) begin
      if (model.windows_done != checked_window && model.windows_done > 0 && edge_count + 2200 < last_edge) begin
        checked_window = model.windows_done;
        check_status_registers();
      end
      else
        wait_dsp_edges(16, "dsp_clk stopped during the narrow workload");
    end
    if (vector_seen != vector_outputs)
      fail($sformatf("%0d of the %0d vector outputs were seen", vector_seen, vector_outputs));
    if (max_interval != 32)
      fail($sformatf("longest output interval %0d cycles, expected 32", max_interval));
    narrow_interval = max_interval;

    step("short windows and large tap steps, so that every page swap shows in the outputs");
    word_source = WORDS_BLOCKS;
    write_control(32'h0000_0006);
    reg_write(LMS_ADDRESS, 32'h0006_0C07);
    write_control(32'h0000_0007);
    wait_outputs(4, 6000);
    for (int w = 0; w < 4; w++) begin
      wait_edge(model.window_end_edge(model.windows_done) + 8);
      wait_mid_window();
      check_pages(1'b1);
    end
    shadow_reads();
    print_figure("narrow_cycles_per_output", narrow_interval);
  endtask

  // A read of a shadow-page word raised after the window end meets the
  // window's tap update on port 0. The update goes first, and the read must
  // return the updated word.
  task automatic shadow_reads();
    int        id;
    int        lane;
    int        tap;
    int        shadow;
    int        checked;
    bit        accepted;
    bit [31:0] data;
    bit [31:0] old_word;
    bit [31:0] expected;
    longint    window_end;
    longint    request_edge;

    step("shadow-page reads raised between a window end and its update pass");
    checked = 0;
    for (int n = 0; n < 6; n++) begin
      wait_ring(32);
      window_end = model.window_end_edge(model.windows_done);
      wait_edge(window_end - 18);
      if (check_state != CHECK_RUN || !model.taps_known)
        break;
      lane   = pick(0, lanes - 1);
      tap    = pick(0, model.segment - 1);
      shadow = model.active_page ^ 1;
      old_word = model.page_word(shadow, lane * model.segment + tap);
      node_send_now(1'b0, coef_address(lane, 192 + 32 * shadow + tap), 32'h0, id);
      wait_frame_started(id);
      wait_cycle(frame_cycle[id] + 4);
      request_edge = edge_count;
      node_result(id, "read of a shadow-page word after a window end", accepted, data);
      expected = model.page_word(shadow, lane * model.segment + tap);
      if (request_edge < window_end + 2 || !accepted)
        continue;
      if (data != expected)
        fail($sformatf("shadow page %0d word of lane %0d tap %0d read %0d edges after the window end returned %h, expected the updated %h (before the update %h)",
                       shadow, lane, tap, request_edge - window_end, data, expected, old_word));
      if (expected != old_word)
        checked++;
    end
    note($sformatf("%0d shadow-page reads after a window end could tell the updated word from the old one", checked));
    if (checked < 2)
      fail($sformatf("only %0d shadow-page reads after a window end could tell the updated word from the old one", checked));
  endtask

  // Reads a few page words of every lane and compares them with the model
  task automatic check_pages_job(input bit with_status);
    bit [31:0] data;
    int        t;
    if (check_state != CHECK_RUN || !model.taps_known)
      return;
    for (int k = 0; k < lanes; k++) begin
      t = pick(0, model.segment - 1);
      for (int p = 0; p < 2; p++) begin
        wait_mid_window();
        reg_read(coef_address(k, 192 + 32 * p + t), data);
        if (data != model.page_word(p, k * model.segment + t))
          fail($sformatf("page %0d word of lane %0d tap %0d reads %h, expected %h",
                         p, k, t, data, model.page_word(p, k * model.segment + t)));
      end
    end
    if (with_status)
      check_status_registers();
  endtask

  // ---------------------------------------------------------------------------
  // switch: four wide-narrow-wide switches at random times
  // ---------------------------------------------------------------------------

  task automatic test_switch();
    watchdog_us = 3000.0;
    init_block();
    load_plan_words(0, 0, 47, 1'b0);
    dsp_reset();
    wait_outputs(4);
    max_recovery = 0;
    for (int round = 0; round < 4; round++) begin
      #(pick(1500, 20000) * 1.0);
      write_rate(1'b1);
      wait_outputs(3, 6000);
      dsp_period = period_b;
      if (round == 1) begin
        dsp_reset(8);
        wait_outputs(2, 6000);
      end
      #(pick(1500, 20000) * 1.0);
      if (round == 2) begin
        expect_restart(1'b0);
        switch_edge = edge_count;
        ring_reset(3);
      end
      else
        write_rate(1'b0);
      wait_outputs(3, 6000);
      dsp_period = period_a;
    end
    reg_expect(MUX_ADDRESS, 32'h1);
    if (max_recovery == 0)
      fail("no switch recovery was measured");
    print_figure("switch_recovery_cycles", max_recovery);
    print_figure("min_dsp_clk_phase_ns", min_phase);
  endtask

  // ---------------------------------------------------------------------------
  // resets: each reset alone, together, at minimum length, inside transfers
  // ---------------------------------------------------------------------------

  task automatic resets_part_1();
    step("random start, then both resets");
    random_start();
    init_block();
    check_reset_values();
    load_plan_words(0, 0, 15, 1'b0);
    dsp_reset();
    wait_outputs(4);
  endtask

  task automatic resets_part_2();
    int        id;
    bit        accepted;
    bit [31:0] data;

    step("dsp reset alone in mid-traffic, read in the first ring cycle after it");
    write_control(32'h0000_0003);
    write_tune_code(32'h7FFF_FFF0);
    write_control(32'h0000_0002);
    reg_write(NCO_ADDRESS, 32'h0000_0000);
    write_control(32'h0000_0003);
    wait_outputs(2);
    dsp_reset(8);
    ring_align();
    node_send_now(1'b0, CONTROL_ADDRESS, 32'h0, id);
    node_result(id, "read of CONTROL in the first cycle after a dsp reset", accepted, data);
    if (!accepted || data != CONTROL_RESET)
      fail($sformatf("CONTROL read after a dsp reset: accepted %0d, data %h, expected %h", accepted, data, CONTROL_RESET));
    reg_expect(NCO_ADDRESS, NCO_RESET);
    reg_expect(TUNE_ADDRESS, TUNE_RESET);
    wait_outputs(4);

    step("dsp reset alone, write in the first ring cycle after it");
    dsp_reset(8);
    ring_align();
    node_send_now(1'b1, LMS_ADDRESS, 32'h001C_1009, id);
    node_result(id, "write of LMS_CONFIG in the first cycle after a dsp reset", accepted, data);
    if (!accepted)
      fail("LMS_CONFIG write in the first cycle after a dsp reset not accepted");
    reg_expect(LMS_ADDRESS, 32'h001C_1009);
    dsp_reset(8);
    wait_outputs(4);
  endtask

  task automatic resets_part_3();
    int        id;
    int        next_id;
    bit        accepted;
    bit [31:0] data;
    longint    header;

    step("ring reset alone in mid-traffic: the datapath runs on, the dsp registers stay");
    write_control(32'h0000_0005);
    node_send(1'b0, ID_ADDRESS, 32'h0, id);
    wait_frame_started(id);
    wait_cycle(frame_cycle[id] + 6);
    #(5.0);
    ring_reset_assert();
    ring_reset_release(3);
    node_send_now(1'b0, CONTROL_ADDRESS, 32'h0, next_id);
    ring_wait(id);
    if (frame_state[id] != FRAME_LOST)
      fail($sformatf("frame in flight at a ring reset came out (state %0d)", frame_state[id]));
    id = next_id;
    ring_wait(id);
    note($sformatf("read %0d cycles after the ring reset: state %0d (1 served, 3 lost, 4 unknown), header %h",
                   frame_cycle[id] - ring_release_cycle, frame_state[id], frame_header[id]));
    wait_ring(8);
    reg_expect(CONTROL_ADDRESS, 32'h0000_0005);
    reg_expect(RATE_ADDRESS, 32'h0);
    reg_expect(MUX_ADDRESS, 32'h1);
    wait_outputs(epoch_outputs + 2);

    step("both resets together at their minimum lengths");
    fork
      dsp_reset(8);
      ring_reset(3);
    join
    ring_align();
    node_send_now(1'b0, CONTROL_ADDRESS, 32'h0, id);
    ring_wait(id);
    note($sformatf("read %0d cycles after both resets: state %0d, header %h", frame_cycle[id] - ring_release_cycle,
                   frame_state[id], frame_header[id]));
    wait_ring(8);
    check_reset_values();
    wait_outputs(4);

    step("a write of CONTROL with a dsp reset covering the whole frame");
    dsp_reset_assert();
    node_send_now(1'b1, NCO_ADDRESS, 32'h0012_3456, id);
    node_result(id, "write during a dsp reset", accepted, data);
    if (accepted)
      fail("write during a dsp reset was accepted");
    dsp_reset_release(8);
    wait_ring(40);
    reg_expect(NCO_ADDRESS, NCO_RESET);
  endtask

  task automatic resets_part_4();
    int        id;
    bit        accepted;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    longint    header;

    step("dsp reset in each ring cycle of a write transfer");
    loose_epochs = 1'b1;
    for (int k = 0; k < 28; k++) begin
      bit use_register;
      use_register = k % 2 == 1;
      old_value    = {8'h00, 24'(next_random(random_test))};
      new_value    = {8'h00, 24'(next_random(random_test))};
      if (!use_register)
        coef_write(k % lanes, 100 + k, old_value);
      node_send(1'b1, use_register ? NCO_ADDRESS : coef_address(k % lanes, 100 + k), new_value, id);
      wait_frame_started(id);
      header = frame_cycle[id];
      wait_cycle(header + k);
      dsp_reset(8);
      node_result(id, $sformatf("write with a dsp reset in frame cycle %0d", k), accepted, data);
      if (use_register) begin
        reg_read(NCO_ADDRESS, data);
        if (!accepted && data != NCO_RESET)
          fail($sformatf("NCO_FREQ write not accepted (dsp reset in frame cycle %0d) but reads %h", k, data));
        else if (data != NCO_RESET && data != (new_value & 32'h00FF_FFFF))
          fail($sformatf("NCO_FREQ reads %h after a dsp reset in frame cycle %0d", data, k));
        // The request is up by the end of frame cycle 4, ahead of this reset
        else if (k >= 5 && data != NCO_RESET)
          fail($sformatf("NCO_FREQ reads %h after a dsp reset in frame cycle %0d: a request raised before the reset was carried out after it",
                         data, k));
        mirror_nco = data;
        if (data != NCO_RESET) begin
          wait_ring(8);
          dsp_reset(8);
        end
      end
      else begin
        reg_read(coef_address(k % lanes, 100 + k), data);
        if (!accepted && data != old_value)
          fail($sformatf("coefficient write not accepted (dsp reset in frame cycle %0d) but the word reads %h, old %h",
                         k, data, old_value));
        else if (data != old_value && data != new_value)
          fail($sformatf("coefficient word reads %h after a dsp reset in frame cycle %0d, neither %h nor %h",
                         data, k, old_value, new_value));
        coef_mirror[k % lanes][100 + k] = data;
      end
    end
  endtask

  task automatic resets_part_5();
    int        id;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    longint    header;

    step("ring reset in each ring cycle of a write transfer");
    for (int k = 0; k < 28; k++) begin
      old_value = {8'h00, 24'(next_random(random_test))};
      new_value = {8'h00, 24'(next_random(random_test))};
      coef_write(k % lanes, 140 + k, old_value);
      node_send(1'b1, coef_address(k % lanes, 140 + k), new_value, id);
      wait_frame_started(id);
      header = frame_cycle[id];
      wait_cycle(header + k);
      #(5.0);
      ring_reset_assert();
      ring_reset_release(3);
      ring_wait(id);
      if (frame_state[id] != FRAME_LOST)
        fail($sformatf("frame with a ring reset in frame cycle %0d came out (state %0d)", k, frame_state[id]));
      wait_ring(8);
      reg_read(coef_address(k % lanes, 140 + k), data);
      if (k < 4 && data != old_value)
        fail($sformatf("ring reset in frame cycle %0d, ahead of the request: the word reads %h, old %h", k, data, old_value));
      else if (data != old_value && data != new_value)
        fail($sformatf("coefficient word reads %h after a ring reset in frame cycle %0d", data, k));
      wait_ring(40);
      coef_expect_value(k % lanes, 140 + k, data);
      coef_mirror[k % lanes][140 + k] = data;
    end

    step("plan words and outputs after all resets");
    loose_epochs = 1'b0;
    dsp_reset(8);
    wait_outputs(8);
    for (int k = 0; k < lanes; k++)
      coef_expect(k, pick(0, 15));
    check_dsp_registers();
  endtask

  task automatic test_resets();
    watchdog_us = 3500.0;
    run_part(11);
    run_part(12);
    run_part(13);
    run_part(14);
    run_part(15);
  endtask

  initial begin
    while (part_running != 11)
      @(part_running);
    resets_part_1();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 12)
      @(part_running);
    resets_part_2();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 13)
      @(part_running);
    resets_part_3();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 14)
      @(part_running);
    resets_part_4();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 15)
      @(part_running);
    resets_part_5();
    part_done = 1'b1;
  end

  task automatic coef_expect_value(input int lane, input int word, input bit [31:0] value);
    reg_expect(coef_address(lane, word), value);
  endtask

  // ---------------------------------------------------------------------------
  // ring: registers, pass-through, coefficient access, frame spacing
  // ---------------------------------------------------------------------------

  task automatic ring_part_1();
    init_block();
    check_reset_values();

    step("coefficient words and their readback");
    load_plan_words(0, 0, 15, 1'b0);
    for (int k = 0; k < lanes; k++)
      for (int n = 0; n < 3; n++)
        coef_expect(k, pick(0, 15));
  endtask

  task automatic ring_part_2();
    bit        accepted;
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] value;

    step("registers while the datapath is held");
    write_control(32'h0000_0036);
    wait_dsp_edges(400, "dsp_clk stopped");
    reg_read(STATUS_ADDRESS, data);
    if (data[3] != 1'b1 || data[1] != 1'b0)
      fail($sformatf("STATUS reads %h with CONTROL.run clear, expected restart in progress and no valid output", data));
    reg_write(CONTROL_ADDRESS, 32'hFFFF_FEFE);
    reg_expect(CONTROL_ADDRESS, 32'h0000_0036);
    reg_write(CONTROL_ADDRESS, 32'h0000_0120);
    reg_expect(CONTROL_ADDRESS, 32'h0000_0020);
    reg_write(NCO_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(NCO_ADDRESS, 32'h00FF_FFFF);
    reg_write(NCO_ADDRESS, 32'h5AA5_A55A);
    reg_expect(NCO_ADDRESS, 32'h00A5_A55A);
    reg_write(LMS_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(LMS_ADDRESS, 32'h003F_3F0F);
    reg_write(LMS_ADDRESS, 32'hA5C3_96E1);
    reg_expect(LMS_ADDRESS, 32'h0003_1601);
    tune_value = next_random(random_test);
    write_tune_code(tune_value);
    reg_expect(TUNE_ADDRESS, tune_value);
    write_tune_code(~tune_value);
    reg_expect(TUNE_ADDRESS, ~tune_value);

    step("read-only registers ignore writes");
    reg_read(STATUS_ADDRESS, previous);
    reg_read(ERROR_ADDRESS, value);
    node_access(1'b1, ID_ADDRESS, 32'h1234_5678, accepted, data);
    node_access(1'b1, STATUS_ADDRESS, ~previous, accepted, data);
    node_access(1'b1, ERROR_ADDRESS, ~value, accepted, data);
    node_access(1'b1, MUX_ADDRESS, 32'hFFFF_FFFF, accepted, data);
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_expect(STATUS_ADDRESS, previous);
    reg_expect(ERROR_ADDRESS, value);
    reg_expect(MUX_ADDRESS, 32'h1);
    reg_write(RATE_ADDRESS, 32'hFFFF_FFFE);
    reg_expect(RATE_ADDRESS, 32'h0);
    reg_expect(MUX_ADDRESS, 32'h1);
  endtask

  task automatic ring_part_3();
    bit        accepted;
    bit [31:0] data;
    bit [31:0] previous;

    step("unmapped addresses read 0 and ignore writes");
    foreach (unmapped[i]) begin
      node_access(1'b1, unmapped[i], 32'hFFFF_FFFF, accepted, data);
      if (!accepted)
        fail($sformatf("write of unmapped address %h not accepted", unmapped[i]));
      node_access(1'b0, unmapped[i], 32'h0, accepted, data);
      if (!accepted || data != 32'h0)
        fail($sformatf("read of unmapped address %h: accepted %0d, data %h", unmapped[i], accepted, data));
    end
    check_dsp_registers();
    reg_expect(TUNE_ADDRESS, ~tune_value);
    reg_expect(RATE_ADDRESS, 32'h0);
    for (int k = 0; k < lanes; k++)
      coef_expect(k, 0);

    step("a page word write is accepted and has no effect");
    reg_read(coef_address(2, 200), previous);
    node_access(1'b1, coef_address(2, 200), ~previous, accepted, data);
    if (!accepted)
      fail("write of a page word not accepted");
    reg_expect(coef_address(2, 200), previous);

    step("pages after a restart without adaptation");
    reg_write(NCO_ADDRESS, 32'h0023_4567);
    reg_write(LMS_ADDRESS, 32'h0010_0807);
    write_control(32'h0000_0003);
    wait_outputs(4);
    for (int k = 0; k < lanes; k++)
      for (int p = 0; p < 2; p++) begin
        int t;
        t = pick(0, 15);
        reg_expect(coef_address(k, 192 + 32 * p + t), {8'h00, coef_mirror[k][t][23:0]});
      end
  endtask

  task automatic ring_part_4();
    bit        accepted;
    bit [31:0] data;
    bit [31:0] value;
    int        served_updates;

    step("ring accesses around tap updates");
    write_control(32'h0000_0007);
    served_updates = 0;
    for (int n = 0; n < 14; n++) begin
      longint target;
      longint j;
      int     lane;
      int     word;
      wait_ring(32);
      j      = model.windows_done;
      target = model.window_end_edge(j) + 20 + 8 * (n - 4) - 30;
      if (target < edge_count + 10)
        target = model.window_end_edge(j + 1) + 20 + 8 * (n - 4) - 30;
      wait_edge(target);
      lane = n % lanes;
      word = pick(0, 15);
      if (n % 2 == 0) begin
        node_access(1'b0, coef_address(lane, word), 32'h0, accepted, data);
        if (accepted && data != coef_mirror[lane][word])
          fail($sformatf("plan word read during a tap update returned %h, expected %h", data, coef_mirror[lane][word]));
      end
      else begin
        value = {8'h00, 24'(next_random(random_test))};
        node_access(1'b1, coef_address(lane, 64 + word), value, accepted, data);
        if (accepted) begin
          coef_mirror[lane][64 + word] = value;
          coef_known[lane][64 + word]  = 1'b1;
        end
        if (coef_known[lane][64 + word])
          coef_expect(lane, 64 + word);
      end
      served_updates += accepted;
    end
    note($sformatf("%0d of 14 accesses around tap updates were accepted", served_updates));
    check_pages(1'b1);
  endtask

  task automatic ring_part_5();
    int        id;
    int        first_id;
    bit        accepted;
    bit [31:0] data;

    step("frames that pass unchanged");
    for (int n = 0; n < 16; n++) begin
      bit [3:0] node;
      node = 4'(n);
      if (node == 4'hD)
        ring_send(other_header(node, 2'd0, 1'b0, 1'b0), STATUS_ADDRESS, 16'hFFFF, 16'hFFFF, id);
      else
        ring_send(other_header(node, 2'(n), 1'(n / 8), 1'(n / 4)), CONTROL_ADDRESS, 16'h0, 16'h0036, id);
      ring_wait(id);
      if (frame_state[id] != FRAME_PASSED)
        fail($sformatf("frame to node %h came back in state %0d, expected unchanged", node, frame_state[id]));
    end
    foreach (unmapped[i])
      if (i < 4) begin
        ring_send(other_header(4'hD, 2'(i == 0 ? 0 : 3), 1'(i >= 2), 1'b0), NCO_ADDRESS, 16'hFFFF, 16'hFFFF, id);
        ring_send(other_header(4'hD, 2'(1 + i % 2), 1'b1, 1'(i % 2)), NCO_ADDRESS, 16'hFFFF, 16'hFFFF, id);
        ring_wait(id);
        if (frame_state[id] != FRAME_PASSED)
          fail($sformatf("frame with no operation or already served came back in state %0d", frame_state[id]));
      end
    wait_ring(40);
    check_dsp_registers();

    step("a start beat inside a frame begins a new one");
    wait_cycle(last_node_cycle + 32);
    ring_queue.push_back('{start: 1'b1, data: node_header(1'b1), frame: 0});
    ring_queue.push_back('{start: 1'b0, data: NCO_ADDRESS, frame: 0});
    ring_send(node_header(1'b0), NCO_ADDRESS, 16'h0, 16'h0, id);
    last_node_cycle = ring_cycle;
    ring_wait(id);
    if (frame_state[id] != FRAME_SERVED || !frame_accepted[id] || frame_read[id] != mirror_nco)
      fail($sformatf("frame after a cut frame: state %0d, accepted %0d, data %h", frame_state[id], frame_accepted[id], frame_read[id]));

    step("frames closer than 32 cycles");
    for (int gap = 4; gap <= 32; gap += 4) begin
      bit [31:0] first_value;
      bit [31:0] second_value;
      bit        second_accepted;
      wait_mid_window();
      first_value  = {8'h00, 24'(next_random(random_test))};
      second_value = {8'h00, 24'(next_random(random_test))};
      node_send(1'b1, coef_address(lanes - 1, 180), first_value, first_id);
      node_gap = gap;
      node_send(1'b1, coef_address(lanes - 1, 180), second_value, id);
      node_gap = 32;
      node_result(first_id, "first of two close frames", accepted, data);
      node_result(id, $sformatf("second frame %0d cycles after the first", gap), second_accepted, data);
      if (!accepted)
        fail($sformatf("first of two frames %0d cycles apart not accepted", gap));
      if (gap == 4 && second_accepted)
        fail("a frame 4 cycles after another was accepted while the handshake was busy");
      if (gap == 32 && !second_accepted)
        fail("a frame 32 cycles after another was not accepted");
      reg_expect(coef_address(lanes - 1, 180), second_accepted ? second_value : first_value);
      coef_mirror[lanes - 1][180] = second_accepted ? second_value : first_value;
      coef_known[lanes - 1][180]  = 1'b1;
      note($sformatf("frames %0d cycles apart: second accepted %0d", gap, second_accepted));
    end

    step("ring-side registers stay accessible right after another frame");
    node_send(1'b0, NCO_ADDRESS, 32'h0, first_id);
    node_gap = 4;
    node_send(1'b0, MUX_ADDRESS, 32'h0, id);
    node_gap = 32;
    node_result(first_id, "read of NCO_FREQ", accepted, data);
    node_result(id, "read of MUX_STATUS 4 cycles later", accepted, data);
    if (!accepted || data != 32'h1)
      fail($sformatf("MUX_STATUS read 4 cycles after another frame: accepted %0d, data %h", accepted, data));
  endtask

  task automatic test_ring();
    watchdog_us = 3500.0;
    run_part(21);
    run_part(22);
    run_part(23);
    run_part(24);
    run_part(25);
  endtask

  initial begin
    while (part_running != 21)
      @(part_running);
    ring_part_1();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 22)
      @(part_running);
    ring_part_2();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 23)
      @(part_running);
    ring_part_3();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 24)
      @(part_running);
    ring_part_4();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 25)
      @(part_running);
    ring_part_5();
    part_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // stopped: switches with a stopped clock
  // ---------------------------------------------------------------------------

  task automatic measure_switch_time(input realtime since, input byte source, output realtime taken);
    realtime limit_time;
    limit_time = $realtime + 10000.0;
    while (last_source != source && $realtime < limit_time)
      #(5.0);
    taken = $realtime - since;
    if ((last_source & source) == 0)
      fail($sformatf("dsp_clk does not run from source %0d after the switch", source));
  endtask

  task automatic test_stopped();
    int        id;
    int        probe_id;
    bit        accepted;
    bit        probe_accepted;
    bit [31:0] data;
    realtime   started;
    realtime   taken;
    watchdog_us = 2500.0;
    init_block();
    wait_outputs(4);

    step("wide to narrow with clk_a stopped");
    expect_restart(1'b1);
    @(posedge clk_a);
    run_a = 1'b0;
    node_access(1'b1, NCO_ADDRESS, 32'h0011_1111, accepted, data);
    if (accepted)
      fail("write accepted while dsp_clk is stopped");
    switch_edge = edge_count;
    ring_align();
    started = $realtime;
    node_send_now(1'b1, RATE_ADDRESS, 32'h1, id);
    wait_ring(4);
    node_send_now(1'b1, LMS_ADDRESS, 32'h0000_0009, probe_id);
    node_result(id, "RATE_SELECT write with clk_a stopped", accepted, data);
    if (!accepted)
      fail("RATE_SELECT write not accepted with clk_a stopped");
    mirror_rate = 1'b1;
    node_result(probe_id, "write during the switch", probe_accepted, data);
    measure_switch_time(started, SOURCE_B, taken);
    if (taken < 1500.0 || taken > 5000.0)
      fail($sformatf("switch from a stopped clk_a took %0.0f ns, expected the 1.6 us timeout", taken));
    dsp_period = period_b;
    wait_switch(4'b1010);
    wait_outputs(2, 6000);
    reg_expect(NCO_ADDRESS, NCO_RESET);
    reg_expect(LMS_ADDRESS, probe_accepted ? 32'h0000_0009 : LMS_RESET);
    note($sformatf("write 4 cycles after the select write: accepted %0d", probe_accepted));
    if (probe_accepted) begin
      write_control(32'h0000_0006);
      reg_write(LMS_ADDRESS, LMS_RESET);
      write_control(32'h0000_0007);
      wait_outputs(2, 6000);
    end

    step("back to wide with both clocks running");
    run_a = 1'b1;
    wait_ring(4);
    write_rate(1'b0);
    wait_switch(4'b0001);
    wait_outputs(2, 3000);

    step("to narrow normally, then back with clk_b stopped high");
    write_rate(1'b1);
    wait_switch(4'b0010);
    wait_outputs(2, 6000);
    expect_restart(1'b0);
    stop_high_b = 1'b1;
    run_b       = 1'b0;
    while (clk_b != 1'b1)
      @(clk_b);
    #(20.0);
    switch_edge = edge_count;
    ring_align();
    started = $realtime;
    node_send_now(1'b1, RATE_ADDRESS, 32'h0, id);
    node_result(id, "RATE_SELECT write with clk_b stopped high", accepted, data);
    mirror_rate = 1'b0;
    measure_switch_time(started, SOURCE_A, taken);
    if (taken < 1500.0 || taken > 5000.0)
      fail($sformatf("switch from a stopped clk_b took %0.0f ns, expected the 1.6 us timeout", taken));
    dsp_period = period_a;
    wait_switch(4'b1001);
    wait_outputs(2, 3000);
    stop_high_b = 1'b0;
    run_b       = 1'b1;

    step("to narrow while clk_b is stopped: the switch waits, ring-side access still works");
    run_b = 1'b0;
    wait_ring(2);
    expect_restart(1'b1);
    write_rate(1'b1);
    wait_ring(30);
    node_access(1'b0, MUX_ADDRESS, 32'h0, accepted, data);
    if (!accepted || data[2] != 1'b1 || data[1] != 1'b0)
      fail($sformatf("MUX_STATUS reads %h (accepted %0d) while the incoming clock is stopped, expected a switch in progress", data, accepted));
    node_access(1'b1, NCO_ADDRESS, 32'h0022_2222, accepted, data);
    if (accepted)
      fail("write accepted while the incoming clock is stopped");
    run_b = 1'b1;
    dsp_period = period_b;
    wait_switch(4'b0010);
    wait_outputs(2, 6000);
    reg_expect(NCO_ADDRESS, NCO_RESET);
    write_rate(1'b0);
    wait_switch(4'b0001);
    dsp_period = period_a;
    wait_outputs(2, 3000);
    stopped_ready();
  endtask

  // One access to this node with clk_a stopped after a number of dsp_clk
  // edges from frame cycle 4, and restarted once the frame has come back
  task automatic stopped_access(input bit write, input bit [15:0] address, input bit [31:0] data, input int edges,
                                output bit accepted, output bit [31:0] read_data);
    int     id;
    longint header;
    node_send(write, address, data, id);
    wait_frame_started(id);
    header = frame_cycle[id];
    wait_cycle(header + 3);
    @(posedge ring_clk);
    repeat (edges)
      @(posedge bb_clk);
    run_a = 1'b0;
    node_result(id, $sformatf("%s of %h with dsp_clk stopped %0d edges after frame cycle 4", write ? "write" : "read",
                              address, edges), accepted, read_data);
    run_a = 1'b1;
    wait_dsp_edges(16, "dsp_clk does not resume after a stop");
  endtask

  // Before ready a write is only prepared and needs no bank word. A
  // coefficient write must therefore be ready as soon as a register write,
  // while a coefficient read waits for its word.
  task automatic stopped_ready();
    bit        accepted;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    int        word;
    int        lane;
    int        first_register;
    int        first_write;
    int        first_read;

    step("ready of each access kind with dsp_clk stopped soon after the request");
    write_control(mirror_control & ~32'h1);
    first_register = -1;
    first_write    = -1;
    first_read     = -1;
    for (int edges = 0; edges <= 24; edges += edges == 0 ? 6 : 1) begin
      new_value = {8'h00, 24'(next_random(random_test))};
      stopped_access(1'b1, NCO_ADDRESS, new_value, edges, accepted, data);
      reg_expect(NCO_ADDRESS, accepted ? new_value : mirror_nco);
      if (accepted)
        mirror_nco = new_value;
      if (accepted && edges == 0)
        fail("register write accepted with dsp_clk stopped from frame cycle 4");
      if (accepted && first_register < 0)
        first_register = edges;
      else if (!accepted && first_register >= 0)
        fail($sformatf("register write not accepted with %0d edges, though it was with %0d", edges, first_register));

      lane      = edges % lanes;
      word      = 144 + edges;
      old_value = {8'h00, 24'(next_random(random_test))};
      new_value = {8'h00, 24'(next_random(random_test))};
      coef_write(lane, word, old_value);
      stopped_access(1'b1, coef_address(lane, word), new_value, edges, accepted, data);
      reg_expect(coef_address(lane, word), accepted ? new_value : old_value);
      coef_mirror[lane][word] = accepted ? new_value : old_value;
      coef_known[lane][word]  = 1'b1;
      if (accepted && edges == 0)
        fail("coefficient write accepted with dsp_clk stopped from frame cycle 4");
      if (accepted && first_write < 0)
        first_write = edges;
      else if (!accepted && first_write >= 0)
        fail($sformatf("coefficient write not accepted with %0d edges, though it was with %0d", edges, first_write));

      stopped_access(1'b0, coef_address(lane, word), 32'h0, edges, accepted, data);
      if (accepted && data != coef_mirror[lane][word])
        fail($sformatf("coefficient read with %0d edges returned %h, expected %h", edges, data, coef_mirror[lane][word]));
      if (accepted && edges == 0)
        fail("coefficient read accepted with dsp_clk stopped from frame cycle 4");
      if (accepted && first_read < 0)
        first_read = edges;
    end
    note($sformatf("fewest dsp_clk edges from frame cycle 4 to an accepted frame: register write %0d, coefficient write %0d, coefficient read %0d",
                   first_register, first_write, first_read));
    if (first_register < 0 || first_write < 0 || first_read < 0)
      fail("an access kind was never accepted with dsp_clk stopped after frame cycle 4");
    else if (first_write > first_register + 1)
      fail($sformatf("a coefficient write needs %0d dsp_clk edges before ready against %0d for a register write", first_write,
                     first_register));
    write_control(mirror_control | 32'h1);
    wait_outputs(2, 3000);
  endtask

  // ---------------------------------------------------------------------------
  // scan: enter and leave scan mode
  // ---------------------------------------------------------------------------

  task automatic shift_scan(input int cycles);
    repeat (cycles) begin
      @(posedge scan_clk);
      #(5.0);
      scan_in = 9'(next_random(random_test));
    end
  endtask

  task automatic check_scan_clock();
    longint start_edge;
    realtime limit_time;
    limit_time = $realtime + 2000.0;
    while ((last_source & SOURCE_SCAN) == 0 && $realtime < limit_time)
      #(5.0);
    start_edge = edge_count;
    repeat (10)
      @(posedge scan_clk);
    #(1.0);
    if ((last_source & SOURCE_SCAN) == 0 || edge_count - start_edge < 9)
      fail($sformatf("dsp_clk gave %0d edges over 10 scan_clk cycles (source %0d)", edge_count - start_edge, last_source));
  endtask

  // The chains hold random data after a shift, so both domains are reset
  task automatic leave_scan_and_reset();
    ring_reset(3);
    ring_blind = 1'b0;
    wait_switch(4'b0001);
    dsp_period      = period_a;
    datapath_narrow = 1'b0;
    reset_from_unknown();
    wait_outputs(4);
  endtask

  task automatic test_scan();
    bit        accepted;
    bit [31:0] data;
    watchdog_us = 1500.0;
    init_block();
    wait_outputs(4);

    step("enter with the functional clock stopped");
    check_state = CHECK_OFF;
    @(posedge clk_a);
    run_a = 1'b0;
    #(200.0);
    run_scan = 1'b1;
    #(pick(50, 300) * 1.0);
    clock_checks = 1'b0;
    scan_mode    = 1'b1;
    repeat (3)
      @(posedge scan_clk);
    clock_checks = 1'b1;
    check_scan_clock();

    step("a TUNE_CODE write in scan mode leaves mod_tune as it is");
    node_access(1'b1, TUNE_ADDRESS, ~mod_tune, accepted, data);
    note($sformatf("TUNE_CODE write in scan mode: accepted %0d", accepted));

    step("shift, and a dsp reset that scan mode passes straight through");
    ring_blind_now();
    scan_en    = 1'b1;
    shift_scan(40);
    dsp_rst_n = 1'b0;
    shift_scan(3);
    dsp_rst_n = 1'b1;
    shift_scan(40);
    scan_en = 1'b0;
    shift_scan(2);

    step("leave with the functional clock stopped");
    run_scan = 1'b0;
    #(100.0);
    clock_checks = 1'b0;
    scan_mode    = 1'b0;
    #(300.0);
    run_a = 1'b1;
    wait_dsp_edges(4, "dsp_clk does not return to a functional clock after scan mode");
    clock_checks = 1'b1;
    wait_dsp_edges(16, "dsp_clk stopped after scan mode");
    if ((last_source & (SOURCE_A | SOURCE_B)) == 0)
      fail("dsp_clk does not run from a functional clock after scan mode");
    leave_scan_and_reset();

    step("enter and leave with both clocks running");
    check_state = CHECK_OFF;
    run_scan    = 1'b1;
    #(pick(50, 300) * 1.0);
    clock_checks = 1'b0;
    ring_blind_now();
    scan_mode    = 1'b1;
    repeat (3)
      @(posedge scan_clk);
    clock_checks = 1'b1;
    check_scan_clock();
    scan_en = 1'b1;
    shift_scan(30);
    scan_en = 1'b0;
    #(pick(5, 35) * 1.0);
    clock_checks = 1'b0;
    scan_mode    = 1'b0;
    wait_dsp_edges(4, "dsp_clk does not return to a functional clock after scan mode");
    clock_checks = 1'b1;
    run_scan     = 1'b0;
    wait_dsp_edges(16, "dsp_clk stopped after scan mode");
    if ((last_source & (SOURCE_A | SOURCE_B)) == 0)
      fail("dsp_clk does not run from a functional clock after scan mode");
    leave_scan_and_reset();
  endtask

  // ---------------------------------------------------------------------------
  // config: plan sets, restarts, limits and saturation
  // ---------------------------------------------------------------------------

  task automatic test_config();
    bit [31:0] data;
    watchdog_us = 3500.0;
    init_block();

    step("plan set 1 random, plan set 2 at the tap limits");
    load_plan_words(1, 0, 15, 1'b0);
    for (int k = 0; k < lanes; k++)
      for (int t = 0; t < 16; t++)
        coef_write(k, 96 + t, t % 3 == 0 ? 32'h0080_07FF : t % 3 == 1 ? 32'h007F_F800 : 32'h0080_0800);

    step("short windows, coarse steps and large tap errors on plan set 1");
    word_source = WORDS_BLOCKS;
    write_control(32'h0000_0016);
    reg_write(LMS_ADDRESS, 32'h000A_0200);
    reg_write(NCO_ADDRESS, 32'h0012_3457);
    write_control(32'h0000_0017);
    wait_outputs(4);
    write_tune_code(32'h0000_0100);
    wait_edge(model.window_end_edge(model.windows_done + 1));
    write_tune_code(32'hFFFF_FF00);
    wait_edge(model.window_end_edge(model.windows_done + 1));
    check_status_registers();

    step("a CONTROL write that changes nothing keeps the epoch");
    write_control(32'h0000_0017);
    wait_outputs(epoch_outputs + 4);

    step("tuning and adaptation off in mid-run");
    write_control(32'h0000_0011);
    wait_edge(model.window_end_edge(model.windows_done + 1));
    check_status_registers();
    write_control(32'h0000_0017);

    step("plan select change and reload in mid-run");
    write_control(32'h0000_0027);
    wait_outputs(4);
    write_control(32'h0000_0127);
    wait_outputs(4);

    step("saturated outputs and taps from plan set 2 with a constant word");
    write_control(32'h0000_0026);
    reg_write(NCO_ADDRESS, 32'h0000_0000);
    reg_write(LMS_ADDRESS, 32'h0004_3F03);
    word_source   = WORDS_CONSTANT;
    constant_word = 4'h7;
    write_control(32'h0000_0027);
    wait_outputs(40);
    constant_word = 4'h8;
    wait_outputs(epoch_outputs + 40);
    check_pages(1'b0);

    step("widest window limit and the largest phase step");
    word_source = WORDS_RANDOM;
    write_control(32'h0000_0006);
    reg_write(LMS_ADDRESS, 32'h003F_000F);
    reg_write(NCO_ADDRESS, 32'h00FF_FFFF);
    write_control(32'h0000_0007);
    wait_outputs(64);

    step("a phase step change in mid-run takes effect without a restart");
    wait_mid_window();
    model.taps_known   = 1'b0;
    epoch_tune_unknown = 1'b1;
    reg_write(NCO_ADDRESS, 32'h0040_0000);
    wait_outputs(epoch_outputs + 8);
    write_control(32'h0000_0107);
    wait_outputs(8);
    reg_read(STATUS_ADDRESS, data);
    if (data[3] != 1'b0 || data[1] != 1'b1)
      fail($sformatf("STATUS reads %h while outputs are valid", data));
    held_copy();
  endtask

  // ---------------------------------------------------------------------------
  // Page copy stopped by CONTROL.run
  // ---------------------------------------------------------------------------

  // The copy writes page 0 and then page 1 of one tap before it moves on, so a
  // copy that a held restart stops leaves page 1 level with page 0 or one tap
  // behind it. The dsp reset starts the copy at a known edge, and its release
  // is moved one dsp_clk period per trial against a CONTROL write that clears
  // run, so that the stop falls on both kinds of copy cycle.
  task automatic held_copy();
    int        id;
    bit        accepted;
    bit [31:0] data;
    bit [31:0] old_word [16];
    bit [31:0] new_word [16];
    bit        copied [3];
    int        low;
    int        high;
    int        middle;
    int        page_0_taps;
    int        level_count;
    int        behind_count;
    real       lead;

    step("page copy after a dsp reset, stopped by a CONTROL write that clears run");
    check_state = CHECK_OFF;
    for (int t = 0; t < 16; t++) begin
      old_word[t] = {8'h00, 24'(next_random(random_test))};
      new_word[t] = {8'h00, ~old_word[t][23:0]};
      coef_write(0, 48 + t, old_word[t]);
      coef_write(0, t, new_word[t]);
    end

    level_count  = 0;
    behind_count = 0;
    for (int trial = 0; trial < 12; trial++) begin

      // pages from plan set 1
      reg_write(CONTROL_ADDRESS, 32'h0000_0011);

      // reset released ahead of the request of the run write
      // The node raises the request at the ring_clk edge that ends frame
      // cycle 4, which comes 199 ns after wait_cycle returns in cycle 3.
      node_send(1'b1, CONTROL_ADDRESS, 32'h0000_0006, id);
      wait_frame_started(id);
      dsp_rst_n = 1'b0;
      lead = (trial + 0.4) * dsp_period;
      wait_cycle(frame_cycle[id] + 3);
      #(199.0 - lead);
      dsp_rst_n = 1'b1;
      mirror_dsp_reset();
      node_result(id, "CONTROL write during the page copy", accepted, data);
      if (accepted)
        mirror_control = 32'h0000_0006;

      // page 0 taps copied from plan set 0
      low  = 0;
      high = 16;
      while (low < high) begin
        middle = (low + high) / 2;
        reg_read(coef_address(0, 192 + middle), data);
        if (data == new_word[middle])
          low = middle + 1;
        else begin
          if (data != old_word[middle])
            fail($sformatf("page 0 word of lane 0 tap %0d reads %h, neither plan set 0 (%h) nor plan set 1 (%h)",
                           middle, data, new_word[middle], old_word[middle]));
          high = middle;
        end
      end
      page_0_taps = low;
      note($sformatf("dsp reset released %0.1f ns ahead of the request of the run write: accepted %0d, %0d page 0 taps copied",
                     lead, accepted, page_0_taps));
      if (!accepted || page_0_taps < 2 || page_0_taps > 15)
        continue;

      // page 1 around the same tap
      for (int k = 0; k < 3; k++) begin
        reg_read(coef_address(0, 224 + page_0_taps - 2 + k), data);
        copied[k] = data == new_word[page_0_taps - 2 + k];
        if (!copied[k] && data != old_word[page_0_taps - 2 + k])
          fail($sformatf("page 1 word of lane 0 tap %0d reads %h, neither plan set 0 (%h) nor plan set 1 (%h)",
                         page_0_taps - 2 + k, data, new_word[page_0_taps - 2 + k], old_word[page_0_taps - 2 + k]));
      end
      if (!copied[0] || copied[2])
        fail($sformatf("a copy stopped by CONTROL.run left %0d page 0 taps, but page 1 taps %0d to %0d read copied %0b%0b%0b",
                       page_0_taps, page_0_taps - 2, page_0_taps, copied[0], copied[1], copied[2]));
      else if (copied[1])
        level_count++;
      else
        behind_count++;
    end
    note($sformatf("copies stopped mid-way: %0d with page 1 level, %0d with page 1 one tap behind", level_count, behind_count));
    if (level_count == 0 || behind_count == 0)
      fail($sformatf("the run writes stopped %0d copies with page 1 level and %0d with it one tap behind, expected both",
                     level_count, behind_count));

    step("back to a checked epoch");
    reset_from_unknown();
    wait_outputs(4);
  endtask

  // ---------------------------------------------------------------------------
  // hold_tune: CONTROL.run cleared just after a window end
  // ---------------------------------------------------------------------------

  longint write_latency [2] = '{-1, -1};

  // Edge count that dsp_clk reaches by time t, running on clk_a without a stop
  function automatic longint edges_by(realtime t);
    return edge_count + longint'($floor((t - bb_rise) / period_a));
  endfunction

  // First header cycle from earliest whose write is carried out at edge target, or -1
  function automatic longint header_for_edge(longint target, longint earliest);
    longint  reached;
    longint  first;
    realtime target_time;
    target_time = bb_rise + real'(target - write_latency[0] - edge_count) * period_a;
    first       = ring_cycle + longint'($floor((target_time - ring_edge_time) / PERIOD_RING)) - 2;
    for (longint h = first > earliest ? first : earliest; h < first + 6; h++) begin
      reached = edges_by(cycle_time(h) + 1.0) + write_latency[h % 2];
      if (reached == target)
        return h;
    end
    return -1;
  endfunction

  // A TUNE_CODE write with its header in cycle h. mod_tune takes the code one edge
  // after the write, so its change gives the edge of the write, and the latency
  // is counted from the last edge before the header's ring_clk edge.
  task automatic timed_tune_write(input longint h, input bit [31:0] value, output longint latency);
    int        id;
    bit        accepted;
    bit [31:0] data;
    longint    header_edge;
    longint    change;
    wait_cycle(h);
    header_edge         = edge_count;
    tune_override       = 1'b1;
    tune_override_value = value;
    node_send_now(1'b1, TUNE_ADDRESS, value, id);
    node_result(id, "TUNE_CODE write that times the handshake", accepted, data);
    wait_dsp_edges(4, "dsp_clk stopped after a TUNE_CODE write");
    tune_override = 1'b0;
    change = -1;
    for (longint x = header_edge + 1; x <= edge_count && change < 0; x++)
      if (log_tune[x % LOG] == value && log_tune[(x - 1) % LOG] != value)
        change = x;
    latency = -1;
    if (!accepted || change < 0)
      fail($sformatf("interface 3.2: TUNE_CODE write of %h with both clocks running was not carried out (accepted %0d)",
                     value, accepted));
    else begin
      latency       = change - 1 - header_edge;
      tune_expected = value;
      if (model_active)
        model.code = value;
    end
  endtask

  task automatic hold_after_window_end(input int offset);
    int        id;
    bit        accepted;
    bit [31:0] data;
    bit [31:0] status;
    longint    j;
    longint    window_end;
    longint    target;
    longint    h;
    longint    latency;
    longint    earliest;
    longint    last_edge;
    bit [31:0] old_code;
    bit [31:0] new_code;
    bit        new_known;
    int        changes;
    string     seen;

    wait_outputs(2, 3000);

    // Frames start on ring_clk edges, 7.5 dsp_clk periods apart, so only some
    // windows can take a write at a given edge after their end. The TUNE_CODE
    // write 40 cycles ahead checks the latency at the phase of the hold.
    h = -1;
    j = model.windows_done;
    while (h < 0) begin
      earliest = ring_cycle + 2 > last_node_cycle + node_gap ? ring_cycle + 2 : last_node_cycle + node_gap;
      window_end = model.window_end_edge(j);
      target     = window_end + offset;
      h = header_for_edge(target, earliest + 40);
      if (h >= 0) begin
        timed_tune_write(h - 40, {2'b01, 30'(next_random(random_test))}, latency);
        if (latency != write_latency[h % 2]) begin
          note($sformatf("write latency of parity %0d moved from %0d to %0d edges", h % 2, write_latency[h % 2], latency));
          write_latency[h % 2] = latency;
          h = -1;
        end
      end
      else if (j < model.windows_done + 16)
        j++;
      else begin
        fail($sformatf("bench error: no header cycle gives a write at E+%0d within 16 windows (latencies %0d and %0d)",
                       offset, write_latency[0], write_latency[1]));
        return;
      end
    end

    // hold
    wait_cycle(h);
    expect_hold();
    node_send_now(1'b1, CONTROL_ADDRESS, 32'h0000_0006, id);
    wait_edge(window_end + 2);
    old_code  = log_tune[window_end % LOG];
    new_known = model.windows_done > j;
    new_code  = model.code;
    node_result(id, "CONTROL write that clears run after a window end", accepted, data);
    if (!accepted) begin
      fail("interface 3.2: CONTROL write of 0x6 with both clocks running was not accepted");
      return;
    end
    mirror_write(CONTROL_ADDRESS, 32'h0000_0006);

    // window count while held
    wait_dsp_edges(400, "dsp_clk stopped while the datapath is held");
    reg_read(STATUS_ADDRESS, status);
    if (status[15:8] != 8'h00)
      fail($sformatf("specification 5.2: STATUS reads %h with CONTROL.run clear, window count %0d instead of 0 (a restart clears the window count)",
                     status, status[15:8]));

    // run rise and first output
    write_control(32'h0000_0007);
    wait_outputs(1, 3000);
    last_edge = edge_count - 1;
    changes   = 0;
    seen      = "";
    for (longint x = window_end + 1; x <= last_edge; x++)
      if (log_tune[x % LOG] != log_tune[(x - 1) % LOG]) begin
        changes++;
        seen = {seen, $sformatf(" E+%0d (%h to %h)", x - window_end, log_tune[(x - 1) % LOG], log_tune[x % LOG])};
      end
    note($sformatf("CONTROL write timed for E+%0d, window end E at edge %0d: mod_tune %h, window's code %h, changes:%s",
                   offset, window_end, old_code, new_code, changes == 0 ? " none" : seen));
    if (changes > 1 || (changes == 1 && (log_tune[(window_end + 4) % LOG] == old_code
                                         || (new_known && log_tune[(window_end + 4) % LOG] != new_code))))
      fail($sformatf("specification 5.2 and 5.3: with a CONTROL write clearing run timed for E+%0d of the window end E at edge %0d, mod_tune changed at%s up to the first output after the run rise (edge %0d), expected the window's step to %h at E+4 or no change",
                     offset, window_end, seen, last_edge, new_code));
  endtask

  task automatic test_hold_tune();
    longint latency;
    watchdog_us = 2500.0;
    init_block();

    step("tuning loop with short windows");
    write_control(32'h0000_0006);
    reg_write(LMS_ADDRESS, 32'h001C_0807);
    write_control(32'h0000_0007);
    wait_outputs(2);

    step("handshake latency for each ring_clk cycle parity");
    for (int parity = 0; parity < 2; parity++) begin
      longint h;
      wait_mid_window();
      h = ring_cycle + 2 > last_node_cycle + node_gap ? ring_cycle + 2 : last_node_cycle + node_gap;
      if (h % 2 != parity)
        h++;
      timed_tune_write(h, {2'b01, 30'(next_random(random_test))}, latency);
      write_latency[parity] = latency;
    end
    note($sformatf("write carried out %0d or %0d edges after the header's ring_clk edge", write_latency[0], write_latency[1]));

    // The documents do not give the edge at which a CONTROL write acts, so the
    // holds are timed by the TUNE_CODE write for E+1 to E+4.
    step("CONTROL.run cleared just after a window end");
    for (int offset = 1; offset <= 4; offset++)
      hold_after_window_end(offset);
  endtask

  // ---------------------------------------------------------------------------
  // mux_race: ring resets and clock restarts against the rate mux
  // ---------------------------------------------------------------------------

  localparam byte NO_SOURCE = 8'hFF;

  byte run_source [$];
  int  run_length [$];

  // Sends a RATE_SELECT write with its header in cycle h and returns the time
  // of the ring_clk edge that takes its beat 3
  task automatic send_select(input longint h, input bit narrow_mode, output realtime select_edge);
    int id;
    wait_cycle(h);
    node_send_now(1'b1, RATE_ADDRESS, {31'h0, narrow_mode}, id);
    select_edge = ring_edge_time + 4 * PERIOD_RING;
    mirror_rate = narrow_mode;
  endtask

  // Even header cycle after the node gap, so that clk_a keeps its phase to the ring
  function automatic longint even_header();
    longint h;
    h = ring_cycle + 2 > last_node_cycle + node_gap ? ring_cycle + 2 : last_node_cycle + node_gap;
    return h + h % 2;
  endfunction

  // Groups the pulses since a time into runs of one clock
  function automatic string collect_runs(realtime since);
    string text;
    run_source.delete();
    run_length.delete();
    foreach (pulse_source[i])
      if (pulse_rise[i] >= since) begin
        if (run_source.size() > 0 && run_source[run_source.size() - 1] == pulse_source[i])
          run_length[run_length.size() - 1]++;
        else begin
          run_source.push_back(pulse_source[i]);
          run_length.push_back(1);
        end
      end
    text = "";
    foreach (run_source[i])
      text = {text, i > 0 ? ", " : "", $sformatf("%s x%0d", source_name(run_source[i]), run_length[i])};
    return text == "" ? "no pulse" : text;
  endfunction

  function automatic bit runs_in_order(byte first, byte second, byte third);
    byte order [3];
    int  place;
    order = '{first, second, third};
    place = 0;
    foreach (run_source[i]) begin
      while (place < 3 && order[place] != run_source[i])
        place++;
      if (place == 3)
        return 1'b0;
      place++;
    end
    return 1'b1;
  endfunction

  function automatic realtime first_pulse(byte source, realtime since);
    foreach (pulse_source[i])
      if (pulse_rise[i] >= since && pulse_source[i] == source)
        return pulse_rise[i];
    return -1.0;
  endfunction

  // A plain switch to narrow, which gives the time of clk_b's first pulse after the select
  task automatic time_switch_to_narrow(output real first_b);
    realtime select_edge;
    string   runs;
    send_select(even_header(), 1'b1, select_edge);
    watch_pulses("specification 6.2");
    wait_switch(4'b0010);
    pulse_watch = 1'b0;
    runs = collect_runs(select_edge);
    if (!runs_in_order(SOURCE_A, SOURCE_B, NO_SOURCE))
      fail($sformatf("specification 6.2: a switch to narrow gave dsp_clk pulses %s", runs));
    first_b = first_pulse(SOURCE_B, select_edge) - select_edge;
    if (first_b < 0.0) begin
      fail("specification 6.2: no clk_b pulse reached dsp_clk after a switch to narrow");
      first_b = 640.0;
    end
    send_select(even_header(), 1'b0, select_edge);
    wait_switch(4'b0001);
  endtask

  task automatic ring_reset_in_switch(input real lead, input real first_b);
    realtime select_edge;
    realtime since_edge;
    string   runs;
    send_select(even_header(), 1'b1, select_edge);
    watch_pulses("specification 7 and 6.2");
    #(select_edge + first_b - lead - $realtime);
    since_edge = $realtime - ring_edge_time;
    ring_reset_assert();
    ring_reset_release(since_edge <= 30.0 ? 3 : 4);
    wait_ring(12);
    wait_switch(4'b0001, 16);
    pulse_watch = 1'b0;
    runs = collect_runs(select_edge);
    note($sformatf("ring reset %0.3f ring cycles after the select, %0.1f ns ahead of clk_b's first pulse at %0.3f ns: %s",
                   (first_b - lead) / PERIOD_RING, lead, first_b, runs));
    if (!runs_in_order(SOURCE_A, SOURCE_B, SOURCE_A))
      fail($sformatf("specification 7 and 6.2: a ring reset %0.3f ring cycles after the select of clk_b gave dsp_clk pulses %s, expected clk_b alone until its enable falls, then a gap, then clk_a",
                     (first_b - lead) / PERIOD_RING, runs));
  endtask

  // clk_b's enable rises in the clk_b low phase before its first pulse, which
  // a plain switch just before each try places. clk_b drifts against ring_clk
  // (about 1.5 ns in 75 us), and the pulse moves by a clk_b period when one of
  // its edges crosses the ring_clk edge that raises its request.
  task automatic mux_race_part_1();
    real first_b;
    step("ring resets swept over clk_b's enable rising");
    for (int trial = 0; trial < 8; trial++) begin
      time_switch_to_narrow(first_b);
      ring_reset_in_switch(10.0 + 3.0 * trial, first_b);
    end
  endtask

  task automatic restart_before_timeout(input bit to_narrow, input real restart_cycles, input bit stop_high,
                                        input real start_delay);
    realtime select_edge;
    string   runs;
    string   outgoing;
    send_select(even_header(), to_narrow, select_edge);
    watch_pulses("specification 6.2");
    #(select_edge + start_delay - $realtime);
    if (to_narrow)
      run_b = 1'b1;
    else
      run_a = 1'b1;
    #(select_edge + PERIOD_RING + 1.0 - $realtime);
    if (to_narrow) begin
      stop_high_a = stop_high;
      run_a       = 1'b0;
    end
    else begin
      stop_high_b = stop_high;
      run_b       = 1'b0;
    end
    #(select_edge + restart_cycles * PERIOD_RING - $realtime);
    if (to_narrow)
      run_a = 1'b1;
    else
      run_b = 1'b1;
    wait_ring(8);
    wait_switch(to_narrow ? 4'b1010 : 4'b1001, 20);
    pulse_watch = 1'b0;
    stop_high_a = 1'b0;
    stop_high_b = 1'b0;
    runs     = collect_runs(select_edge);
    outgoing = to_narrow ? "clk_a" : "clk_b";
    note($sformatf("%s stopped %s and restarted %0.3f ring cycles after the select: %s", outgoing,
                   stop_high ? "high" : "low", restart_cycles, runs));
    if (to_narrow ? !runs_in_order(SOURCE_A, SOURCE_B, NO_SOURCE) : !runs_in_order(SOURCE_B, SOURCE_A, NO_SOURCE))
      fail($sformatf("specification 6.2: %s, deselected and restarted %0.3f ring cycles after the select, gave dsp_clk pulses %s",
                     outgoing, restart_cycles, runs));
  endtask

  // Restarts 8 ns apart for each stop level put one of every four into the
  // high phase of either clock at the timeout.
  task automatic mux_race_part_2();
    step("deselected clock restarted just before its timeout, both directions");
    run_b = 1'b0;
    wait_ring(2);
    for (int trial = 0; trial < 8; trial++) begin
      real restart_cycles;
      restart_cycles = 17.70 + 0.04 * trial;
      restart_before_timeout(1'b1, restart_cycles, 1'(trial % 2), 0.5 + 0.6 * trial);
      run_a = 1'b0;
      wait_ring(2);
      restart_before_timeout(1'b0, restart_cycles, 1'(trial % 2), 0.5 + 0.6 * trial);
      run_b = 1'b0;
      wait_ring(2);
    end
    run_b = 1'b1;
  endtask

  // A stopped clock gets 2.0 us and each check that ends in a clear 0.9 us
  // more. One late edge calls for exactly one such check, so the bound is
  // 2.9 us and 0.5 us of margin, less than a further check.
  localparam real LATE_EDGE_BOUND = 3400.0;
  localparam real HANG_LIMIT      = 200.0 * PERIOD_RING;

  task automatic late_edge_in_timeout(input bit to_narrow, input real edge_cycles, input real start_delay);
    realtime select_edge;
    realtime edge_time;
    realtime limit_time;
    realtime first_in;
    real     taken;
    int      late_pulses;
    byte     out_source;
    byte     in_source;
    string   outgoing;
    string   incoming;
    string   runs;
    string   late_high;
    string   direction;
    out_source = to_narrow ? SOURCE_A : SOURCE_B;
    in_source  = to_narrow ? SOURCE_B : SOURCE_A;
    outgoing   = to_narrow ? "clk_a" : "clk_b";
    incoming   = to_narrow ? "clk_b" : "clk_a";
    direction  = to_narrow ? "to narrow" : "to wide";
    if (!clock_checks)
      fail("specification 6.2: the dsp_clk phase check is off during a rate switch");

    // select, incoming clock started
    send_select(even_header(), to_narrow, select_edge);
    expect_restart(to_narrow);
    switch_edge = edge_count;
    watch_pulses("specification 6.2");
    #(select_edge + start_delay - $realtime);
    if (to_narrow)
      run_b = 1'b1;
    else
      run_a = 1'b1;

    // outgoing clock stopped low
    #(select_edge + PERIOD_RING + 1.0 - $realtime);
    if (to_narrow)
      run_a = 1'b0;
    else
      run_b = 1'b0;

    // one rising edge, then held high
    #(select_edge + edge_cycles * PERIOD_RING - $realtime);
    if ((to_narrow ? clk_a : clk_b) != 1'b0 || (to_narrow ? fall_a : fall_b) >= select_edge + 2.0 * PERIOD_RING)
      fail($sformatf("bench error: %s did not stop low before its request dropped", outgoing));
    edge_time = $realtime;
    if (to_narrow) begin
      stop_high_a = 1'b1;
      run_a       = 1'b1;
    end
    else begin
      stop_high_b = 1'b1;
      run_b       = 1'b1;
    end

    // Run is dropped 1 ns after the rise, inside the high phase, so that the
    // clock model holds the level instead of running on.
    #(1.0);
    if (to_narrow)
      run_a = 1'b0;
    else
      run_b = 1'b0;

    // wait for the incoming clock
    limit_time = select_edge + HANG_LIMIT;
    while ((last_source & in_source) == 0 && $realtime < limit_time)
      #(10.0);
    first_in = first_pulse(in_source, select_edge);
    taken    = first_in - select_edge;
    if (first_in < 0.0)
      fail($sformatf("specification 6.2: switch %s hung, no %s pulse on dsp_clk %0.1f us after the select, with %s stopped low and one edge of it at %0.3f ring cycles (dsp_clk %s since %0.3f ns)",
                     direction, incoming, HANG_LIMIT / 1000.0, outgoing, edge_cycles,
                     bb_clk ? "high" : "low", bb_clk ? bb_rise : bb_fall));
    else if (taken > LATE_EDGE_BOUND)
      fail($sformatf("specification 6.2: switch %s took %0.3f us, over the %0.1f us bound, with %s stopped low and one edge of it at %0.3f ring cycles",
                     direction, taken / 1000.0, LATE_EDGE_BOUND / 1000.0, outgoing, edge_cycles));

    // release and settle
    if (to_narrow) begin
      stop_high_a = 1'b0;
      run_a       = 1'b1;
    end
    else begin
      stop_high_b = 1'b0;
      run_b       = 1'b1;
    end
    wait_switch(to_narrow ? 4'b1010 : 4'b1001, 20);
    pulse_watch = 1'b0;

    // pulse order
    runs        = collect_runs(select_edge);
    late_pulses = 0;
    late_high   = "did not pass";
    foreach (pulse_source[i])
      if (pulse_rise[i] >= edge_time && (pulse_source[i] & out_source) != 0) begin
        late_pulses++;
        if (pulse_rise[i] == edge_time)
          late_high = $sformatf("high on dsp_clk for %0.3f us", (pulse_fall[i] - edge_time) / 1000.0);
      end
    note($sformatf("%s stopped low, one edge at %0.3f ring cycles held high (%s): %s, %s", outgoing, edge_cycles,
                   late_high, first_in < 0.0 ? $sformatf("no %s pulse", incoming)
                                             : $sformatf("%s pulse %0.3f us after the select", incoming, taken / 1000.0),
                   runs));
    if (to_narrow ? !runs_in_order(SOURCE_A, SOURCE_B, NO_SOURCE) : !runs_in_order(SOURCE_B, SOURCE_A, NO_SOURCE))
      fail($sformatf("specification 6.2: %s, stopped and given one edge at %0.3f ring cycles, gave dsp_clk pulses %s",
                     outgoing, edge_cycles, runs));
    if (late_pulses > 1)
      fail($sformatf("specification 6.2: %s passed %0d pulses to dsp_clk from its edge at %0.3f ring cycles, expected at most one",
                     outgoing, late_pulses, edge_cycles));

    // outputs at the new rate
    wait_outputs(2, 6000);
  endtask

  task automatic mux_race_part_3();
    step("outgoing clock stopped low, then one edge late in its timeout, both directions");
    run_b = 1'b0;
    wait_ring(2);
    for (int trial = 0; trial < 4; trial++) begin
      late_edge_in_timeout(1'b1, 15.25 + 0.85 * trial, 4.0 + 12.0 * trial);
      run_a = 1'b0;
      wait_ring(2);
      late_edge_in_timeout(1'b0, 15.60 + 0.75 * trial, 10.0 + 12.0 * trial);
      run_b = 1'b0;
      wait_ring(2);
    end
    run_b = 1'b1;
  endtask

  task automatic test_mux_race();
    watchdog_us = 1500.0;
    init_block();
    wait_outputs(2);
    check_state = CHECK_OFF;
    run_part(31);
    run_part(32);
    datapath_narrow = 1'b0;
    dsp_period      = period_a;
    reset_from_unknown();
    wait_outputs(4);
    run_part(33);
    wait_outputs(4);
  endtask

  initial begin
    while (part_running != 31)
      @(part_running);
    mux_race_part_1();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 32)
      @(part_running);
    mux_race_part_2();
    part_done = 1'b1;
  end

  initial begin
    while (part_running != 33)
      @(part_running);
    mux_race_part_3();
    part_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // stale_access: a frame after one whose ready missed its deadline
  // ---------------------------------------------------------------------------

  localparam bit [31:0] STALE_WORD = 32'h00AB_CDEF;
  localparam bit [31:0] STALE_NCO  = 32'h0012_3456;

  task automatic stale_access(input int gap, input bit write);
    longint    a;
    int        id;
    int        a_id;
    int        b_id;
    bit        a_accepted;
    bit        b_accepted;
    bit        accepted;
    bit [31:0] a_data;
    bit [31:0] b_data;
    bit [31:0] data;
    bit [31:0] old_nco;
    bit [31:0] expected_nco;
    string     what;

    // The select of clk_b restarts the datapath, whose page copy holds port 0,
    // so frame A waits for the port. clk_b then stops just after the select
    // of clk_a acts, which keeps dsp_clk stopped past frame A's deadline until
    // the timeout clears clk_b's enable.
    old_nco = mirror_nco;
    a = even_header() + 8;
    wait_cycle(a - 8);
    node_send_now(1'b1, RATE_ADDRESS, 32'h1, id);
    wait_cycle(a);
    node_send_now(1'b0, coef_address(0, 5), 32'h0, a_id);
    wait_cycle(a + 4);
    node_send_now(1'b1, RATE_ADDRESS, 32'h0, id);
    mirror_rate = 1'b0;
    wait_cycle(a + 8);
    #(2.0);
    run_b = 1'b0;

    // frame B
    what = write ? $sformatf("write of %h to NCO_FREQ %0d cycles after frame A", STALE_NCO, gap)
                 : $sformatf("read of ID %0d cycles after frame A", gap);
    wait_cycle(a + gap);
    node_send_now(write, write ? NCO_ADDRESS : ID_ADDRESS, write ? STALE_NCO : 32'h0, b_id);
    node_result(a_id, "coefficient read during a switch back to clk_a", a_accepted, a_data);
    node_result(b_id, what, b_accepted, b_data);
    note($sformatf("frame A accepted %0d (data %h), frame B (%s) accepted %0d (data %h)", a_accepted, a_data, what,
                   b_accepted, b_data));
    if (a_accepted && a_data != STALE_WORD)
      fail($sformatf("interface 3.2: the coefficient read of lane 0 word 5 was accepted with %h, expected %h", a_data, STALE_WORD));
    if (!write && b_accepted && b_data != ID_VALUE)
      fail($sformatf("interface 3.2 and 5: frame B, a %s, was accepted with %h, expected ID %h or a refusal",
                     what, b_data, ID_VALUE));

    // later accesses, once dsp_clk runs on clk_a
    do
      node_access(1'b0, MUX_ADDRESS, 32'h0, accepted, data);
    while (data[2:0] != 3'b001 && ring_cycle < a + 400);
    dsp_period = period_a;
    if (data[2:0] != 3'b001)
      fail($sformatf("specification 6.2: MUX_STATUS reads %h 400 cycles after frame A, expected the switch to clk_a done", data));
    else if (data[3] != 1'b1)
      note($sformatf("MUX_STATUS reads %h: the switch back did not time out", data));
    node_access(1'b0, ID_ADDRESS, 32'h0, accepted, data);
    if (!accepted || data != ID_VALUE)
      fail($sformatf("interface 3.2: a read of ID after frame B (a %s) was accepted %0d with %h: the handshake did not return to idle",
                     what, accepted, data));
    expected_nco = write && b_accepted ? STALE_NCO : old_nco;
    for (int n = 0; n < 2; n++) begin
      node_access(1'b0, NCO_ADDRESS, 32'h0, accepted, data);
      if (!accepted)
        fail($sformatf("interface 3.2: a read of NCO_FREQ after frame B (a %s) was not accepted: the handshake did not return to idle", what));
      else if (data != expected_nco)
        fail($sformatf("interface 3.2 and 5: after frame B (a %s, accepted %0d) NCO_FREQ reads %h, expected %h", what,
                       b_accepted, data, expected_nco));
      wait_ring(40);
    end
    mirror_nco = expected_nco;
    node_access(1'b0, coef_address(0, 5), 32'h0, accepted, data);
    if (!accepted || data != STALE_WORD)
      fail($sformatf("interface 3.2: a read of lane 0 word 5 after frame B (a %s) was accepted %0d with %h, expected %h",
                     what, accepted, data, STALE_WORD));
    run_b = 1'b1;
  endtask

  task automatic test_stale_access();
    watchdog_us = 1000.0;
    init_block();
    coef_write(0, 5, STALE_WORD);
    wait_outputs(2);
    for (int gap = 20; gap <= 23; gap++) begin
      check_state = CHECK_OFF;
      stale_access(gap, 1'(gap % 2));
      datapath_narrow = 1'b0;
      reset_from_unknown();
      wait_outputs(2);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  function automatic bit known_test(string name);
    return name == "wide" || name == "narrow" || name == "switch" || name == "resets" || name == "ring"
        || name == "stopped" || name == "scan" || name == "config" || name == "hold_tune" || name == "mux_race"
        || name == "stale_access";
  endfunction

  // Each test runs in a process of its own, which keeps the compiled processes small
  initial begin
    while (!settled)
      @(settled);
    if (test_name == "wide") begin
      test_wide();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "narrow") begin
      test_narrow();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "switch") begin
      test_switch();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "stopped") begin
      test_stopped();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "scan") begin
      test_scan();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "hold_tune") begin
      test_hold_tune();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "mux_race") begin
      test_mux_race();
      finish_run();
    end
  end

  initial begin
    while (!settled)
      @(settled);
    if (test_name == "stale_access") begin
      test_stale_access();
      finish_run();
    end
  end
