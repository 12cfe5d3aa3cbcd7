// IQC testbench

`timescale 1ns/1ps

module iqc_tb;
  import iqc_bench_pkg::*;

  // Design ports
  logic [15:0] din_a_i = 0;
  logic [15:0] din_a_q = 0;
  logic [15:0] din_b_i = 0;
  logic [15:0] din_b_q = 0;
  logic [5:0] cfg_set = 0;
  logic cfg_apply = 0;
  logic [15:0] dout_a_i;
  logic [15:0] dout_a_q;
  logic [15:0] dout_b_i;
  logic [15:0] dout_b_q;
  logic [127:0] north_bf_weight = 0;
  logic north_bf_valid = 0;
  logic [23:0] north_obs_data = 0;
  logic north_obs_band = 0;
  logic north_obs_valid = 0;
  logic [127:0] south_bf_weight;
  logic south_bf_valid;
  logic [23:0] south_obs_data;
  logic south_obs_band;
  logic south_obs_valid;
  logic [11:0] paddr = 0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = 0;
  logic [3:0] pstrb = 0;
  logic [2:0] pprot = 0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic clk = 0;
  logic rst_n = 0;
  logic pclk = 0;
  logic presetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  iqc dut (.*);

  // Run selection
  string test = "workload";
  real clk_period = 0.889;
  real pclk_period = 4.0;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("%0.3f ns: ERROR %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Pseudo-random streams, one per clock domain
  longint unsigned clk_random = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned apb_random = 64'hD1B5_4A32_D192_ED03;

  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Clocks
  initial begin
    int high;
    int low;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period));
    high = int'(clk_period * 500.0);
    low = int'(clk_period * 1000.0 + 0.5) - high;
    forever begin
      #(real'(low) / 1000.0);
      clk = 1;
      #(real'(high) / 1000.0);
      clk = 0;
    end
  end

  realtime pclk_rise = 0;

  initial begin
    #1.7;
    forever begin
      pclk_rise = $realtime;
      pclk = 1;
      #(pclk_period / 2.0);
      pclk = 0;
      #(pclk_period / 2.0);
    end
  end

  // Watchdog
  initial begin
    #400000;
    $display("ERROR watchdog: %s still running at %0.0f ns", test, $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Test case files

  logic [31:0] case_param [0:10];
  logic [263:0] case_kernel [0:7];
  logic [103:0] case_stim [0:4095];
  logic [63:0] case_dout [0:4095];
  logic [79:0] case_entries [0:28671];
  int case_length = 0;

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    $display("%0.3f ns: loading case %s", $realtime, name);
    $readmemh({base, "_param.hex"}, case_param);
    $readmemh({base, "_kernel.hex"}, case_kernel);
    $readmemh({base, "_stim.hex"}, case_stim);
    $readmemh({base, "_dout.hex"}, case_dout);
    $readmemh({base, "_entries.hex"}, case_entries);
    case_length = int'(case_param[2]);
    if (case_param[0] != T || case_param[1] != PER_BAND)
      error($sformatf("case %s was made for TAPS %0d and %0d entries, the design has TAPS %0d", name, case_param[0],
                      case_param[1], T));
    if (case_length < 1024 || case_length > 4096)
      error($sformatf("case %s has %0d records", name, case_length));
  endtask

  // Expected entry of a case window for start cycle s (stream index)
  function automatic cplx_t case_entry(int window, int start, int band, int entry);
    logic [79:0] word;
    int length;
    int first;
    length = int'(case_param[6]);
    first = int'(case_param[7 + 2 * window]);
    word = case_entries[((window * length + start - first) * 2 + band) * PER_BAND + entry];
    return make(s40(word[79:40]), s40(word[39:0]));
  endfunction

  // clk domain: stimulus, history and the output scoreboard

  localparam int DEPTH = 1 << 16;
  localparam int LATENCY = 11;

  longint cycle = 0;
  pair_t sampled_x [DEPTH];
  logic [25:0] sampled_obs [DEPTH];
  int sampled_record [DEPTH];
  logic [63:0] seen_dout [DEPTH];
  logic [63:0] expect_main [DEPTH];
  logic [63:0] expect_alt [DEPTH];
  logic [63:0] expect_case [DEPTH];
  bit check_ok [DEPTH];
  bit alt_ok [DEPTH];
  bit case_ok [DEPTH];
  int pulse_of [DEPTH];
  bit matched_main [DEPTH];

  // Stimulus controls, set by the test sequence
  bit stream_on = 0;
  int stream_next = 0;
  bit stream_cfg = 0;
  bit case_compare = 0;
  int driven_record = -1;
  int random_scale = 32768;
  int pulse_set_at [longint];

  // Kernel bank and coefficient model
  logic [255:0] bank [64];
  logic [255:0] bank_next [64];
  bit bank_pending [64];
  logic [255:0] active = '0;
  logic [255:0] active_alt = '0;
  bit active_has_alt = 0;
  int active_pulse = -1;
  bit kernel_known = 0;
  bit last_accepted = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;

  // Accepted pulses and what they loaded
  localparam int PULSES = 1 << 14;
  int pulse_count = 0;
  longint pulse_edge [PULSES];
  int pulse_set [PULSES];
  bit pulse_old [PULSES];
  bit pulse_new [PULSES];

  // Basis terms of the last T samples, index 0 newest
  cplx_t conj_line [2][T];
  cplx_t cross_line [2][T];

  // Chained buses of the previous edge
  logic [154:0] north_before = '0;

  // Streaming figures
  longint stream_checked = 0;
  longint stream_edges = 0;
  bit count_stream = 0;

  function automatic int slot(longint edge_index);
    return int'(edge_index & (DEPTH - 1));
  endfunction

  function automatic logic [63:0] expected_output(logic [255:0] set);
    logic [31:0] band_out [2];
    for (int band = 0; band < 2; band++) begin
      cplx_t correction;
      correction = make(0, 0);
      for (int t = 0; t < T; t++) begin
        correction = add(correction, mul(coefficient(set, band, 0, t), conj_line[band][t]));
        correction = add(correction, mul(coefficient(set, band, 1, t), cross_line[band][t]));
      end
      band_out[band] = output_sample(band_sample(sampled_x[slot(cycle)], band), correction);
    end
    return {band_out[0], band_out[1]};
  endfunction

  function automatic logic [63:0] dout_now();
    return {dout_a_i, dout_a_q, dout_b_i, dout_b_q};
  endfunction

  function automatic logic [154:0] north_now();
    return {north_bf_weight, north_bf_valid, north_obs_data, north_obs_band, north_obs_valid};
  endfunction

  function automatic logic [154:0] south_now();
    return {south_bf_weight, south_bf_valid, south_obs_data, south_obs_band, south_obs_valid};
  endfunction

  function automatic void observe_clk_edge();
    int n;
    int m;
    bit accepted;
    logic [63:0] seen;
    cycle++;
    n = slot(cycle);

    // Record what this edge samples
    sampled_x[n] = {din_a_i, din_a_q, din_b_i, din_b_q};
    sampled_obs[n] = {north_obs_valid, north_obs_band, north_obs_data};
    sampled_record[n] = driven_record;
    seen = dout_now();
    seen_dout[n] = seen;

    // Check the chained buses, reset or not
    if (cycle >= 3 && south_now() != north_before)
      error($sformatf("south buses %h, expected the north buses of the cycle before, %h", south_now(), north_before));
    north_before = north_now();

    // Follow rst_n and clear the coefficients once the reset has been seen
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      if (rst_high_edges == 1 && rst_low_edges > 0)
        rst_low_edges = 0;
    end
    if (rst_low_edges == 1 && kernel_known)
      for (longint edge_index = cycle - 12; edge_index < cycle; edge_index++) begin
        expect_alt[slot(edge_index)] = sampled_x[slot(edge_index)];
        alt_ok[slot(edge_index)] = check_ok[slot(edge_index)];
      end
    if (rst_low_edges > 5) begin
      active = '0;
      active_has_alt = 0;
      active_pulse = -1;
      kernel_known = 1;
      last_accepted = 0;
    end

    // Load a kernel set on an accepted cfg_apply
    accepted = cfg_apply && !last_accepted && rst_n && rst_high_edges > 6;
    if (cfg_apply && kernel_known && (rst_n ? rst_high_edges <= 6 : rst_low_edges <= 5))
      error("the bench pulsed cfg_apply at the edge of a clk reset");
    last_accepted = accepted;
    if (accepted) begin
      active = bank[cfg_set];
      active_has_alt = bank_pending[cfg_set];
      active_alt = bank_next[cfg_set];
      active_pulse = pulse_count % PULSES;
      pulse_edge[active_pulse] = cycle;
      pulse_set[active_pulse] = int'(cfg_set);
      pulse_old[active_pulse] = 0;
      pulse_new[active_pulse] = 0;
      pulse_count++;
    end

    // Shift the basis terms of this sample in
    for (int band = 0; band < 2; band++) begin
      cplx_t x;
      cplx_t other;
      x = band_sample(sampled_x[n], band);
      other = band_sample(sampled_x[n], 1 - band);
      for (int t = T - 1; t > 0; t--) begin
        conj_line[band][t] = conj_line[band][t - 1];
        cross_line[band][t] = cross_line[band][t - 1];
      end
      conj_line[band][0] = conj_term(x);
      cross_line[band][0] = cross_term(x, other);
    end

    // Expected output of this sample
    check_ok[n] = kernel_known && cycle > T + 8;
    expect_main[n] = expected_output(active);
    alt_ok[n] = 0;
    pulse_of[n] = active_has_alt ? active_pulse : -1;
    if (active_has_alt) begin
      expect_alt[n] = expected_output(active_alt);
      alt_ok[n] = 1;
    end
    if (rst_low_edges >= 1 && rst_low_edges <= 5) begin
      expect_alt[n] = sampled_x[n];
      alt_ok[n] = 1;
      pulse_of[n] = -1;
    end
    case_ok[n] = case_compare && driven_record >= 0;
    if (case_ok[n])
      expect_case[n] = case_dout[driven_record];

    // Compare the output of the sample LATENCY edges back
    m = slot(cycle - LATENCY);
    matched_main[m] = 0;
    if (cycle > LATENCY + 2 && check_ok[m]) begin
      bit main_hit;
      bit alt_hit;
      main_hit = seen == expect_main[m];
      alt_hit = alt_ok[m] && seen == expect_alt[m];
      matched_main[m] = main_hit;
      if (!main_hit && !alt_hit)
        error($sformatf("dout %h for the sample of edge %0d, expected %h%s", seen, cycle - LATENCY, expect_main[m],
                        alt_ok[m] ? $sformatf(" or %h", expect_alt[m]) : ""));
      if (pulse_of[m] >= 0 && main_hit != alt_hit) begin
        if (main_hit)
          pulse_old[pulse_of[m]] = 1;
        else
          pulse_new[pulse_of[m]] = 1;
      end
      if (count_stream) begin
        stream_edges++;
        if (main_hit || alt_hit)
          stream_checked++;
      end
    end
    if (cycle > LATENCY + 2 && case_ok[m] && seen != expect_case[m])
      error($sformatf("dout %h for stream record %0d, the model expects %h", seen, sampled_record[m], expect_case[m]));
  endfunction

  // Drive the inputs of the next edge
  function automatic void drive_clk_inputs();
    logic [103:0] record;
    logic [127:0] weight;
    int record_index;
    for (int word = 0; word < 4; word++)
      weight[word * 32 +: 32] = 32'(next_random(clk_random));
    north_bf_weight = weight;
    north_bf_valid = 1'(next_random(clk_random));
    record_index = -1;
    if (stream_on) begin
      record_index = stream_next;
      record = case_stim[record_index];
      stream_next = (stream_next + 1) % case_length;
    end else begin
      logic [25:0] obs;
      for (int part = 0; part < 4; part++) begin
        longint value;
        value = longint'(next_random(clk_random) % longint'(2 * random_scale)) - random_scale;
        record[48 - 16 * part +: 16] = 16'(value);
      end
      obs = 26'(next_random(clk_random));
      record[89:64] = obs;
      record[103:90] = '0;
    end
    driven_record = record_index;
    din_a_i = record[63:48];
    din_a_q = record[47:32];
    din_b_i = record[31:16];
    din_b_q = record[15:0];
    north_obs_valid = record[89];
    north_obs_band = record[88];
    north_obs_data = record[87:64];
    if (stream_on && stream_cfg) begin
      cfg_apply = record[103];
      cfg_set = record[101:96];
    end else if (pulse_set_at.exists(cycle + 1)) begin
      cfg_apply = 1;
      cfg_set = 6'(pulse_set_at[cycle + 1]);
      pulse_set_at.delete(cycle + 1);
    end else begin
      cfg_apply = 0;
      cfg_set = 6'(next_random(clk_random));
    end
  endfunction

  // Check on the rising edge
  always @(posedge clk)
    observe_clk_edge();

  // Drive on the falling edge, so that no input changes at a rising one
  always @(negedge clk)
    drive_clk_inputs();

  // pclk domain: APB master and the monitors of pready and irq

  typedef enum int {OKAY, SLVERR, DROPPED} response_t;

  int presetn_low_edges = 0;
  int apb_waits = 0;
  longint apb_setup_cycle = 0;
  longint apb_done_cycle = 0;
  realtime apb_setup_time = 0;
  realtime apb_done_time = 0;

  // Register and status model
  logic [1:0] control_model = 0;
  logic [1:0] done_model = 0;
  bit [1:0] running = 0;
  bit [1:0] fresh = 0;
  int irq_settle = 8;
  bit irq_watch = 0;
  longint irq_rise_cycle = -1;
  logic irq_before = 0;

  function automatic string response_name(response_t response);
    return response == OKAY ? "OKAY" : response == SLVERR ? "PSLVERR" : "dropped";
  endfunction

  // Check pready and irq in every pclk cycle
  always @(posedge pclk) begin
    logic expected_irq;
    bit irq_known;
    if (!presetn)
      presetn_low_edges++;
    else
      presetn_low_edges = 0;
    if (presetn_low_edges >= 4 && pready)
      error("pready is high while the pclk logic is in reset");
    if (presetn_low_edges >= 4 && irq)
      error("irq is high while the pclk logic is in reset");
    if (presetn_low_edges == 1) begin
      control_model = 0;
      done_model = 0;
      fresh = 0;
      irq_settle = 4;
    end
    expected_irq = |(done_model & control_model);
    irq_known = (running & control_model) == 0;
    if (irq_settle > 0)
      irq_settle--;
    else if (irq_known && irq != expected_irq)
      error($sformatf("irq %b, expected %b from STATUS done %b and CONTROL %b", irq, expected_irq, done_model, control_model));
    if (irq_watch && irq && !irq_before && irq_rise_cycle < 0)
      irq_rise_cycle = cycle;
    irq_before = irq;
  end

  // APB driver, a fixed time after each pclk edge
  localparam real DRIVE_NS = 0.1;
  bit bus_psel = 0;
  bit bus_penable = 0;
  bit bus_pwrite = 0;
  logic [11:0] bus_paddr = 0;
  logic [31:0] bus_pwdata = 0;
  logic [3:0] bus_pstrb = 0;
  logic [2:0] bus_pprot = 0;
  bit bus_test_mode = 0;

  always @(posedge pclk) begin
    #(DRIVE_NS);
    psel = bus_psel;
    penable = bus_penable;
    pwrite = bus_pwrite;
    paddr = bus_paddr;
    pwdata = bus_pwdata;
    pstrb = bus_pstrb;
    pprot = bus_pprot;
    test_mode = bus_test_mode;
  end

  // Check APB4 in the middle of each pclk cycle, because every APB signal moves just after a rising edge
  apb_enable_with_select: assert property (@(negedge pclk) disable iff (!presetn) penable |-> psel)
    else error("apb_enable_with_select: penable is high without psel");
  apb_setup_then_access: assert property (@(negedge pclk) disable iff (!presetn) psel && !penable |=> psel && penable)
    else error("apb_setup_then_access: a setup phase is not followed by an access phase");
  apb_access_after_setup: assert property (@(negedge pclk) disable iff (!presetn)
                                           psel && penable |-> $past(psel && !(penable && pready)))
    else error("apb_access_after_setup: an access phase follows no setup phase");
  apb_wait_held: assert property (@(negedge pclk) disable iff (!presetn) psel && penable && !pready |=> psel && penable)
    else error("apb_wait_held: the master left a transfer before pready");
  apb_stable_paddr: assert property (@(negedge pclk) disable iff (!presetn) psel && penable |-> $stable(paddr))
    else error("apb_stable_paddr: paddr changed during a transfer");
  apb_stable_pwrite: assert property (@(negedge pclk) disable iff (!presetn) psel && penable |-> $stable(pwrite))
    else error("apb_stable_pwrite: pwrite changed during a transfer");
  apb_stable_pwdata: assert property (@(negedge pclk) disable iff (!presetn) psel && penable && pwrite |-> $stable(pwdata))
    else error("apb_stable_pwdata: pwdata changed during a write");
  apb_stable_pstrb: assert property (@(negedge pclk) disable iff (!presetn) psel && penable |-> $stable(pstrb))
    else error("apb_stable_pstrb: pstrb changed during a transfer");
  apb_stable_pprot: assert property (@(negedge pclk) disable iff (!presetn) psel && penable |-> $stable(pprot))
    else error("apb_stable_pprot: pprot changed during a transfer");
  apb_read_strobes: assert property (@(negedge pclk) disable iff (!presetn) psel && !pwrite |-> pstrb == 4'b0000)
    else error("apb_read_strobes: pstrb is not zero during a read");

  // Check that the slave answers only in an access phase
  apb_response_in_access: assert property (@(negedge pclk) disable iff (!presetn) !(psel && penable) |-> !pready && !pslverr)
    else error($sformatf("apb_response_in_access: pready %b and pslverr %b outside an access phase", pready, pslverr));

  // Take pready only in an access phase
  function automatic bit response_ready();
    if (!(psel && penable))
      error("the bench sampled pready outside an access phase");
    return pready;
  endfunction

  // Count transfers and idle cycles
  longint apb_idle_edges = 0;
  longint apb_transfers = 0;

  always @(negedge pclk)
    if (!psel)
      apb_idle_edges++;

  // Break APB4 once on purpose, to see a check fire. This is for runs by hand only, for example
  // obj/bench +test=apb_sequences +apb_fault=skip_setup, and such a run must end in BENCH FAIL.
  // Faults: enable_alone, skip_setup, no_access, sample_early, abort, paddr, pwrite, pwdata, pstrb, pprot, read_strobes
  string apb_fault = "";
  bit apb_fault_used = 0;

  initial
    void'($value$plusargs("apb_fault=%s", apb_fault));

  function automatic bit fault_due(bit write, logic [11:0] address);
    bit eligible;
    if (apb_fault == "" || apb_fault_used || !presetn || !rst_n)
      return 0;
    case (apb_fault)
      "pwdata", "pstrb": eligible = write;
      "read_strobes": eligible = !write;
      "abort": eligible = !write && address >= ACC;
      default: eligible = 1;
    endcase
    if (eligible) begin
      apb_fault_used = 1;
      $display("%0.3f ns: breaking APB4 on purpose (%s) in the transfer to 0x%h", $realtime, apb_fault, address);
    end
    return eligible;
  endfunction

  // Reset driver, armed at a pclk edge and timed from it
  bit reset_armed = 0;
  real reset_delay = 0;
  real reset_length = 40.0;
  bit reset_clk_side = 0;
  bit reset_apb_side = 0;
  int reset_pulse_set = 1;
  realtime reset_assert_time = 0;
  realtime reset_release_time = 0;
  bit reset_released = 1;

  always @(posedge pclk) begin
    #(DRIVE_NS / 2);
    if (reset_armed) begin
      reset_armed = 0;
      if (reset_delay > DRIVE_NS / 2)
        #(reset_delay - DRIVE_NS / 2);
      reset_assert_time = $realtime;
      if (reset_clk_side)
        rst_n = 0;
      if (reset_apb_side)
        presetn = 0;

      // A cfg_apply pulse inside rst_n must be ignored
      if (reset_clk_side && kernel_known)
        pulse_set_at[cycle + 20] = reset_pulse_set;
      #(reset_length);
      if (reset_clk_side)
        rst_n = 1;
      if (reset_apb_side)
        presetn = 1;
      reset_release_time = $realtime;
      reset_released = 1;
    end
  end

  // Test sequences, as methods so that Verilator keeps each one a function of its own
  // (class code drives no design input itself, because Verilator then misses the change in the design's logic)
  class runner;

    // Wait before a transfer, for the next pclk edge or for a random gap from the range
    int gap_least = -1;
    int gap_most = -1;
    longint gap_total = 0;

    task idle();
      int count;
      if (gap_most < 0) begin
        @(posedge pclk);
        return;
      end
      if ($realtime != pclk_rise)
        @(posedge pclk);
      count = gap_least + int'(next_random(apb_random) % longint'(gap_most - gap_least + 1));
      gap_total += count;

      // Drive noise on the idle bus, which the slave must ignore
      repeat (count) begin
        bus_pwrite = 1'(next_random(apb_random));
        bus_paddr = 12'(next_random(apb_random));
        bus_pwdata = 32'(next_random(apb_random));
        bus_pstrb = 4'(next_random(apb_random));
        bus_pprot = 3'(next_random(apb_random));
        @(posedge pclk);
      end
    endtask

    // One transfer, started after idle() unless aligned is set
    task apb(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [31:0] read_data, output response_t response, input bit aligned = 0);
      int waits;
      bit breaking;
      if (!aligned)
        idle();
      if ($realtime != pclk_rise)
        error("the bench started a transfer away from a pclk edge");
      breaking = fault_due(write, address);
      if (breaking && apb_fault == "enable_alone") begin
        bus_penable = 1;
        @(posedge pclk);
      end
      bus_psel = 1;
      bus_penable = breaking && apb_fault == "skip_setup";
      bus_pwrite = write;
      bus_paddr = address;
      bus_pwdata = write ? data : 32'(next_random(apb_random));
      bus_pstrb = write ? strobe : breaking && apb_fault == "read_strobes" ? 4'b0001 : 4'b0000;
      bus_pprot = 3'(next_random(apb_random));
      apb_setup_cycle = cycle;
      apb_setup_time = $realtime + DRIVE_NS;
      apb_transfers++;
      read_data = '0;
      waits = 0;
      if (breaking && apb_fault == "sample_early") begin
        @(negedge pclk);
        void'(response_ready());
      end
      @(posedge pclk);
      if (breaking && apb_fault == "no_access")
        @(posedge pclk);
      bus_penable = 1;
      if (breaking)
        case (apb_fault)
          "paddr": bus_paddr ^= 12'h004;
          "pwrite": bus_pwrite = !bus_pwrite;
          "pwdata": bus_pwdata = ~bus_pwdata;
          "pstrb": bus_pstrb ^= 4'b0001;
          "pprot": bus_pprot ^= 3'b001;
          default: ;
        endcase
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          response = DROPPED;
          @(posedge pclk);
          break;
        end
        if (response_ready()) begin
          response = pslverr ? SLVERR : OKAY;
          read_data = prdata;
          @(posedge pclk);
          if (!presetn)
            response = DROPPED;
          break;
        end
        @(posedge pclk);
        waits++;
        if (breaking && apb_fault == "abort") begin
          response = DROPPED;
          break;
        end
        if (waits > 300) begin
          error($sformatf("no pready within %0d cycles for the %s of 0x%h", waits, write ? "write" : "read", address));
          response = DROPPED;
          break;
        end
      end
      bus_psel = 0;
      bus_penable = 0;
      apb_waits = waits;
      apb_done_cycle = cycle;
      apb_done_time = $realtime;
    endtask

    function bit pclk_register(logic [11:0] address);
      return address < CAPTURE || address == STATUS || (address >= KERNEL_DATA && address < KERNEL_DATA + 32);
    endfunction

    task write_expect(logic [11:0] address, logic [31:0] data, response_t expected, logic [3:0] strobe = 4'b1111);
      logic [31:0] ignored;
      response_t response;
      apb(1, address, data, strobe, ignored, response);
      if (response != expected)
        error($sformatf("write of %h to 0x%h with strobes %b ended %s, expected %s", data, address, strobe,
                        response_name(response), response_name(expected)));
      if (pclk_register(address) && apb_waits != 0 && response != DROPPED)
        error($sformatf("write to 0x%h took %0d wait states", address, apb_waits));
      if (response == OKAY && address == CONTROL && strobe == 4'b1111) begin
        control_model = data[1:0];
        irq_settle = 3;
      end
      if (response == OKAY && address == STATUS && strobe == 4'b1111) begin
        done_model &= ~data[9:8];
        irq_settle = 3;
      end
    endtask

    task write_reg(logic [11:0] address, logic [31:0] data);
      write_expect(address, data, OKAY);
    endtask

    task read_expect(logic [11:0] address, output logic [31:0] data, input response_t expected);
      response_t response;
      apb(0, address, 0, 0, data, response);
      if (response != expected)
        error($sformatf("read of 0x%h ended %s, expected %s", address, response_name(response), response_name(expected)));
      if (pclk_register(address) && apb_waits != 0)
        error($sformatf("read of 0x%h took %0d wait states", address, apb_waits));
    endtask

    task read_reg(logic [11:0] address, output logic [31:0] data);
      read_expect(address, data, OKAY);
    endtask

    task check_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      read_reg(address, data);
      if ((data & mask) != (expected & mask))
        error($sformatf("register 0x%h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    // STATUS against the model of the units
    task read_status(output logic [31:0] value);
      read_reg(STATUS, value);
      for (int unit = 0; unit < 2; unit++) begin
        if (!running[unit] && value[unit])
          error($sformatf("STATUS %h shows unit %0d busy while it is idle", value, unit));
        if (!running[unit] && value[8 + unit] != done_model[unit])
          error($sformatf("STATUS %h, expected done bit %0d at %b", value, 8 + unit, done_model[unit]));
        if (fresh[unit] && !value[unit] && !value[8 + unit])
          error($sformatf("STATUS %h does not show unit %0d busy after its command", value, unit));
        if (running[unit] && value[8 + unit] && value[unit])
          error($sformatf("STATUS %h shows unit %0d busy and done", value, unit));
        fresh[unit] = 0;
        if (running[unit] && value[8 + unit]) begin
          running[unit] = 0;
          done_model[unit] = 1;
          irq_settle = 3;
        end
      end
    endtask

    // Poll STATUS until the unit has finished
    task wait_done(int unit, int limit_cycles = 20000);
      logic [31:0] value;
      longint start;
      start = cycle;
      while (running[unit]) begin
        repeat (6) @(posedge pclk);
        read_status(value);
        if (cycle - start > limit_cycles) begin
          error($sformatf("unit %0d did not finish within %0d cycles", unit, limit_cycles));
          running[unit] = 0;
        end
      end
    endtask

    task clear_done();
      write_reg(STATUS, 32'h0000_0300);
    endtask

    // ACC reads, both halves of one word
    int acc_wait_limit = 40;
    int acc_wait_seen = 0;

    task acc_read(int word, output logic [63:0] value, input bit quiet = 0);
      response_t response;
      logic [31:0] half;
      for (int part = 0; part < 2; part++) begin
        apb(0, ACC + 12'(8 * word + 4 * part), 0, 0, half, response);
        if (response != OKAY)
          error($sformatf("ACC read of word %0d ended %s", word, response_name(response)));
        if (apb_waits > acc_wait_limit)
          error($sformatf("ACC read of word %0d waited %0d cycles, at most %0d allowed", word, apb_waits, acc_wait_limit));
        value[32 * part +: 32] = half;
        acc_wait_seen = apb_waits > acc_wait_seen ? apb_waits : acc_wait_seen;
      end
    endtask

    task read_entry(int band, int entry, output cplx_t value);
      logic [63:0] re;
      logic [63:0] im;
      acc_read(band * 64 + 2 * entry, re);
      acc_read(band * 64 + 2 * entry + 1, im);
      value = make(longint'(re), longint'(im));
    endtask

    // Kernel sets
    task commit(int set, logic [255:0] contents, output response_t response);
      logic [31:0] ignored;
      for (int word = 0; word < 8; word++)
        write_reg(KERNEL_DATA + 12'(4 * word), contents[32 * word +: 32]);
      bank_next[set] = contents;
      bank_pending[set] = 1;
      apb(1, KERNEL_COMMIT, 32'(set), 4'b1111, ignored, response);
      if (response == OKAY) begin
        bank[set] = contents;
        bank_pending[set] = 0;
      end
    endtask

    task commit_expect(int set, logic [255:0] contents);
      response_t response;
      commit(set, contents, response);
      if (response != OKAY)
        error($sformatf("commit of set %0d ended %s", set, response_name(response)));
      if (apb_waits > acc_wait_limit)
        error($sformatf("commit of set %0d waited %0d cycles", set, apb_waits));
    endtask

    function logic [255:0] random_set(int limit);
      logic [255:0] contents;
      for (int word = 0; word < 8; word++)
        contents[32 * word +: 32] = 32'(next_random(apb_random));
      for (int field = 0; field < 12; field++) begin
        contents[field * 20 +: 10] = 10'(int'(next_random(apb_random) % longint'(2 * limit)) - limit);
        contents[field * 20 + 10 +: 10] = 10'(int'(next_random(apb_random) % longint'(2 * limit)) - limit);
      end
      return contents;
    endfunction

    // Pulse cfg_apply at a clk edge some cycles ahead, and wait until its outputs are checked
    task pulse_at(longint edge_index, int set);
      pulse_set_at[edge_index] = set;
    endtask

    task wait_edges(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    // Which contents the pulses since a given one loaded
    function int pulse_verdict(int first);
      bit old_seen;
      bit new_seen;
      old_seen = 0;
      new_seen = 0;
      for (int pulse = first; pulse < pulse_count; pulse++) begin
        if (pulse_old[pulse % PULSES] && pulse_new[pulse % PULSES])
          error($sformatf("pulse %0d loaded a mix of the old and new contents of set %0d", pulse, pulse_set[pulse % PULSES]));
        if (pulse_old[pulse % PULSES] && new_seen)
          error($sformatf("pulse %0d loaded the old contents of set %0d after an earlier one loaded the new", pulse,
                          pulse_set[pulse % PULSES]));
        old_seen |= pulse_old[pulse % PULSES];
        new_seen |= pulse_new[pulse % PULSES];
      end
      return new_seen ? 1 : old_seen ? 0 : -1;
    endfunction

    // Load a set and let the scoreboard check the outputs that use it
    task load_set(int set);
      @(posedge clk);
      pulse_at(cycle + 4, set);
      wait_edges(4 + LATENCY + 24);
    endtask

    // Load a possibly written set and learn which contents it holds
    task resolve_set(int set);
      int first;
      int verdict;
      first = pulse_count;
      load_set(set);
      verdict = pulse_verdict(first);
      if (pulse_count == first)
        error($sformatf("the pulse that loads set %0d was not accepted by the bench model", set));
      if (verdict < 0)
        error($sformatf("the outputs cannot tell the old contents of set %0d from the new", set));
      if (verdict == 1)
        bank[set] = bank_next[set];
      bank_pending[set] = 0;
    endtask

    // Capture and correlator

    longint capture_setup = 0;
    longint capture_done = 0;
    int capture_delay = 0;
    logic [31:0] gain_value = 32'h0000_4000;

    task command(logic [11:0] address, logic [31:0] data, output response_t response);
      logic [31:0] ignored;
      apb(1, address, data, 4'b1111, ignored, response);
    endtask

    task start_capture(int delay);
      response_t response;
      clear_done();
      command(CAPTURE, 32'(delay), response);
      if (response != OKAY)
        error($sformatf("CAPTURE ended %s", response_name(response)));
      capture_setup = apb_setup_cycle;
      capture_done = apb_done_cycle;
      capture_delay = delay;
      running[0] = response == OKAY;
      fresh[0] = response == OKAY;
    endtask

    task start_correlate(int band, bit gain_pass, bit clear = 1);
      response_t response;
      if (clear)
        clear_done();
      command(CORRELATE, {30'b0, gain_pass, 1'(band)}, response);
      if (response != OKAY)
        error($sformatf("CORRELATE band %0d%s ended %s", band, gain_pass ? " gain" : "", response_name(response)));
      running[1] = response == OKAY;
      fresh[1] = response == OKAY;
    endtask

    task correlate_band(int band, bit gain_pass);
      start_correlate(band, gain_pass);
      wait_done(1);
    endtask

    // Reference frame of a capture that started at edge s
    task frame_at(longint s, int delay, output pair_t reference[512], output logic [25:0] observed[512]);
      for (int k = 0; k < 512; k++) begin
        reference[k] = sampled_x[slot(s + k)];
        observed[k] = sampled_obs[slot(s + delay + k)];
      end
    endtask

    function bit same(cplx_t a, cplx_t b);
      return a.re == b.re && a.im == b.im;
    endfunction

    function string show(cplx_t value);
      return $sformatf("(%0d, %0d)", value.re, value.im);
    endfunction

    // Entries read from the design, by band and entry, with a flag for those that were read
    cplx_t read_back [2][PER_BAND];
    bit read_valid [2][PER_BAND];

    task read_entries(int band, int first, int count);
      for (int entry = first; entry < first + count; entry++) begin
        read_entry(band, entry, read_back[band][entry]);
        read_valid[band][entry] = 1;
      end
    endtask

    // Start edge of the last capture, found from the entries that were read
    longint found_start = -1;

    // Find s in the case window, check it against the command, and compare every read entry with the model and the bench
    task match_case_window(int window);
      int first;
      int length;
      int hits;
      longint start_edge;
      longint earliest;
      longint latest;
      first = int'(case_param[7 + 2 * window]);
      length = int'(case_param[6]);
      hits = 0;
      start_edge = -1;
      earliest = capture_setup + 2 + 2;
      latest = capture_done + 8;
      for (longint s = capture_setup - 64; s <= capture_done + 256; s++) begin
        int record;
        bit all;
        record = sampled_record[slot(s)];
        if (record < first || record >= first + length)
          continue;
        all = 1;
        for (int band = 0; band < 2; band++)
          for (int entry = 0; entry < PER_BAND; entry++)
            if (read_valid[band][entry] && !same(read_back[band][entry], case_entry(window, record, band, entry)))
              all = 0;
        if (all) begin
          hits++;
          if (start_edge < earliest || start_edge > latest)
            start_edge = s;
        end
      end

      // The model makes the full runs of both bands unique to one start, and a subset of them may fit several
      if (hits == 0 || hits > 1 && complete_read()) begin
        error($sformatf("%0d start cycles in the window of capture %0d match the entries read", hits, window));
        report_mismatch(window);
        found_start = -1;
        return;
      end
      found_start = start_edge;
      $display("%0.3f ns: capture %0d started at stream record %0d, %0d cycles after the CAPTURE setup", $realtime, window,
               sampled_record[slot(start_edge)], start_edge - capture_setup);
      if (start_edge < earliest || start_edge > latest)
        error($sformatf("capture start %0d lies outside %0d to %0d, 2 to 8 cycles after the command", start_edge, earliest,
                        latest));
      compare_reference(start_edge);
    endtask

    function bit complete_read();
      for (int band = 0; band < 2; band++)
        for (int entry = 0; entry < FULL; entry++)
          if (!read_valid[band][entry])
            return 0;
      return 1;
    endfunction

    // Nearest case start for a report when nothing matched
    task report_mismatch(int window);
      int first;
      int length;
      int best;
      int best_count;
      first = int'(case_param[7 + 2 * window]);
      length = int'(case_param[6]);
      best = -1;
      best_count = -1;
      for (int start = first; start < first + length; start++) begin
        int count;
        count = 0;
        for (int band = 0; band < 2; band++)
          for (int entry = 0; entry < PER_BAND; entry++)
            if (read_valid[band][entry] && same(read_back[band][entry], case_entry(window, start, band, entry)))
              count++;
        if (count > best_count) begin
          best_count = count;
          best = start;
        end
      end
      for (int band = 0; band < 2; band++)
        for (int entry = 0; entry < PER_BAND; entry++)
          if (read_valid[band][entry])
            $display("  band %0d entry %2d read %s, model at start %0d %s", band, entry, show(read_back[band][entry]), best,
                     show(case_entry(window, best, band, entry)));
    endtask

    // Compare the read entries with the bench's own correlator for start edge s
    task compare_reference(longint s);
      pair_t reference [512];
      logic [25:0] observed [512];
      cplx_t entries [PER_BAND];
      frame_at(s, capture_delay, reference, observed);
      for (int band = 0; band < 2; band++) begin
        correlate(reference, observed, band, loop_gain(gain_value), entries);
        for (int entry = 0; entry < PER_BAND; entry++)
          if (read_valid[band][entry] && !same(read_back[band][entry], entries[entry]))
            error($sformatf("band %0d entry %0d read %s, the bench's correlator gives %s", band, entry,
                            show(read_back[band][entry]), show(entries[entry])));
      end
    endtask

    // Find s among the edges that the command allows, from the bench's own correlator alone
    task match_reference(output longint start_edge);
      pair_t reference [512];
      logic [25:0] observed [512];
      cplx_t entries [PER_BAND];
      int hits;
      hits = 0;
      start_edge = -1;
      for (longint s = capture_setup + 4; s <= capture_done + 8; s++) begin
        bit all;
        all = 1;
        frame_at(s, capture_delay, reference, observed);
        for (int band = 0; band < 2 && all; band++) begin
          bit any;
          any = 0;
          for (int entry = 0; entry < PER_BAND; entry++)
            any |= read_valid[band][entry];
          if (!any)
            continue;
          correlate(reference, observed, band, loop_gain(gain_value), entries);
          for (int entry = 0; entry < PER_BAND; entry++)
            if (read_valid[band][entry] && !same(read_back[band][entry], entries[entry]))
              all = 0;
        end
        if (all) begin
          hits++;
          start_edge = s;
        end
      end
      // Entries are sums over a sliding frame, so random data may fit more than one start
      if (hits == 0)
        error("no start cycle 2 to 8 cycles after the CAPTURE gives the entries read");
    endtask

    task forget_entries();
      for (int band = 0; band < 2; band++)
        for (int entry = 0; entry < PER_BAND; entry++)
          read_valid[band][entry] = 0;
    endtask

    // Common sequences

    // Arm the reset driver at a pclk edge, and wait for the release when asked to
    task arm_resets(real delay, bit clk_side, bit apb_side, real length_ns = 40.0);
      reset_delay = delay;
      reset_length = length_ns;
      reset_clk_side = clk_side;
      reset_apb_side = apb_side;
      reset_assert_time = 1.0e12;
      reset_released = 0;
      reset_armed = 1;
    endtask

    task wait_released();
      while (!reset_released)
        @(posedge pclk);
    endtask

    task reset_both(real length_ns);
      @(posedge pclk);
      arm_resets(0.0, 1, 1, length_ns);
      wait_released();
      running = 0;
      fresh = 0;
    endtask

    // Wait until STATUS shows the clk logic out of reset
    task wait_clk_ready();
      logic [31:0] value;
      for (int attempt = 0; attempt < 40; attempt++) begin
        read_reg(STATUS, value);
        if (!value[2])
          return;
      end
      error("STATUS shows the clk logic in reset long after rst_n");
    endtask

    // Reset values of the registers that have them
    task check_reset_values();
      check_reg(ID, ID_VALUE);
      check_reg(CONTROL, 0, 32'h3);
      check_reg(LOOP_GAIN, 32'h0000_4000);
      check_reg(STATUS, 0, 32'h307);
      for (logic [11:0] address = CAPTURE; address <= KERNEL_COMMIT; address += 4)
        check_reg(address, 0);
    endtask

    task setup_case(string name);
      load_case(name);
      gain_value = case_param[4];
      write_reg(LOOP_GAIN, gain_value);
      check_reg(LOOP_GAIN, gain_value);
      for (int set = 0; set < int'(case_param[3]); set++)
        commit_expect(int'(case_kernel[set][263:256]), case_kernel[set][255:0]);
    endtask

    // Start the case stream at record 0 on a clean edge
    task start_stream(bit compare);
      @(posedge clk);
      stream_next = 0;
      stream_cfg = 1;
      case_compare = compare;
      stream_on = 1;
    endtask

    // Wait until the stream drives record r in any repeat
    task wait_record(int record);
      @(posedge pclk);
      while (!(sampled_record[slot(cycle)] >= record && sampled_record[slot(cycle)] < record + 8))
        @(posedge pclk);
    endtask

    // Capture inside window w of the case
    task capture_window(int window);
      int first;
      first = int'(case_param[7 + 2 * window]);
      wait_record(first + 48);
      @(posedge pclk);
      start_capture(int'(case_param[8 + 2 * window]));
      wait_done(0);
    endtask

    // Full runs and gain passes of both bands, read back
    task correlate_all();
      forget_entries();
      for (int band = 0; band < 2; band++) begin
        correlate_band(band, 0);
        read_entries(band, 0, FULL);
        correlate_band(band, 1);
        read_entries(band, GAIN, 1);
      end
    endtask

    task finish();
      wait_pclk(4);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask

    task start_up(bit enable_irq = 1, real length_ns = 60.0);
      reset_both(length_ns);
      wait_pclk(4);
      check_reg(ID, ID_VALUE);
      if (enable_irq)
        write_reg(CONTROL, 3);
    endtask

    `include "iqc_tb_tests.svh"

  endclass

  runner run = new;


  initial begin
    $display("%0.3f ns: test %s, TAPS %0d, clk period %0.3f ns", $realtime, test, T, clk_period);
    case (test)
      "workload": run.test_workload();
      "resets_clk": run.test_resets(1, 0);
      "resets_apb": run.test_resets(0, 1);
      "resets_both": run.test_resets(1, 1);
      "collisions": run.test_collisions();
      "busy": run.test_busy();
      "two_captures": run.test_two_captures();
      "perfect_loop": run.test_perfect_loop();
      "extremes": run.test_extremes();
      "gain": run.test_gain();
      "registers": run.test_registers();
      "apb_sequences": run.test_apb_sequences();
      default: error($sformatf("unknown test %s", test));
    endcase
    run.finish();
  end

endmodule
