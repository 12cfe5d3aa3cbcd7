// IQC testbench runs

    // workload: sustained streaming, kernel switching, capture and correlation

    task test_workload();
      logic [31:0] value;
      longint most_cycles;
      longint first_edge;
      start_up();
      setup_case("workload");
      read_reg(ID, value);
      if (value[7:0] != case_param[0][7:0])
        error($sformatf("ID %h does not match the case's TAPS %0d", value, case_param[0]));

      // Stream the case and compare every output
      start_stream(1);
      first_edge = cycle;
      wait_edges(LATENCY + 4);
      count_stream = 1;
      capture_window(0);

      // Correlate both bands and time each full run from its command to the interrupt
      forget_entries();
      most_cycles = 0;
      for (int band = 0; band < 2; band++) begin
        longint setup;
        longint cycles;
        clear_done();
        wait_pclk(4);
        irq_rise_cycle = -1;
        irq_watch = 1;
        start_correlate(band, 0);
        setup = apb_setup_cycle;
        while (irq_rise_cycle < 0 && cycle - setup < 20000)
          @(posedge pclk);
        irq_watch = 0;
        cycles = irq_rise_cycle - (setup + 3);
        $display("%0.3f ns: full run of band %0d done within %0d cycles of its command", $realtime, band, cycles);
        if (irq_rise_cycle < 0)
          error("irq did not rise at the end of a full run");
        most_cycles = cycles > most_cycles ? cycles : most_cycles;
        wait_done(1);
        read_entries(band, 0, FULL);
        correlate_band(band, 1);
        read_entries(band, GAIN, 1);
      end
      match_case_window(0);

      // Let every record pass once more while the stream runs
      while (cycle - first_edge < 2 * case_length)
        @(posedge pclk);
      count_stream = 0;
      report_latency();
      $display("FIGURE samples_per_cycle %0.3f", real'(stream_checked) / real'(stream_edges));
      $display("FIGURE correlator_cycles %0d", most_cycles);
      if (stream_edges < 2 * case_length)
        error($sformatf("only %0d output cycles were checked", stream_edges));
    endtask

    // Latency from din to dout, measured over the last 1024 edges for each band
    task report_latency();
      int found [2];
      for (int band = 0; band < 2; band++) begin
        found[band] = -1;
        for (int latency = 1; latency <= 24 && found[band] < 0; latency++) begin
          bit all;
          all = 1;
          for (longint edge_index = cycle - 1024; edge_index < cycle && all; edge_index++) begin
            int m;
            m = slot(edge_index - latency);
            if (!check_ok[m] || alt_ok[m])
              continue;
            if (seen_dout[slot(edge_index)][32 * (1 - band) +: 32] != expect_main[m][32 * (1 - band) +: 32])
              all = 0;
          end
          if (all)
            found[band] = latency;
        end
        $display("%0.3f ns: band %s latency %0d cycles", $realtime, band == 0 ? "A" : "B", found[band]);
      end
      if (found[0] != LATENCY || found[1] != LATENCY)
        error($sformatf("latency is %0d cycles for band A and %0d for band B, expected %0d", found[0], found[1], LATENCY));
      $display("FIGURE latency_cycles %0d", found[0] > found[1] ? found[0] : found[1]);
    endtask

    // Case runs

    task test_two_captures();
      start_up();
      setup_case("two_captures");
      start_stream(1);
      for (int window = 0; window < 2; window++) begin
        capture_window(window);
        correlate_all();
        match_case_window(window);
      end
    endtask

    task test_perfect_loop();
      start_up();
      setup_case("perfect_loop");
      start_stream(1);
      capture_window(0);
      correlate_all();
      match_case_window(0);
      for (int band = 0; band < 2; band++)
        for (int entry = GRAM; entry < FULL; entry++)
          if (read_back[band][entry].re != 0 || read_back[band][entry].im != 0)
            error($sformatf("cross entry %0d of band %0d is %s with a perfect loop", entry, band,
                            show(read_back[band][entry])));
    endtask

    task test_extremes();
      start_up();
      setup_case("extremes");
      start_stream(1);
      capture_window(0);
      correlate_all();
      match_case_window(0);
      wait_edges(case_length);
    endtask

    // Each pass writes its own entries and leaves every other word as it was
    task test_gain();
      cplx_t earlier [2][PER_BAND];
      start_up();
      setup_case("gain");
      start_stream(1);
      capture_window(0);
      forget_entries();
      for (int step = 0; step < 4; step++) begin
        int band;
        bit gain_pass;
        band = step == 0 || step == 3 ? 0 : 1;
        gain_pass = step == 0 || step == 2;
        for (int b = 0; b < 2; b++)
          for (int entry = 0; entry < PER_BAND; entry++)
            read_entry(b, entry, earlier[b][entry]);
        $display("%0.3f ns: %s of band %0d", $realtime, gain_pass ? "gain pass" : "full run", band);
        correlate_band(band, gain_pass);
        for (int b = 0; b < 2; b++)
          for (int entry = 0; entry < PER_BAND; entry++) begin
            cplx_t later;
            bit written;
            read_entry(b, entry, later);
            written = b == band && (gain_pass ? entry == GAIN : entry < FULL);
            if (written) begin
              read_back[b][entry] = later;
              read_valid[b][entry] = 1;
            end else if (!same(later, earlier[b][entry]))
              error($sformatf("band %0d entry %0d changed from %s to %s in a run that does not compute it", b, entry,
                              show(earlier[b][entry]), show(later)));
          end
      end
      match_case_window(0);
      for (int band = 0; band < 2; band++)
        $display("%0.3f ns: band %0d gain estimate %0.4f %0.4f", $realtime, band,
                 real'(read_back[band][GAIN].re) / real'(read_back[band][0].re),
                 real'(read_back[band][GAIN].im) / real'(read_back[band][0].re));
    endtask

    // busy: commands refused while a unit runs

    task refuse(logic [11:0] address, logic [31:0] data);
      response_t response;
      command(address, data, response);
      if (response != SLVERR)
        error($sformatf("command %h to 0x%h while busy ended %s, expected PSLVERR", data, address, response_name(response)));
    endtask

    task test_busy();
      logic [31:0] value;
      start_up();
      setup_case("workload");
      start_stream(1);

      // Capture, with every start refused while it runs
      wait_record(int'(case_param[7]) + 48);
      start_capture(int'(case_param[8]));
      read_status(value);
      refuse(CAPTURE, 32'(case_param[8] + 5));
      refuse(CORRELATE, 32'h0);
      refuse(CORRELATE, 32'h3);
      read_status(value);
      if (!value[0] || value[1])
        error($sformatf("STATUS %h during a capture", value));
      wait_done(0);

      // Full run of band A, with every start refused and the loop gain changed under it
      forget_entries();
      start_correlate(0, 0);
      read_status(value);
      wait_edges(RUN_CYCLES / 12);
      refuse(CAPTURE, 32'h0);
      refuse(CORRELATE, 32'h0);
      refuse(CORRELATE, 32'h1);
      refuse(CORRELATE, 32'h2);
      write_reg(LOOP_GAIN, ~gain_value);
      read_status(value);
      if (value[0] || !value[1])
        error($sformatf("STATUS %h during a full run", value));
      wait_edges(RUN_CYCLES / 3);
      refuse(CAPTURE, 32'h7);
      wait_done(1);
      read_entries(0, 0, FULL);
      write_reg(LOOP_GAIN, gain_value);

      // The frame and band B are untouched by the refused commands
      correlate_band(1, 0);
      read_entries(1, 0, FULL);
      correlate_band(0, 1);
      read_entries(0, GAIN, 1);
      match_case_window(0);
    endtask

    // collisions: cfg_apply pulses, commits and ACC reads that meet

    task test_collisions();
      int quiet_commit;
      int quiet_read;
      logic [255:0] contents;
      start_up();
      setup_case("two_captures");
      stream_cfg = 0;
      stream_next = 0;
      stream_on = 1;

      // Strong, distinct sets to tell pulses apart
      quiet_commit = 0;
      for (int set = 32; set < 40; set++) begin
        commit_expect(set, random_set(511));
        quiet_commit = apb_waits > quiet_commit ? apb_waits : quiet_commit;
      end
      $display("%0.3f ns: commits take up to %0d wait states", $realtime, quiet_commit);

      // Back-to-back pulses: the second of a pair is ignored, the third of a run is taken
      @(posedge clk);
      pulse_at(cycle + 10, 32);
      pulse_at(cycle + 11, 33);
      pulse_at(cycle + 30, 34);
      pulse_at(cycle + 31, 35);
      pulse_at(cycle + 32, 36);
      pulse_at(cycle + 50, 37);
      pulse_at(cycle + 52, 38);
      pulse_at(cycle + 53, 39);
      pulse_at(cycle + 70, 32);
      wait_edges(100);

      // Commits that meet cfg_apply reads of the same set and of another one
      for (int trial = 0; trial < 8; trial++) begin
        int set;
        int first;
        longint from;
        response_t response;
        set = 40 + trial;
        commit_expect(set, random_set(511));
        contents = random_set(511);
        for (int word = 0; word < 8; word++)
          write_reg(KERNEL_DATA + 12'(4 * word), contents[32 * word +: 32]);
        @(posedge clk);
        first = pulse_count;
        from = cycle + 4 + trial % 2;
        for (int pulse = 0; pulse < 40; pulse++)
          pulse_at(from + 2 * pulse, trial < 6 ? set : 32 + trial);
        wait_pclk(1 + trial / 2);
        bank_next[set] = contents;
        bank_pending[set] = 1;
        command(KERNEL_COMMIT, 32'(set), response);
        if (response != OKAY)
          error($sformatf("commit of set %0d under cfg_apply ended %s", set, response_name(response)));
        if (apb_waits > quiet_commit + 1)
          error($sformatf("commit of set %0d under cfg_apply waited %0d cycles, %0d without", set, apb_waits, quiet_commit));
        bank[set] = contents;
        bank_pending[set] = 0;
        wait_edges(100);
        void'(pulse_verdict(first));
        if (trial >= 6)
          load_set(set);
      end

      // ACC reads while the correlator writes its entries back
      capture_window(0);
      correlate_band(1, 0);
      read_entries(1, 0, FULL);
      correlate_band(0, 0);
      read_entries(0, 0, FULL);
      acc_wait_seen = 0;
      for (int entry = 0; entry < FULL; entry++) begin
        cplx_t value;
        read_entry(0, entry, value);
      end
      quiet_read = acc_wait_seen;
      $display("%0.3f ns: ACC reads take up to %0d wait states", $realtime, quiet_read);
      match_case_window(0);
      for (int round = 0; round < 2; round++) begin
        cplx_t old_entries [PER_BAND];
        old_entries = read_back[0];
        capture_window(1 - round);
        acc_wait_limit = quiet_read + 1;
        read_during_run(old_entries);
        acc_wait_limit = 40;
        forget_entries();
        read_entries(0, 0, FULL);
        correlate_band(0, 1);
        read_entries(0, GAIN, 1);
        correlate_band(1, 1);
        read_entries(1, GAIN, 1);
        match_case_window(1 - round);
        check_logged_reads(old_entries);
      end
    endtask

    // Reads made during a run, checked once the new entries are known
    int logged_reads = 0;
    int logged_word [64];
    logic [31:0] logged_data [64];

    task check_logged_reads(cplx_t old_entries [PER_BAND]);
      for (int index = 0; index < logged_reads; index++) begin
        int entry;
        logic [31:0] old_value;
        logic [31:0] new_value;
        entry = logged_word[index] / 2;
        old_value = logged_word[index] % 2 ? 32'(old_entries[entry].im) : 32'(old_entries[entry].re);
        new_value = logged_word[index] % 2 ? 32'(read_back[0][entry].im) : 32'(read_back[0][entry].re);
        if (logged_data[index] != old_value && logged_data[index] != new_value)
          error($sformatf("ACC word %0d read %h during a run, expected the old %h or the new %h", logged_word[index],
                          logged_data[index], old_value, new_value));
      end
    endtask

    // One ACC read of the low half of a word at a pclk edge, logged for a later check
    task half_read(int word, logic [31:0] old_value, output bit is_new);
      response_t response;
      logic [31:0] data;
      apb(0, ACC + 12'(8 * word), 0, 0, data, response, 1);
      if (response != OKAY)
        error($sformatf("ACC read of word %0d during a run ended %s", word, response_name(response)));
      if (apb_waits > acc_wait_limit)
        error($sformatf("ACC read of word %0d during a run waited %0d cycles, at most %0d allowed", word, apb_waits,
                        acc_wait_limit));
      if (logged_reads < 64) begin
        logged_word[logged_reads] = word;
        logged_data[logged_reads] = data;
        logged_reads++;
      end
      is_new = data != old_value;
    endtask

    // Full run of band A with reads aimed at the cycle where each entry is written
    task read_during_run(cplx_t old_entries [PER_BAND]);
      longint last_old;
      longint first_new;
      longint accepted;
      bit is_new;
      logged_reads = 0;
      start_correlate(0, 0);
      accepted = apb_done_cycle;

      // Learn when entry 0 is written by reading its real part back to back
      last_old = -1;
      first_new = -1;
      wait_pclk(80);
      while (first_new < 0 && cycle - accepted < 1500) begin
        longint request;
        request = cycle;
        half_read(0, 32'(old_entries[0].re), is_new);
        if (is_new)
          first_new = request;
        else
          last_old = request;
      end
      if (first_new < 0 || last_old < 0) begin
        error("the first entry of a full run was never seen written");
        wait_done(1);
        return;
      end

      // Narrow the request cycle that meets the write, one read per pass, then aim at it
      for (int entry = 1; entry < FULL; entry++) begin
        longint target;
        int word;
        logic [31:0] old_value;
        bit imaginary;
        target = (last_old + first_new) / 2 + 512 * entry;
        if (entry > 5)
          target += (entry % 3) - 1;
        imaginary = entry > 5 && entry % 2 == 1;
        word = 2 * entry + imaginary;
        old_value = imaginary ? 32'(old_entries[entry].im) : 32'(old_entries[entry].re);
        while (cycle + 4 < target)
          @(posedge pclk);
        half_read(word, old_value, is_new);
        if (entry <= 5 && !imaginary) begin
          if (is_new)
            first_new = target - 512 * entry;
          else
            last_old = target - 512 * entry;
        end
      end
      $display("%0.3f ns: reads requested %0d to %0d cycles after the command meet the first write", $realtime,
               last_old - accepted, first_new - accepted);
      wait_done(1);
    endtask

    // registers: reset values, access rules, W1C and irq

    task test_registers();
      logic [31:0] value;
      logic [31:0] kernel_words [8];
      logic [3:0] strobes [6] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011, 4'b1101};
      logic [11:0] unmapped [14] = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h3FC, 12'h800, 12'h810, 12'hC14,
                                     12'h818, 12'hFFC, 12'h001, 12'h006, 12'h402, 12'h7FF};
      start_up(0);
      wait_clk_ready();
      check_reset_values();

      // Read-only and write-only registers
      write_expect(ID, 32'h0, SLVERR);
      check_reg(ID, ID_VALUE);
      for (int word = 0; word < 4; word++)
        write_expect(ACC + 12'(4 * word), 32'hFFFF_FFFF, SLVERR);

      // Read and write back
      for (int round = 0; round < 4; round++) begin
        value = 32'(next_random(apb_random));
        write_reg(LOOP_GAIN, value);
        check_reg(LOOP_GAIN, value);
        write_reg(CONTROL, 32'(round));
        check_reg(CONTROL, 32'(round), 32'h3);
      end
      for (int word = 0; word < 8; word++) begin
        kernel_words[word] = 32'(next_random(apb_random));
        write_reg(KERNEL_DATA + 12'(4 * word), kernel_words[word]);
      end
      for (int word = 0; word < 8; word++)
        check_reg(KERNEL_DATA + 12'(4 * word), kernel_words[word]);
      write_reg(CONTROL, 0);
      gain_value = 32'h0000_4000;
      write_reg(LOOP_GAIN, gain_value);

      // Partial strobes change nothing
      for (int index = 0; index < 6; index++) begin
        write_expect(CONTROL, 32'h3, SLVERR, strobes[index]);
        write_expect(LOOP_GAIN, 32'h1234_5678, SLVERR, strobes[index]);
        write_expect(KERNEL_DATA + 12'(4 * index), ~kernel_words[index], SLVERR, strobes[index]);
        write_expect(STATUS, 32'hFFFF_FFFF, SLVERR, strobes[index]);
        write_expect(CAPTURE, 32'h0, SLVERR, strobes[index]);
        write_expect(CORRELATE, 32'h0, SLVERR, strobes[index]);
        write_expect(KERNEL_COMMIT, 32'h5, SLVERR, strobes[index]);
      end
      check_reg(CONTROL, 0, 32'h3);
      check_reg(LOOP_GAIN, gain_value);
      for (int word = 0; word < 8; word++)
        check_reg(KERNEL_DATA + 12'(4 * word), kernel_words[word]);

      // Unmapped addresses
      for (int index = 0; index < 14; index++) begin
        read_expect(unmapped[index], value, SLVERR);
        write_expect(unmapped[index], 32'h0000_0003, SLVERR);
      end
      check_reg(CONTROL, 0, 32'h3);
      check_reg(LOOP_GAIN, gain_value);
      read_status(value);
      wait_edges(800);
      read_status(value);

      // A commit refused by its strobes leaves the set as it was
      bank[5] = random_set(511);
      commit_expect(5, bank[5]);
      for (int word = 0; word < 8; word++)
        write_reg(KERNEL_DATA + 12'(4 * word), kernel_words[word]);
      write_expect(KERNEL_COMMIT, 32'h5, SLVERR, 4'b0111);
      @(posedge clk);
      pulse_at(cycle + 5, 5);
      wait_edges(40);

      // Done bits, W1C and every irq enable
      start_capture(0);
      wait_done(0);
      start_correlate(1, 1, 0);
      wait_done(1);
      check_reg(STATUS, 32'h300, 32'h307);
      for (int enable = 0; enable < 4; enable++) begin
        write_reg(CONTROL, 32'(enable));
        wait_pclk(4);
        if (irq != (enable != 0))
          error($sformatf("irq %b with both done bits and CONTROL %0d", irq, enable));
      end
      write_reg(STATUS, 32'h0000_00FF);
      check_reg(STATUS, 32'h300, 32'h307);
      write_reg(STATUS, 32'h0000_0100);
      check_reg(STATUS, 32'h200, 32'h307);
      wait_pclk(4);
      for (int enable = 0; enable < 4; enable++) begin
        write_reg(CONTROL, 32'(enable));
        wait_pclk(4);
        if (irq != enable[1])
          error($sformatf("irq %b with done bit 9 and CONTROL %0d", irq, enable));
      end
      write_reg(STATUS, 32'h0000_0200);
      check_reg(STATUS, 32'h000, 32'h307);
      start_capture(7);
      wait_done(0);
      for (int enable = 0; enable < 4; enable++) begin
        write_reg(CONTROL, 32'(enable));
        wait_pclk(4);
        if (irq != enable[0])
          error($sformatf("irq %b with done bit 8 and CONTROL %0d", irq, enable));
      end
      write_reg(STATUS, 32'h0000_0300);
      check_reg(STATUS, 32'h000, 32'h307);

      // In test mode the reset pins act without their synchronizers, and still reset every register
      write_reg(CONTROL, 3);
      write_reg(LOOP_GAIN, 32'h1357_9BDF);
      bus_test_mode = 1;
      wait_pclk(2);
      reset_both(RESET_NS);

      // Leave test mode only once the synchronizers hold the released reset, or their stale reset would act
      wait_pclk(4);
      bus_test_mode = 0;
      wait_pclk(2);
      gain_value = 32'h0000_4000;
      wait_clk_ready();
      check_reset_values();

      // The last words of the ACC window answer
      for (int part = 0; part < 2; part++) begin
        logic [63:0] word;
        acc_read(127 - part, word);
      end

      // Entries of a frame with the longest observation delay, through the ACC window
      for (int delay = 255; delay >= 128; delay -= 127) begin
        longint s;
        start_capture(delay);
        wait_done(0);
        forget_entries();
        start_correlate(delay % 2, 1);
        wait_done(1);
        read_entries(delay % 2, GAIN, 1);
        match_reference(s);
      end
    endtask

    // apb_sequences: transfers back to back with psel held, then apart by idle gaps of varying length

    // Check that a stretch of transfers kept the idle cycles that idle() chose
    task check_gaps(string stretch, longint idle_before, longint gaps_before, longint transfers_before);
      longint idle_cycles;
      idle_cycles = apb_idle_edges - idle_before;
      $display("%0.3f ns: %s: %0d transfers with %0d idle cycles between them", $realtime, stretch,
               apb_transfers - transfers_before, idle_cycles);
      if (idle_cycles != gap_total - gaps_before)
        error($sformatf("%s held psel low for %0d cycles, the master chose %0d", stretch, idle_cycles,
                        gap_total - gaps_before));
    endtask

    // Local and remote transfers of every kind, with their read data checked
    task register_burst(int round);
      logic [31:0] value;
      logic [31:0] words [8];
      longint idle_before;
      longint gaps_before;
      longint transfers_before;
      longint s;

      // Mark the start at a pclk edge
      @(posedge pclk);
      idle_before = apb_idle_edges;
      gaps_before = gap_total;
      transfers_before = apb_transfers;

      // Capture, with the starts that it refuses
      start_capture(3 + round);
      refuse(CORRELATE, {31'd0, 1'(round)});
      refuse(CAPTURE, 32'h5);
      read_status(value);

      // Write the local registers, then read them back
      gain_value = {16'(int'(next_random(apb_random) % 1024) - 512), 16'(16384 + int'(next_random(apb_random) % 1024) - 512)};
      for (int word = 0; word < 8; word++)
        words[word] = 32'(next_random(apb_random));
      write_reg(CONTROL, 32'(1 + round));
      write_reg(LOOP_GAIN, gain_value);
      for (int word = 0; word < 8; word++)
        write_reg(KERNEL_DATA + 12'(4 * word), words[word]);
      check_reg(ID, ID_VALUE);
      check_reg(CONTROL, 32'(1 + round), 32'h3);
      check_reg(LOOP_GAIN, gain_value);
      for (int word = 0; word < 8; word++)
        check_reg(KERNEL_DATA + 12'(4 * word), words[word]);
      for (logic [11:0] address = CAPTURE; address <= KERNEL_COMMIT; address += 4)
        check_reg(address, 0);

      // Read each write straight back
      for (int word = 7; word >= 0; word--) begin
        words[word] = ~words[word];
        write_reg(KERNEL_DATA + 12'(4 * word), words[word]);
        check_reg(KERNEL_DATA + 12'(4 * word), words[word]);
      end

      // Refused accesses between good ones
      write_expect(LOOP_GAIN, ~gain_value, SLVERR, 4'b0111);
      check_reg(LOOP_GAIN, gain_value);
      write_expect(ID, 32'h0, SLVERR);
      check_reg(ID, ID_VALUE);
      read_expect(12'h044, value, SLVERR);
      write_expect(12'h800, 32'h3, SLVERR);
      check_reg(CONTROL, 32'(1 + round), 32'h3);
      read_status(value);

      // Commit a set, which waits on the clk side
      commit_expect(48 + round, random_set(511));
      check_reg(ID, ID_VALUE);
      check_gaps($sformatf("register stretch %0d", round), idle_before, gaps_before, transfers_before);

      // Prove the commit through the outputs, and let the capture end
      load_set(48 + round);
      wait_done(0);

      // Full run and gain pass of one band, read back in one stretch each
      forget_entries();
      correlate_band(round, 0);
      @(posedge pclk);
      idle_before = apb_idle_edges;
      gaps_before = gap_total;
      transfers_before = apb_transfers;
      read_entries(round, 0, FULL);
      check_gaps($sformatf("ACC stretch %0d", round), idle_before, gaps_before, transfers_before);
      correlate_band(round, 1);
      read_entries(round, GAIN, 1);
      match_reference(s);
    endtask

    task test_apb_sequences();
      start_up(0);
      wait_clk_ready();
      for (int round = 0; round < 2; round++) begin
        gap_least = 0;
        gap_most = round == 0 ? 0 : 5;
        if (round == 0)
          $display("%0.3f ns: round 0, transfers back to back with psel held", $realtime);
        else
          $display("%0.3f ns: round 1, 0 to 5 idle cycles between transfers", $realtime);
        register_burst(round);
      end
      gap_most = -1;
    endtask

    // Resets: each alone and both together, swept over every cycle of a transfer

    localparam real RESET_NS = 40.0;

    logic [63:0] baseline [2];
    int baseline_word = 0;
    int trial_count = 0;
    int outcomes [3][3];
    real latest_okay = 0;

    // Both resets, or one, for the minimum length from the next pclk edge
    task pulse_resets(bit clk_side, bit apb_side);
      @(posedge pclk);
      arm_resets(0.0, clk_side, apb_side, RESET_NS);
      wait_released();
    endtask

    // The gain entry of band A as a known ACC word
    task learn_baseline();
      longint s;
      start_capture(3);
      wait_done(0);
      forget_entries();
      start_correlate(0, 1);
      wait_done(1);
      read_entries(0, GAIN, 1);
      match_reference(s);
      baseline_word = 2 * GAIN;
      baseline[0] = 64'(read_back[0][GAIN].re);
      baseline[1] = 64'(read_back[0][GAIN].im);
      if (baseline[0] == 0 || baseline[1] == 0)
        error("the gain entry is zero, so it cannot show a cleared word");
    endtask

    task check_baseline();
      logic [63:0] value;
      for (int part = 0; part < 2; part++) begin
        acc_read(baseline_word + part, value);
        if (value != baseline[part])
          error($sformatf("ACC word %0d reads %h after a reset, expected %h", baseline_word + part, value, baseline[part]));
      end
    endtask

    // Accesses that need the clk logic, repeated with PSLVERR until it has left reset
    task served_access(int kind, int set, logic [255:0] contents, realtime serve_by);
      response_t response;
      logic [31:0] data;
      for (int attempt = 0; attempt < 12; attempt++) begin
        case (kind)
          0: begin
            bank_next[set] = contents;
            bank_pending[set] = 1;
            apb(1, KERNEL_COMMIT, 32'(set), 4'b1111, data, response, 1);
            if (response == OKAY) begin
              bank[set] = contents;
              bank_pending[set] = 0;
            end
          end
          1: begin
            apb(0, ACC + 12'(8 * baseline_word), 0, 0, data, response, 1);
            if (response == OKAY && data != baseline[0][31:0])
              error($sformatf("ACC read after a reset returned %h, expected %h", data, baseline[0][31:0]));
          end
          default: begin
            apb(1, CAPTURE, 32'h0, 4'b1111, data, response, 1);
            if (response == OKAY) begin
              running[0] = 1;
              fresh[0] = 1;
              capture_delay = 0;
            end
          end
        endcase
        if (response == OKAY)
          return;
        if (response != SLVERR || $realtime > serve_by) begin
          error($sformatf("access of kind %0d after a reset ended %s at %0.3f ns", kind, response_name(response), $realtime));
          return;
        end
        @(posedge pclk);
      end
      error("an access after a reset was never served");
    endtask

    // Another trial set, whose contents the bench knows
    function int other_set(int set);
      return 8 + (set - 8 + 8) % 16;
    endfunction

    // One reset at a given delay into a transfer, then the checks that follow
    task reset_trial(int kind, real delay, bit clk_side, bit apb_side);
      int set;
      logic [255:0] contents;
      logic [31:0] data;
      response_t response;
      response_t probe;
      realtime grace;
      bit started;
      trial_count++;
      set = 8 + trial_count % 16;
      contents = random_set(511);

      // Stage a kernel set, known to differ from the set in the bank
      if (kind == 0) begin
        for (int word = 0; word < 8; word++)
          write_reg(KERNEL_DATA + 12'(4 * word), contents[32 * word +: 32]);
        bank_next[set] = contents;
        bank_pending[set] = 1;
      end

      // The transfer, with the resets arriving part-way
      clear_done();
      @(posedge pclk);
      reset_pulse_set = 1 + trial_count % 7;
      arm_resets(delay, clk_side, apb_side, RESET_NS);
      case (kind)
        0: apb(1, KERNEL_COMMIT, 32'(set), 4'b1111, data, response, 1);
        1: apb(0, ACC + 12'(8 * baseline_word), 0, 0, data, response, 1);
        default: apb(1, CAPTURE, 32'h0, 4'b1111, data, response, 1);
      endcase
      outcomes[kind][int'(response)]++;
      started = 0;
      grace = 2 * clk_period + 5 * pclk_period;
      if (apb_done_time < reset_assert_time) begin
        if (response != OKAY)
          error($sformatf("a transfer of kind %0d clear of the reset ended %s", kind, response_name(response)));
        started = kind == 2 && response == OKAY;
      end else if (apb_side) begin
        if (response != DROPPED)
          error($sformatf("a transfer of kind %0d under presetn ended %s", kind, response_name(response)));
        started = kind == 2;
      end else begin
        if (response == OKAY && apb_done_time - reset_assert_time > latest_okay)
          latest_okay = apb_done_time - reset_assert_time;
        if (response == OKAY && apb_done_time > reset_assert_time + grace)
          error($sformatf("a transfer of kind %0d ended OKAY %0.3f ns into rst_n", kind, apb_done_time - reset_assert_time));
        if (response == DROPPED)
          error($sformatf("a transfer of kind %0d under rst_n was dropped", kind));
        if (apb_done_time > reset_assert_time + 8 * pclk_period)
          error($sformatf("a transfer of kind %0d pending at rst_n ended %0.3f ns into the reset", kind,
                          apb_done_time - reset_assert_time));
      end
      if (kind == 0 && response == OKAY) begin
        bank[set] = contents;
        bank_pending[set] = 0;
      end
      if (kind == 1 && response == OKAY && data != baseline[0][31:0])
        error($sformatf("ACC read under a reset returned %h, expected %h", data, baseline[0][31:0]));

      // While rst_n alone is still low, clk-side accesses fail at once
      if (clk_side && !apb_side && !reset_released) begin
        while ($realtime < reset_assert_time + 4 * pclk_period)
          @(posedge pclk);
        if ($realtime + 3 * pclk_period < reset_assert_time + RESET_NS) begin
          apb(0, STATUS, 0, 0, data, probe, 1);
          if (probe != OKAY || !data[2])
            error($sformatf("STATUS %h (%s) while rst_n is low", data, response_name(probe)));
        end
        if ($realtime + 2 * pclk_period < reset_assert_time + RESET_NS) begin
          apb(0, ACC + 12'(8 * baseline_word + 4), 0, 0, data, probe, 1);
          if (probe != SLVERR || apb_waits > 1)
            error($sformatf("ACC read while rst_n is low ended %s after %0d wait states", response_name(probe), apb_waits));
        end
      end

      // An access in the first pclk cycle after the reset, of the trial's kind on odd trials
      wait_released();
      if (clk_side) begin
        running = 0;
        fresh = 0;
      end
      if (trial_count % 2 == 0) begin
        apb(0, trial_count % 4 < 2 ? STATUS : ID, 0, 0, data, probe, 1);
        if (probe != OKAY)
          error($sformatf("a register read in the first cycle after a reset ended %s", response_name(probe)));
        else if (trial_count % 4 >= 2 && data != ID_VALUE)
          error($sformatf("ID reads %h in the first cycle after a reset", data));
      end else begin
        served_access(kind == 2 && !clk_side ? 1 : kind, other_set(set), contents,
                      clk_side ? reset_release_time + 8 * pclk_period : 0);
      end

      // Control outputs and registers at their reset values
      if (clk_side)
        wait_clk_ready();
      if (apb_side) begin
        check_reg(CONTROL, 0, 32'h3);
        check_reg(LOOP_GAIN, 32'h0000_4000);
        gain_value = 32'h0000_4000;
        if (kind == 0)
          for (int word = 0; word < 8; word++)
            check_reg(KERNEL_DATA + 12'(4 * word), contents[32 * word +: 32]);
      end
      if (kind == 2 && started && !clk_side)
        wait_idle_after(0);
      else
        read_status(data);
      if (apb_side)
        write_reg(CONTROL, 3);

      // The interrupted transfer took effect wholly or not at all, and the next one is normal
      check_baseline();
      case (kind)
        0: begin
          if (bank_pending[set])
            resolve_set(set);
          if (response == OKAY && bank[set] != contents)
            error($sformatf("commit of set %0d ended OKAY but the set holds its old contents", set));
          if (trial_count % 2 == 1)
            load_set(other_set(set));
          commit_expect(set, random_set(511));
          load_set(set);
        end
        1: check_baseline();
        default: begin
          if (!running[0])
            start_capture(1);
          wait_done(0);
          clear_done();
        end
      endcase

      // Restore a known kernel that the next rst_n must clear
      @(posedge clk);
      pulse_at(cycle + 3, 0);
      wait_edges(20);
    endtask

    // After presetn alone a started capture runs to its end, and its completion may or may not be reported
    task wait_idle_after(int unit);
      logic [31:0] value;
      longint start;
      start = cycle;
      do begin
        wait_pclk(6);
        read_reg(STATUS, value);
        if (cycle - start > 2000) begin
          error("a capture started before presetn did not end");
          break;
        end
      end while (value[unit]);

      // The done bit crosses on its own path, so it may follow the busy bit by a few cycles
      wait_pclk(6);
      read_reg(STATUS, value);
      running[unit] = 0;
      fresh[unit] = 0;
      if (value[8 + unit])
        clear_done();
    endtask

    // Duration of a normal transfer of each kind
    task transfer_time(int kind, output real length);
      logic [31:0] data;
      response_t response;
      case (kind)
        0: begin
          commit_expect(7, random_set(511));
        end
        1: apb(0, ACC + 12'(8 * baseline_word), 0, 0, data, response);
        default: start_capture(0);
      endcase
      length = apb_done_time - apb_setup_time;
      if (kind == 2) begin
        wait_done(0);
        clear_done();
      end
    endtask

    task test_resets(bit clk_side, bit apb_side);
      real length;
      logic [31:0] value;
      // From the start state that the run began with, the minimum reset leaves every control output idle
      start_up(1, RESET_NS);
      wait_clk_ready();
      read_status(value);
      wait_pclk(60);
      read_status(value);
      gain_value = 32'h0000_4000;
      for (int set = 0; set < 24; set++)
        commit_expect(set, random_set(511));
      @(posedge clk);
      pulse_at(cycle + 3, 0);
      learn_baseline();

      // Sweep the reset over each transfer kind
      for (int kind = 0; kind < 3; kind++)
        for (int result = 0; result < 3; result++)
          outcomes[kind][result] = 0;
      for (int kind = 0; kind < 3; kind++) begin
        int trials;
        transfer_time(kind, length);
        trials = int'((length + 3 * pclk_period) / clk_period);
        $display("%0.3f ns: kind %0d transfers take %0.1f ns, %0d trials", $realtime, kind, length, trials);
        for (int trial = 0; trial <= trials; trial++)
          reset_trial(kind, real'(trial) * clk_period + 0.05, clk_side, apb_side);
        $display("%0.3f ns: kind %0d transfers ended OKAY %0d, PSLVERR %0d, dropped %0d times", $realtime, kind,
                 outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
        if (clk_side && !apb_side)
          $display("%0.3f ns: the latest OKAY came %0.1f ns after rst_n fell", $realtime, latest_okay);
      end

      // A reset in the middle of a full run and at the completion of a gain pass
      reset_during_run(clk_side, apb_side);
    endtask

    task reset_during_run(bit clk_side, bit apb_side);
      logic [31:0] value;
      longint setup;
      longint rise;
      cplx_t entries [PER_BAND];
      pair_t reference [512];
      logic [25:0] observed [512];
      longint s;

      // A full run with the reset a third of the way in
      forget_entries();
      start_correlate(1, 0);
      wait_edges(RUN_CYCLES / 3);
      pulse_resets(clk_side, apb_side);
      wait_pclk(1);
      if (clk_side) begin
        running = 0;
        fresh = 0;
        if (apb_side)
          write_reg(CONTROL, 3);
        wait_clk_ready();
        read_status(value);
        if (value[1] || value[9])
          error($sformatf("STATUS %h after rst_n stopped a full run", value));
        wait_edges(RUN_CYCLES);
        read_status(value);
        if (!apb_side)
          check_baseline();
      end else begin
        write_reg(CONTROL, 3);
        read_reg(STATUS, value);
        if (!value[1])
          error($sformatf("STATUS %h does not show the full run busy after presetn", value));
        wait_done(1);
        read_entries(1, 0, FULL);
        match_reference(s);
      end

      // A gain pass whose completion falls inside presetn goes unreported
      if (apb_side) begin
        write_reg(CONTROL, 3);
        gain_value = 32'h0000_4000;
        start_capture(2);
        wait_done(0);
        clear_done();
        irq_rise_cycle = -1;
        irq_watch = 1;
        start_correlate(0, 1);
        setup = apb_setup_cycle;
        while (irq_rise_cycle < 0 && cycle - setup < 3000)
          @(posedge pclk);
        irq_watch = 0;
        rise = irq_rise_cycle - setup;
        wait_done(1);
        clear_done();
        start_correlate(0, 1);
        while (cycle < apb_setup_cycle + rise - int'(8 * pclk_period / clk_period))
          @(posedge clk);
        pulse_resets(clk_side, apb_side);
        running[1] = 0;
        fresh = 0;
        wait_pclk(2);
        write_reg(CONTROL, 3);
        wait_clk_ready();
        wait_edges(200);
        read_status(value);
        if (value[1] || value[9])
          error($sformatf("STATUS %h after a completion inside presetn", value));
      end
    endtask
