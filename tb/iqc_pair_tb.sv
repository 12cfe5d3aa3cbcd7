// IQC pair testbench

`timescale 1ns/1ps

module iqc_pair_tb;
  import iqc_bench_pkg::*;

  // Shared ports
  logic clk = 0;
  logic rst_n = 0;
  logic pclk = 0;
  logic presetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;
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

  // Ports of each instance, upper first
  logic [15:0] din_a_i [2] = '{0, 0};
  logic [15:0] din_a_q [2] = '{0, 0};
  logic [15:0] din_b_i [2] = '{0, 0};
  logic [15:0] din_b_q [2] = '{0, 0};
  logic [5:0] cfg_set [2] = '{0, 0};
  logic cfg_apply [2] = '{0, 0};
  logic [15:0] dout_a_i [2];
  logic [15:0] dout_a_q [2];
  logic [15:0] dout_b_i [2];
  logic [15:0] dout_b_q [2];
  logic [11:0] paddr [2] = '{0, 0};
  logic psel [2] = '{0, 0};
  logic penable [2] = '{0, 0};
  logic pwrite [2] = '{0, 0};
  logic [31:0] pwdata [2] = '{0, 0};
  logic [3:0] pstrb [2] = '{0, 0};
  logic [2:0] pprot [2] = '{0, 0};
  logic [31:0] prdata [2];
  logic pready [2];
  logic pslverr [2];
  logic irq [2];

  iqc_pair dut (
    .clk,
    .rst_n,
    .pclk,
    .presetn,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out,
    .north_bf_weight,
    .north_bf_valid,
    .north_obs_data,
    .north_obs_band,
    .north_obs_valid,
    .south_bf_weight,
    .south_bf_valid,
    .south_obs_data,
    .south_obs_band,
    .south_obs_valid,
    .upper_din_a_i(din_a_i[0]),
    .upper_din_a_q(din_a_q[0]),
    .upper_din_b_i(din_b_i[0]),
    .upper_din_b_q(din_b_q[0]),
    .upper_cfg_set(cfg_set[0]),
    .upper_cfg_apply(cfg_apply[0]),
    .upper_dout_a_i(dout_a_i[0]),
    .upper_dout_a_q(dout_a_q[0]),
    .upper_dout_b_i(dout_b_i[0]),
    .upper_dout_b_q(dout_b_q[0]),
    .upper_paddr(paddr[0]),
    .upper_psel(psel[0]),
    .upper_penable(penable[0]),
    .upper_pwrite(pwrite[0]),
    .upper_pwdata(pwdata[0]),
    .upper_pstrb(pstrb[0]),
    .upper_pprot(pprot[0]),
    .upper_prdata(prdata[0]),
    .upper_pready(pready[0]),
    .upper_pslverr(pslverr[0]),
    .upper_irq(irq[0]),
    .lower_din_a_i(din_a_i[1]),
    .lower_din_a_q(din_a_q[1]),
    .lower_din_b_i(din_b_i[1]),
    .lower_din_b_q(din_b_q[1]),
    .lower_cfg_set(cfg_set[1]),
    .lower_cfg_apply(cfg_apply[1]),
    .lower_dout_a_i(dout_a_i[1]),
    .lower_dout_a_q(dout_a_q[1]),
    .lower_dout_b_i(dout_b_i[1]),
    .lower_dout_b_q(dout_b_q[1]),
    .lower_paddr(paddr[1]),
    .lower_psel(psel[1]),
    .lower_penable(penable[1]),
    .lower_pwrite(pwrite[1]),
    .lower_pwdata(pwdata[1]),
    .lower_pstrb(pstrb[1]),
    .lower_pprot(pprot[1]),
    .lower_prdata(prdata[1]),
    .lower_pready(pready[1]),
    .lower_pslverr(pslverr[1]),
    .lower_irq(irq[1])
  );

  string test = "workload";
  string case_name = "workload";
  real clk_period = 0.889;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("%0.3f ns: ERROR %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string name(int unit);
    return unit == 0 ? "upper" : "lower";
  endfunction

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Clocks
  initial begin
    int high;
    int low;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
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

  localparam real PCLK_PERIOD = 4.0;

  initial begin
    #1.3;
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Watchdog, longer for the runs that capture and correlate
  initial begin
    #1;
    if (test == "workload" || test == "reset")
      #59999;
    else
      #199999;
    $display("ERROR watchdog: %s still running at %0.0f ns", test, $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Test case files
  // ---------------------------------------------------------------------------

  logic [31:0] case_param [0:10];
  logic [263:0] case_kernel [0:7];
  logic [103:0] case_stim [0:4095];
  logic [63:0] case_dout [0:4095];
  logic [79:0] case_entries [0:28671];
  int case_length = 0;

  task automatic load_case(string case_file);
    string base;
    base = {"tests/cases/", case_file};
    $display("%0.3f ns: loading case %s", $realtime, case_file);
    $readmemh({base, "_param.hex"}, case_param);
    $readmemh({base, "_kernel.hex"}, case_kernel);
    $readmemh({base, "_stim.hex"}, case_stim);
    $readmemh({base, "_dout.hex"}, case_dout);
    $readmemh({base, "_entries.hex"}, case_entries);
    case_length = int'(case_param[2]);
    if (case_param[0] != T || case_param[1] != PER_BAND)
      error($sformatf("case %s was made for TAPS %0d and %0d entries, the design has TAPS %0d", case_file,
                      case_param[0], case_param[1], T));
    if (case_length < 1024 || case_length > 4096)
      error($sformatf("case %s has %0d records", case_file, case_length));
  endtask

  // Expected entry of a case window for the start record
  function automatic cplx_t case_entry(int window, int start, int band, int entry);
    logic [79:0] word;
    int length;
    int first;
    length = int'(case_param[6]);
    first = int'(case_param[7 + 2 * window]);
    word = case_entries[((window * length + start - first) * 2 + band) * PER_BAND + entry];
    return make(s40(word[79:40]), s40(word[39:0]));
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain: stimulus on the falling edge, checks on the rising edge
  // ---------------------------------------------------------------------------

  localparam int DEPTH = 1 << 15;
  localparam int LATENCY = 11;

  longint cycle = 0;
  logic [154:0] north_seen [DEPTH];
  pair_t sampled_x [2][DEPTH];
  logic [25:0] sampled_obs [2][DEPTH];
  int sampled_record [2][DEPTH];
  logic [63:0] expect_out [2][DEPTH];
  bit check_ok [2][DEPTH];
  bit case_ok [2][DEPTH];
  logic [63:0] seen_out [2][DEPTH];
  cplx_t conj_line [2][2][T];
  cplx_t cross_line [2][2][T];
  logic [255:0] bank [2][64];
  logic [255:0] active [2] = '{'0, '0};
  bit last_accepted [2] = '{0, 0};
  bit kernel_known = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int pulse_at [2] = '{-1, -1};
  longint pulse_cycle [2] = '{-1, -1};
  longint checked = 0;
  longint case_checked = 0;

  // Case stream, the lower instance one record behind the upper as the observation chain is
  bit stream_on = 0;
  bit case_compare = 0;
  int stream_next = 0;
  int stream_pass = 0;
  int driven_record [2] = '{-1, -1};
  int driven_pass [2] = '{0, 0};

  function automatic int slot(longint edge_index);
    return int'(edge_index & longint'(DEPTH - 1));
  endfunction

  function automatic logic [154:0] north_now();
    return {north_bf_weight, north_bf_valid, north_obs_data, north_obs_band, north_obs_valid};
  endfunction

  function automatic logic [154:0] south_now();
    return {south_bf_weight, south_bf_valid, south_obs_data, south_obs_band, south_obs_valid};
  endfunction

  function automatic logic [63:0] instance_expected(int unit, pair_t x);
    logic [31:0] band_out [2];
    for (int band = 0; band < 2; band++) begin
      cplx_t correction;
      correction = make(0, 0);
      for (int t = 0; t < T; t++) begin
        correction = add(correction, mul(coefficient(active[unit], band, 0, t), conj_line[unit][band][t]));
        correction = add(correction, mul(coefficient(active[unit], band, 1, t), cross_line[unit][band][t]));
      end
      band_out[band] = output_sample(band_sample(x, band), correction);
    end
    return {band_out[0], band_out[1]};
  endfunction

  always @(posedge clk) begin
    int n;
    cycle++;
    n = slot(cycle);

    // Chain through both instances, two cycles, reset or not
    north_seen[n] = north_now();
    if (cycle > 4 && south_now() != north_seen[slot(cycle - 2)])
      error($sformatf("south buses %h, expected the north buses of two cycles before", south_now()));

    // Coefficients clear once rst_n has been seen
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;

      // Samples still in flight when rst_n falls may use either kernel
      if (rst_low_edges == 1)
        for (int back = 0; back < 12; back++) begin
          check_ok[0][slot(cycle - back)] = 0;
          check_ok[1][slot(cycle - back)] = 0;
        end
    end else begin
      rst_high_edges++;
      if (rst_high_edges == 1)
        rst_low_edges = 0;
    end
    if (rst_low_edges > 5) begin
      active = '{'0, '0};
      last_accepted = '{0, 0};
      kernel_known = 1;
    end

    for (int unit = 0; unit < 2; unit++) begin
      pair_t x;
      logic [63:0] seen;
      bit accepted;
      int m;
      x = {din_a_i[unit], din_a_q[unit], din_b_i[unit], din_b_q[unit]};
      sampled_x[unit][n] = x;
      sampled_record[unit][n] = driven_record[unit];

      // The lower instance sees the observation word through the upper one's chain register
      if (unit == 0)
        sampled_obs[0][n] = {north_obs_valid, north_obs_band, north_obs_data};
      else
        sampled_obs[1][n] = sampled_obs[0][slot(cycle - 1)];

      // A pulse in the cycle after an accepted one is ignored
      accepted = cfg_apply[unit] && !last_accepted[unit] && rst_n && rst_high_edges > 6;
      last_accepted[unit] = accepted;
      if (accepted)
        active[unit] = bank[unit][cfg_set[unit]];
      for (int band = 0; band < 2; band++) begin
        for (int t = T - 1; t > 0; t--) begin
          conj_line[unit][band][t] = conj_line[unit][band][t - 1];
          cross_line[unit][band][t] = cross_line[unit][band][t - 1];
        end
        conj_line[unit][band][0] = conj_term(band_sample(x, band));
        cross_line[unit][band][0] = cross_term(band_sample(x, band), band_sample(x, 1 - band));
      end
      expect_out[unit][n] = instance_expected(unit, x);
      check_ok[unit][n] = kernel_known && rst_n && rst_high_edges > 0 && cycle > T + 8;
      case_ok[unit][n] = case_compare && rst_n && driven_record[unit] >= 0
                         && (driven_pass[unit] > 0 || driven_record[unit] >= T - 1);

      // Output of the sample LATENCY edges back
      seen = {dout_a_i[unit], dout_a_q[unit], dout_b_i[unit], dout_b_q[unit]};
      seen_out[unit][n] = seen;
      m = slot(cycle - LATENCY);
      if (cycle > LATENCY + 2 && check_ok[unit][m]) begin
        checked++;
        if (seen != expect_out[unit][m])
          error($sformatf("%s dout %h, expected %h", name(unit), seen, expect_out[unit][m]));
      end
      if (cycle > LATENCY + 2 && case_ok[unit][m]) begin
        logic [63:0] wanted;
        wanted = case_dout[sampled_record[unit][m]];
        case_checked++;
        if (seen != wanted)
          error($sformatf("%s dout %h, the case expects %h for record %0d", name(unit), seen, wanted,
                          sampled_record[unit][m]));
      end
    end
  end

  // Full-scale samples now and then, so that the power clamp and the output saturation act
  function automatic logic [31:0] band_value();
    logic [63:0] value;
    value = 64'(next_random());
    if (value[63:61] != 3'd0)
      return value[31:0];
    return {value[0] ? 16'h8000 : 16'h7FFF, value[1] ? 16'h8000 : 16'h7FFF};
  endfunction

  always @(negedge clk) begin
    for (int word = 0; word < 4; word++)
      north_bf_weight[word * 32 +: 32] = 32'(next_random());
    {north_bf_valid, north_obs_valid, north_obs_band, north_obs_data} = 27'(next_random());

    // Step the case stream
    driven_record[1] = driven_record[0];
    driven_pass[1] = driven_pass[0];
    if (stream_on) begin
      driven_record[0] = stream_next;
      driven_pass[0] = stream_pass;
      {north_obs_valid, north_obs_band, north_obs_data} = case_stim[stream_next][89:64];
      stream_next++;
      if (stream_next == case_length) begin
        stream_next = 0;
        stream_pass++;
      end
    end else begin
      driven_record[0] = -1;
    end

    for (int unit = 0; unit < 2; unit++) begin
      if (driven_record[unit] >= 0) begin
        logic [103:0] record;
        record = case_stim[driven_record[unit]];
        {din_a_i[unit], din_a_q[unit], din_b_i[unit], din_b_q[unit]} = record[63:0];
        cfg_apply[unit] = record[103];
        cfg_set[unit] = record[101:96];
      end else begin
        {din_a_i[unit], din_a_q[unit]} = band_value();
        {din_b_i[unit], din_b_q[unit]} = band_value();
        cfg_apply[unit] = cycle + 1 == pulse_cycle[unit];
        cfg_set[unit] = cfg_apply[unit] ? 6'(pulse_at[unit]) : 6'(next_random());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB, one access at a time on each instance
  // ---------------------------------------------------------------------------

  typedef enum int {OKAY, SLVERR, DROPPED} response_t;

  function automatic string response_name(response_t response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "PSLVERR";
      default: return "dropped";
    endcase
  endfunction

  longint apb_setup_cycle [2];
  longint apb_done_cycle [2];
  realtime apb_setup_time [2];
  realtime apb_done_time [2];
  realtime apb_ready_time [2];
  int apb_waits [2];

  // One transfer, started at the next pclk edge unless aligned is set
  task automatic apb_access(int unit, bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [31:0] read_data, output response_t response, input bit aligned = 0);
    int waits;
    if (!aligned)
      @(posedge pclk);
    #0.1;
    psel[unit] = 1;
    penable[unit] = 0;
    pwrite[unit] = write;
    paddr[unit] = address;
    pwdata[unit] = write ? data : 32'(next_random());
    pstrb[unit] = write ? strobe : 4'b0000;
    pprot[unit] = 3'(next_random());
    apb_setup_cycle[unit] = cycle;
    apb_setup_time[unit] = $realtime;
    read_data = '0;
    @(posedge pclk);
    #0.1;
    penable[unit] = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        response = DROPPED;
        break;
      end
      if (pready[unit]) begin
        response = pslverr[unit] ? SLVERR : OKAY;
        read_data = prdata[unit];
        apb_ready_time[unit] = $realtime;
        break;
      end
      waits++;
      if (waits > 100) begin
        error($sformatf("no pready from the %s instance", name(unit)));
        response = DROPPED;
        break;
      end
    end
    @(posedge pclk);
    #0.1;
    psel[unit] = 0;
    penable[unit] = 0;
    apb_waits[unit] = waits;
    apb_done_cycle[unit] = cycle;
    apb_done_time[unit] = $realtime;
  endtask

  task automatic apb(int unit, bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                     output bit failed);
    response_t response;
    apb_access(unit, write, address, data, write ? 4'b1111 : 4'b0000, read_data, response);
    failed = response != OKAY;
  endtask

  // Outside the access phase pready and pslverr stay low, once presetn has settled
  int presetn_edges = 0;

  always @(posedge pclk)
    presetn_edges = presetn ? presetn_edges + 1 : 0;

  always @(negedge pclk)
    for (int unit = 0; unit < 2; unit++)
      if (presetn_edges > 3 && !(psel[unit] && penable[unit]) && (pready[unit] || pslverr[unit]))
        error($sformatf("%s pready %b pslverr %b outside the access phase", name(unit), pready[unit], pslverr[unit]));

  function automatic bit pclk_register(logic [11:0] address);
    return address < CAPTURE || (address >= KERNEL_DATA && address < KERNEL_DATA + 32);
  endfunction

  task automatic write_expect(int unit, logic [11:0] address, logic [31:0] data, response_t expected,
                              logic [3:0] strobe = 4'b1111);
    logic [31:0] ignored;
    response_t response;
    apb_access(unit, 1, address, data, strobe, ignored, response);
    if (response != expected)
      error($sformatf("%s write of %h to 0x%h with strobes %b ended %s, expected %s", name(unit), data, address,
                      strobe, response_name(response), response_name(expected)));
    if (pclk_register(address) && apb_waits[unit] != 0)
      error($sformatf("%s write to 0x%h took %0d wait states", name(unit), address, apb_waits[unit]));
  endtask

  task automatic write_reg(int unit, logic [11:0] address, logic [31:0] data);
    write_expect(unit, address, data, OKAY);
  endtask

  task automatic read_expect(int unit, logic [11:0] address, output logic [31:0] data, input response_t expected);
    response_t response;
    apb_access(unit, 0, address, 0, 4'b0000, data, response);
    if (response != expected)
      error($sformatf("%s read of 0x%h ended %s, expected %s", name(unit), address, response_name(response),
                      response_name(expected)));
    if (pclk_register(address) && apb_waits[unit] != 0)
      error($sformatf("%s read of 0x%h took %0d wait states", name(unit), address, apb_waits[unit]));
  endtask

  task automatic read_reg(int unit, logic [11:0] address, output logic [31:0] data);
    read_expect(unit, address, data, OKAY);
  endtask

  task automatic check_reg(int unit, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_reg(unit, address, data);
    if (data != expected)
      error($sformatf("%s register 0x%h reads %h, expected %h", name(unit), address, data, expected));
  endtask

  // STATUS with its unused bits checked, and never both units busy
  task automatic read_status(int unit, output logic [31:0] value);
    read_reg(unit, STATUS, value);
    if ((value & ~32'h0000_0307) != 0)
      error($sformatf("%s STATUS %h has unused bits set", name(unit), value));
    if (value[0] && value[1])
      error($sformatf("%s STATUS %h shows the capture and the correlator busy together", name(unit), value));
  endtask

  task automatic check_status(int unit, logic [31:0] expected, string when);
    logic [31:0] value;
    read_status(unit, value);
    if (value != expected)
      error($sformatf("%s STATUS %h %s, expected %h", name(unit), value, when, expected));
  endtask

  // Load a kernel set over the instance's own APB port
  task automatic load_kernel(int unit, int set, logic [255:0] contents);
    logic [31:0] ignored;
    bit failed;
    for (int word = 0; word < 8; word++) begin
      apb(unit, 1, KERNEL_DATA + 12'(4 * word), contents[32 * word +: 32], ignored, failed);
      if (failed)
        error("KERNEL_DATA write failed");
    end
    apb(unit, 1, KERNEL_COMMIT, 32'(set), ignored, failed);
    if (failed)
      error("KERNEL_COMMIT failed");
    if (apb_waits[unit] > 16)
      error($sformatf("%s commit of set %0d waited %0d cycles", name(unit), set, apb_waits[unit]));
    bank[unit][set] = contents;
  endtask

  function automatic logic [255:0] random_kernel();
    logic [255:0] contents;
    for (int word = 0; word < 4; word++)
      contents[64 * word +: 64] = next_random();
    return contents;
  endfunction

  task automatic reset_both(real length_ns);
    rst_n = 0;
    presetn = 0;
    #(length_ns);
    rst_n = 1;
    presetn = 1;
  endtask

  // Both instances answer on their own port
  task automatic check_identity();
    logic [31:0] value;
    bit failed;
    for (int unit = 0; unit < 2; unit++) begin
      apb(unit, 0, ID, 0, value, failed);
      if (failed || value != ID_VALUE)
        error($sformatf("ID of the %s instance reads %h", name(unit), value));
    end
  endtask

  // Latency of each instance, from the outputs seen over the last edges
  task automatic report_latency();
    int found [2];
    for (int unit = 0; unit < 2; unit++) begin
      found[unit] = -1;
      for (int latency = 1; latency <= 24 && found[unit] < 0; latency++) begin
        bit all;
        all = 1;
        for (longint edge_index = cycle - 8; edge_index < cycle; edge_index++)
          if (seen_out[unit][slot(edge_index)] != expect_out[unit][slot(edge_index - latency)])
            all = 0;
        if (all)
          found[unit] = latency;
      end
      $display("%0.3f ns: %s instance latency %0d cycles", $realtime, name(unit), found[unit]);
      if (found[unit] != LATENCY)
        error($sformatf("latency is %0d cycles, expected %0d", found[unit], LATENCY));
    end
    $display("FIGURE latency_cycles %0d", found[0] > found[1] ? found[0] : found[1]);
  endtask

  // Pulse cfg_apply of one instance a few cycles ahead
  task automatic apply_set(int unit, int set);
    @(posedge clk);
    pulse_at[unit] = set;
    pulse_cycle[unit] = cycle + 4;
    repeat (8) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Commands, status and the accumulation window
  // ---------------------------------------------------------------------------

  longint capture_setup [2];
  longint capture_done [2];
  int capture_delay [2];
  logic [31:0] gain_value [2] = '{32'h0000_4000, 32'h0000_4000};
  logic [31:0] run_gain [2];
  longint run_setup [2];
  int run_passes [2];
  cplx_t read_back [2][2][PER_BAND];
  logic [31:0] read_gain [2][2][PER_BAND];
  bit read_valid [2][2][PER_BAND];

  // Pipeline fill within the bound of a full run at TAPS 2, and the time for a done flag to reach a STATUS poll
  localparam int RUN_FILL = 7300 - 14 * 512;
  localparam real DONE_SLACK_NS = 16 * PCLK_PERIOD;

  initial
    for (int unit = 0; unit < 2; unit++)
      for (int band = 0; band < 2; band++)
        for (int entry = 0; entry < PER_BAND; entry++)
          read_valid[unit][band][entry] = 0;

  task automatic command(int unit, logic [11:0] address, logic [31:0] data, output response_t response);
    logic [31:0] ignored;
    apb_access(unit, 1, address, data, 4'b1111, ignored, response);
  endtask

  task automatic refuse(int unit, logic [11:0] address, logic [31:0] data);
    response_t response;
    command(unit, address, data, response);
    if (response != SLVERR)
      error($sformatf("%s command %h to 0x%h while busy ended %s, expected PSLVERR", name(unit), data, address,
                      response_name(response)));
  endtask

  task automatic clear_done(int unit);
    write_reg(unit, STATUS, 32'h0000_0300);
  endtask

  // irq follows the done flags and CONTROL within a few pclk cycles
  task automatic check_irq(int unit, bit expected, string when);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    if (irq[unit] !== expected)
      error($sformatf("%s irq %b %s, expected %b", name(unit), irq[unit], when, expected));
  endtask

  task automatic start_capture(int unit, int delay);
    response_t response;
    logic [31:0] value;
    clear_done(unit);
    command(unit, CAPTURE, 32'(delay), response);
    if (response != OKAY)
      error($sformatf("%s CAPTURE ended %s", name(unit), response_name(response)));
    if (apb_waits[unit] > 16)
      error($sformatf("%s CAPTURE waited %0d cycles", name(unit), apb_waits[unit]));
    capture_setup[unit] = apb_setup_cycle[unit];
    capture_done[unit] = apb_done_cycle[unit];
    capture_delay[unit] = delay;
    read_status(unit, value);
    if (!value[0])
      error($sformatf("%s STATUS %h does not show the capture busy after its command", name(unit), value));
  endtask

  task automatic start_correlate(int unit, int band, bit gain_pass, bit clear = 1);
    response_t response;
    logic [31:0] value;
    if (clear)
      clear_done(unit);
    command(unit, CORRELATE, {30'b0, gain_pass, 1'(band)}, response);
    if (response != OKAY)
      error($sformatf("%s CORRELATE band %0d%s ended %s", name(unit), band, gain_pass ? " gain" : "",
                      response_name(response)));
    run_gain[unit] = gain_value[unit];
    run_setup[unit] = apb_setup_cycle[unit];
    run_passes[unit] = gain_pass ? 1 : FULL;
    read_status(unit, value);
    if (!value[1])
      error($sformatf("%s STATUS %h does not show the correlator busy after its command", name(unit), value));
  endtask

  // Poll STATUS until the unit reports completion
  task automatic wait_done(int unit, int which, int limit_cycles = 20000);
    logic [31:0] value;
    longint start;
    int idle_polls;
    start = cycle;
    idle_polls = 0;
    forever begin
      repeat (6) @(posedge pclk);
      read_status(unit, value);
      if (value[8 + which])
        break;

      // The done flag crosses on a slower path than the busy bit
      idle_polls = value[which] ? 0 : idle_polls + 1;
      if (idle_polls > 1) begin
        error($sformatf("%s STATUS %h: the %s went idle without completion", name(unit), value,
                        which == 0 ? "capture" : "correlator"));
        break;
      end
      if (cycle - start > limit_cycles) begin
        error($sformatf("%s %s did not finish within %0d cycles", name(unit), which == 0 ? "capture" : "correlator",
                        limit_cycles));
        break;
      end
    end
    if (value[which])
      error($sformatf("%s STATUS %h shows the unit busy and done", name(unit), value));

    // One pass of 512 frame positions per entry that the run computes, back to back
    if (which == 1 && value[9]) begin
      longint elapsed;
      longint bound;
      elapsed = cycle - run_setup[unit];
      bound = longint'(run_passes[unit] * 512 + RUN_FILL) + longint'(DONE_SLACK_NS / clk_period);
      $display("%0.3f ns: %s run of %0d passes done after %0d cycles, bound %0d", $realtime, name(unit),
               run_passes[unit], elapsed, bound);
      if (elapsed > bound)
        error($sformatf("%s correlator run of %0d passes took %0d cycles from its command, more than %0d",
                        name(unit), run_passes[unit], elapsed, bound));
    end
  endtask

  // Wait for the end of a run, with the irq raised by the done flag and dropped by its clear
  task automatic finish_unit(int unit, int which);
    wait_done(unit, which);
    check_irq(unit, 1, "with a done flag enabled");
    clear_done(unit);
    check_irq(unit, 0, "after the done flags were cleared");
  endtask

  task automatic wait_clk_ready(int unit);
    logic [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(unit, value);
      if (!value[2])
        return;
    end
    error($sformatf("%s STATUS shows the clk logic in reset long after rst_n", name(unit)));
  endtask

  task automatic acc_read(int unit, int word, output logic [63:0] value);
    response_t response;
    logic [31:0] half;
    for (int part = 0; part < 2; part++) begin
      apb_access(unit, 0, ACC + 12'(8 * word + 4 * part), 0, 4'b0000, half, response);
      if (response != OKAY)
        error($sformatf("%s ACC read of word %0d ended %s", name(unit), word, response_name(response)));
      if (apb_waits[unit] > 16)
        error($sformatf("%s ACC read of word %0d waited %0d cycles", name(unit), word, apb_waits[unit]));
      value[32 * part +: 32] = half;
    end
  endtask

  task automatic read_entry(int unit, int band, int entry, output cplx_t value);
    logic [63:0] re;
    logic [63:0] im;
    acc_read(unit, band * 64 + 2 * entry, re);
    acc_read(unit, band * 64 + 2 * entry + 1, im);
    if (re != 64'(s40(re[39:0])) || im != 64'(s40(im[39:0])))
      error($sformatf("%s ACC words %h %h of entry %0d are not sign-extended from 40 bits", name(unit), re, im, entry));
    value = make(longint'(re), longint'(im));
  endtask

  task automatic read_entries(int unit, int band, int first, int count);
    for (int entry = first; entry < first + count; entry++) begin
      read_entry(unit, band, entry, read_back[unit][band][entry]);
      read_gain[unit][band][entry] = run_gain[unit];
      read_valid[unit][band][entry] = 1;
    end
  endtask

  task automatic forget_entries(int unit);
    for (int band = 0; band < 2; band++)
      for (int entry = 0; entry < PER_BAND; entry++)
        read_valid[unit][band][entry] = 0;
  endtask

  function automatic bit same(cplx_t a, cplx_t b);
    return a.re == b.re && a.im == b.im;
  endfunction

  function automatic string show(cplx_t value);
    return $sformatf("(%0d, %0d)", value.re, value.im);
  endfunction

  // Frame of a capture that started at edge s, as the instance saw it
  task automatic frame_at(int unit, longint s, int delay, output pair_t reference[512],
                          output logic [25:0] observed[512]);
    for (int k = 0; k < 512; k++) begin
      reference[k] = sampled_x[unit][slot(s + k)];
      observed[k] = sampled_obs[unit][slot(s + delay + k)];
    end
  endtask

  // Entries of one band from the bench's correlator, each under the loop gain of the run that wrote it
  function automatic void reference_entries(int unit, int band, pair_t reference[512], logic [25:0] observed[512],
                                            output cplx_t entries[PER_BAND]);
    cplx_t under_gain [PER_BAND];
    logic [31:0] gain;
    bit computed;
    computed = 0;
    for (int entry = 0; entry < PER_BAND; entry++) begin
      if (read_valid[unit][band][entry] && (!computed || read_gain[unit][band][entry] != gain)) begin
        gain = read_gain[unit][band][entry];
        correlate(reference, observed, band, loop_gain(gain), under_gain);
        computed = 1;
      end
      entries[entry] = under_gain[entry];
    end
  endfunction

  // Compare the read entries with the bench's own correlator for start edge s
  task automatic compare_reference(int unit, longint s);
    pair_t reference [512];
    logic [25:0] observed [512];
    cplx_t entries [PER_BAND];
    frame_at(unit, s, capture_delay[unit], reference, observed);
    for (int band = 0; band < 2; band++) begin
      reference_entries(unit, band, reference, observed, entries);
      for (int entry = 0; entry < PER_BAND; entry++)
        if (read_valid[unit][band][entry] && !same(read_back[unit][band][entry], entries[entry]))
          error($sformatf("%s band %0d entry %0d read %s, the bench's correlator gives %s", name(unit), band, entry,
                          show(read_back[unit][band][entry]), show(entries[entry])));
    end
  endtask

  // Find the start edge among those that the command allows, from the bench's correlator alone
  task automatic match_reference(int unit, output longint start_edge);
    pair_t reference [512];
    logic [25:0] observed [512];
    cplx_t entries [PER_BAND];
    int hits;
    hits = 0;
    start_edge = -1;
    for (longint s = capture_setup[unit] + 4; s <= capture_done[unit] + 8; s++) begin
      bit all;
      all = 1;
      frame_at(unit, s, capture_delay[unit], reference, observed);
      for (int band = 0; band < 2 && all; band++) begin
        bit any;
        any = 0;
        for (int entry = 0; entry < PER_BAND; entry++)
          any |= read_valid[unit][band][entry];
        if (!any)
          continue;
        reference_entries(unit, band, reference, observed, entries);
        for (int entry = 0; entry < PER_BAND; entry++)
          if (read_valid[unit][band][entry] && !same(read_back[unit][band][entry], entries[entry]))
            all = 0;
      end
      if (all) begin
        hits++;
        start_edge = s;
      end
    end
    if (hits == 0)
      error($sformatf("%s: no start cycle 2 to 8 cycles after the CAPTURE gives the entries read", name(unit)));
  endtask

  // Find the start record in the case window, check it against the command, then against the bench's correlator
  task automatic match_case_window(int unit, int window);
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
    earliest = capture_setup[unit] + 4;
    latest = capture_done[unit] + 8;
    for (longint s = capture_setup[unit] - 64; s <= capture_done[unit] + 256; s++) begin
      int record;
      bit all;
      record = sampled_record[unit][slot(s)];
      if (record < first || record >= first + length)
        continue;
      all = 1;
      for (int band = 0; band < 2; band++)
        for (int entry = 0; entry < PER_BAND; entry++)
          if (read_valid[unit][band][entry]
              && !same(read_back[unit][band][entry], case_entry(window, record, band, entry)))
            all = 0;
      if (all) begin
        hits++;
        if (start_edge < earliest || start_edge > latest)
          start_edge = s;
      end
    end
    if (hits != 1) begin
      error($sformatf("%s: %0d start cycles in window %0d of the case match the entries read", name(unit), hits,
                      window));
      for (int band = 0; band < 2; band++)
        for (int entry = 0; entry < PER_BAND; entry++)
          if (read_valid[unit][band][entry])
            $display("  band %0d entry %0d read %s", band, entry, show(read_back[unit][band][entry]));
      return;
    end
    $display("%0.3f ns: %s capture %0d started at record %0d, %0d cycles after the CAPTURE setup", $realtime,
             name(unit), window, sampled_record[unit][slot(start_edge)], start_edge - capture_setup[unit]);
    if (start_edge < earliest || start_edge > latest)
      error($sformatf("%s capture start %0d lies outside %0d to %0d, 2 to 8 cycles after the command", name(unit),
                      start_edge, earliest, latest));
    compare_reference(unit, start_edge);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  localparam real RESET_NS = 40.0;

  task automatic start_up();
    reset_both(60.0);
    repeat (4) @(posedge pclk);
    check_identity();
    wait_clk_ready(0);
    wait_clk_ready(1);
  endtask

  // workload and reset: streaming with kernels switched on each instance
  task automatic test_stream();
    reset_both(60.0);
    repeat (4) @(posedge pclk);
    check_identity();

    // Each instance gets its own kernels and switches them on its own
    for (int set = 0; set < 3; set++)
      for (int unit = 0; unit < 2; unit++)
        load_kernel(unit, set, random_kernel());
    apply_set(0, 1);
    apply_set(1, 2);
    repeat (100) @(posedge clk);
    report_latency();
    apply_set(1, 0);
    apply_set(0, 2);
    repeat (100) @(posedge clk);

    // Resets clear both instances' coefficients while the chain keeps forwarding
    if (test == "reset") begin
      reset_both(40.0);
      repeat (4) @(posedge pclk);
      check_identity();
      repeat (50) @(posedge clk);
      apply_set(0, 0);
      apply_set(1, 1);
      repeat (100) @(posedge clk);
    end
  endtask

  // registers: reset values, access rules, isolation, W1C and irq on both ports

  task automatic check_reset_values(int unit);
    check_reg(unit, ID, ID_VALUE);
    check_reg(unit, CONTROL, 0);
    check_status(unit, 0, "after reset");
    check_reg(unit, LOOP_GAIN, 32'h0000_4000);
    for (logic [11:0] address = CAPTURE; address <= KERNEL_COMMIT; address += 4)
      check_reg(unit, address, 0);
    gain_value[unit] = 32'h0000_4000;
  endtask

  // A write presented only while the pclk logic is in reset, then withdrawn: pready must stay low
  task automatic withdrawn_write(int unit, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #0.1;
    psel[unit] = 1;
    penable[unit] = 0;
    pwrite[unit] = 1;
    paddr[unit] = address;
    pwdata[unit] = data;
    pstrb[unit] = 4'b1111;
    repeat (2) begin
      @(posedge pclk);
      #0.1;
      penable[unit] = 1;
      @(negedge pclk);
      if (pready[unit] || pslverr[unit])
        error($sformatf("%s pready %b pslverr %b for a write to 0x%h while presetn is low", name(unit), pready[unit],
                        pslverr[unit], address));
    end
    @(posedge pclk);
    #0.1;
    psel[unit] = 0;
    penable[unit] = 0;
    pwrite[unit] = 0;
  endtask

  // A write held across the end of presetn is served once the pclk logic leaves reset
  task automatic write_across_presetn(int unit, logic [11:0] address, logic [31:0] data);
    int waits;
    @(posedge pclk);
    #0.1;
    psel[unit] = 1;
    penable[unit] = 0;
    pwrite[unit] = 1;
    paddr[unit] = address;
    pwdata[unit] = data;
    pstrb[unit] = 4'b1111;
    @(posedge pclk);
    #0.1;
    penable[unit] = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready[unit]) begin
        if (!presetn)
          error($sformatf("%s pready high while presetn is low", name(unit)));
        else if (pslverr[unit])
          error($sformatf("%s write to 0x%h held across presetn ended PSLVERR", name(unit), address));
        break;
      end
      waits++;
      if (waits > 100) begin
        error($sformatf("no pready from the %s instance after presetn", name(unit)));
        break;
      end
    end
    @(posedge pclk);
    #0.1;
    psel[unit] = 0;
    penable[unit] = 0;
    pwrite[unit] = 0;
  endtask

  task automatic withdrawn_writes(int unit, logic [31:0] words [8]);
    for (int word = 0; word < 8; word++)
      withdrawn_write(unit, KERNEL_DATA + 12'(4 * word), ~words[word]);
    withdrawn_write(unit, CONTROL, 32'h3);
    withdrawn_write(unit, LOOP_GAIN, 32'h1234_5678);
  endtask

  // Writes of the pclk registers while presetn is low, and one held across its end
  task automatic writes_around_presetn(inout logic [31:0] kernel_words [2][8]);
    logic [31:0] late_word [2];
    $display("%0.3f ns: writes around presetn", $realtime);
    presetn = 0;
    repeat (3) @(posedge pclk);
    for (int unit = 0; unit < 2; unit++)
      late_word[unit] = 32'(next_random());
    fork
      withdrawn_writes(0, kernel_words[0]);
      withdrawn_writes(1, kernel_words[1]);
    join
    fork
      begin
        repeat (2) @(posedge pclk);
        #1.0;
        presetn = 1;
      end
      write_across_presetn(0, KERNEL_DATA + 12'h1C, late_word[0]);
      write_across_presetn(1, KERNEL_DATA + 12'h1C, late_word[1]);
    join

    // Only the held write took effect, and CONTROL and LOOP_GAIN are back at their reset values
    for (int unit = 0; unit < 2; unit++) begin
      kernel_words[unit][7] = late_word[unit];
      for (int word = 0; word < 8; word++)
        check_reg(unit, KERNEL_DATA + 12'(4 * word), kernel_words[unit][word]);
      check_reg(unit, CONTROL, 0);
      check_reg(unit, LOOP_GAIN, 32'h0000_4000);
      gain_value[unit] = 32'h0000_4000;
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] kernel_words [2][8];
    logic [3:0] strobes [6] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011, 4'b1101};
    logic [11:0] unmapped [14] = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h3FC, 12'h800, 12'h810, 12'hC14,
                                   12'h818, 12'hFFC, 12'h001, 12'h006, 12'h402, 12'h7FF};
    start_up();
    for (int unit = 0; unit < 2; unit++)
      check_reset_values(unit);

    // Each instance keeps its own registers
    $display("%0.3f ns: read and write back", $realtime);
    for (int unit = 0; unit < 2; unit++) begin
      gain_value[unit] = 32'(next_random());
      write_reg(unit, LOOP_GAIN, gain_value[unit]);
      write_reg(unit, CONTROL, 32'(unit + 1));
      for (int word = 0; word < 8; word++) begin
        kernel_words[unit][word] = 32'(next_random());
        write_reg(unit, KERNEL_DATA + 12'(4 * word), kernel_words[unit][word]);
      end
    end
    for (int unit = 0; unit < 2; unit++) begin
      check_reg(unit, LOOP_GAIN, gain_value[unit]);
      check_reg(unit, CONTROL, 32'(unit + 1));
      for (int word = 0; word < 8; word++)
        check_reg(unit, KERNEL_DATA + 12'(4 * word), kernel_words[unit][word]);
    end

    // Unused CONTROL bits read as zero
    write_reg(0, CONTROL, 32'hFFFF_FFFC);
    check_reg(0, CONTROL, 0);
    write_reg(0, CONTROL, 32'hFFFF_FFFF);
    check_reg(0, CONTROL, 3);
    check_reg(1, CONTROL, 2);

    // Read-only and write-only addresses
    for (int unit = 0; unit < 2; unit++) begin
      write_expect(unit, ID, 32'h0, SLVERR);
      check_reg(unit, ID, ID_VALUE);
      for (int word = 0; word < 4; word++)
        write_expect(unit, ACC + 12'(4 * word), 32'hFFFF_FFFF, SLVERR);
      write_expect(unit, ACC + 12'h3FC, 32'h0, SLVERR);
    end

    // Partial strobes change nothing and start nothing
    $display("%0.3f ns: partial strobes", $realtime);
    for (int index = 0; index < 6; index++)
      for (int unit = 0; unit < 2; unit++) begin
        write_expect(unit, CONTROL, 32'h0, SLVERR, strobes[index]);
        write_expect(unit, LOOP_GAIN, 32'h1234_5678, SLVERR, strobes[index]);
        write_expect(unit, KERNEL_DATA + 12'(4 * index), ~kernel_words[unit][index], SLVERR, strobes[index]);
        write_expect(unit, STATUS, 32'hFFFF_FFFF, SLVERR, strobes[index]);
        write_expect(unit, CAPTURE, 32'h0, SLVERR, strobes[index]);
        write_expect(unit, CORRELATE, 32'h0, SLVERR, strobes[index]);
        write_expect(unit, KERNEL_COMMIT, 32'h5, SLVERR, strobes[index]);
      end
    for (int unit = 0; unit < 2; unit++) begin
      check_reg(unit, CONTROL, unit == 0 ? 3 : 2);
      check_reg(unit, LOOP_GAIN, gain_value[unit]);
      for (int word = 0; word < 8; word++)
        check_reg(unit, KERNEL_DATA + 12'(4 * word), kernel_words[unit][word]);
      check_status(unit, 0, "after refused writes");
    end

    // Unmapped and unaligned addresses
    $display("%0.3f ns: unmapped addresses", $realtime);
    for (int index = 0; index < 14; index++)
      for (int unit = 0; unit < 2; unit++) begin
        read_expect(unit, unmapped[index], value, SLVERR);
        write_expect(unit, unmapped[index], 32'h0000_0003, SLVERR);
      end
    for (int unit = 0; unit < 2; unit++) begin
      check_reg(unit, CONTROL, unit == 0 ? 3 : 2);
      check_reg(unit, LOOP_GAIN, gain_value[unit]);
    end
    writes_around_presetn(kernel_words);

    // A commit refused by its strobes leaves the set as it was, and cfg_apply shows which contents it holds
    $display("%0.3f ns: kernel commits", $realtime);
    for (int unit = 0; unit < 2; unit++) begin
      load_kernel(unit, 5 + unit, random_kernel());
      for (int word = 0; word < 8; word++)
        write_reg(unit, KERNEL_DATA + 12'(4 * word), kernel_words[unit][word]);
      write_expect(unit, KERNEL_COMMIT, 32'(5 + unit), SLVERR, 4'b0111);
    end
    apply_set(0, 5);
    apply_set(1, 6);
    repeat (LATENCY + 24) @(posedge clk);

    // A committed set reaches only its own instance
    load_kernel(0, 6, random_kernel());
    apply_set(0, 6);
    apply_set(1, 6);
    repeat (LATENCY + 24) @(posedge clk);

    // Done bits, W1C and every irq enable, one instance at a time while the other stays quiet
    $display("%0.3f ns: done bits and interrupts", $realtime);
    write_reg(0, CONTROL, 0);
    write_reg(1, CONTROL, 3);
    gain_value[0] = 32'h0000_4000;
    write_reg(0, LOOP_GAIN, gain_value[0]);
    start_capture(0, 0);
    refuse(0, CAPTURE, 32'h1);
    refuse(0, CORRELATE, 32'h0);
    refuse(0, CORRELATE, 32'h3);
    wait_done(0, 0);
    start_correlate(0, 1, 1, 0);
    refuse(0, CAPTURE, 32'h0);
    refuse(0, CORRELATE, 32'h2);
    wait_done(0, 1);
    check_status(0, 32'h300, "after a capture and a gain pass");
    for (int enable = 0; enable < 4; enable++) begin
      write_reg(0, CONTROL, 32'(enable));
      check_irq(0, enable != 0, $sformatf("with both done flags and CONTROL %0d", enable));
      check_irq(1, 0, "while the other instance signals");
    end
    write_reg(0, STATUS, 32'h0000_00FF);
    check_status(0, 32'h300, "after a write of ones to its read-only bits");
    write_reg(0, STATUS, 32'h0000_0100);
    check_status(0, 32'h200, "after the capture done flag was cleared");
    for (int enable = 0; enable < 4; enable++) begin
      write_reg(0, CONTROL, 32'(enable));
      check_irq(0, enable[1], $sformatf("with the correlation done flag and CONTROL %0d", enable));
    end
    write_reg(0, STATUS, 32'h0000_0200);
    check_status(0, 0, "after both done flags were cleared");
    check_irq(0, 0, "after both done flags were cleared");

    write_reg(0, CONTROL, 3);
    write_reg(1, CONTROL, 0);
    start_capture(1, 7);
    wait_done(1, 0);
    for (int enable = 0; enable < 4; enable++) begin
      write_reg(1, CONTROL, 32'(enable));
      check_irq(1, enable[0], $sformatf("with the capture done flag and CONTROL %0d", enable));
      check_irq(0, 0, "while the other instance signals");
    end
    clear_done(1);
    check_status(1, 0, "after the done flags were cleared");

    // Entries of a frame with the longest observation delay, through the ACC window
    for (int unit = 0; unit < 2; unit++) begin
      longint s;
      logic [63:0] word;
      start_capture(unit, 255);
      finish_unit(unit, 0);
      forget_entries(unit);
      start_correlate(unit, unit, 1);
      finish_unit(unit, 1);
      read_entries(unit, unit, GAIN, 1);
      match_reference(unit, s);
      acc_read(unit, 127, word);
      acc_read(unit, 0, word);
    end

    // In test mode the reset pins act without their synchronizers, and still reset every register
    $display("%0.3f ns: test mode reset", $realtime);
    for (int unit = 0; unit < 2; unit++) begin
      write_reg(unit, CONTROL, 3);
      write_reg(unit, LOOP_GAIN, 32'h1357_9BDF);
    end
    test_mode = 1;
    repeat (2) @(posedge pclk);
    reset_both(RESET_NS);

    // Leave test mode only once the synchronizers hold the released reset, or their stale reset would act
    repeat (4) @(posedge pclk);
    test_mode = 0;
    repeat (2) @(posedge pclk);
    for (int unit = 0; unit < 2; unit++) begin
      wait_clk_ready(unit);
      check_reset_values(unit);
    end
    apply_set(0, 5);
    apply_set(1, 6);
    repeat (LATENCY + 24) @(posedge clk);
  endtask

  // capture: a case streamed into both instances, captured, correlated and read back on each port

  int case_windows = 1;

  task automatic wait_record(int unit, int record);
    @(posedge pclk);
    while (!(sampled_record[unit][slot(cycle)] >= record && sampled_record[unit][slot(cycle)] < record + 8))
      @(posedge pclk);
  endtask

  task automatic capture_window(int unit, int window);
    logic [31:0] value;
    int delay;
    delay = int'(case_param[8 + 2 * window]);
    wait_record(unit, int'(case_param[7 + 2 * window]) + 48);
    start_capture(unit, delay);

    // Every start is refused while the capture runs
    refuse(unit, CAPTURE, 32'(delay + 1));
    refuse(unit, CORRELATE, 32'h0);
    refuse(unit, CORRELATE, 32'h3);
    read_status(unit, value);
    if (value[1:0] != 2'b01)
      error($sformatf("%s STATUS %h during a capture", name(unit), value));
    finish_unit(unit, 0);
  endtask

  // Full runs and gain passes of both bands, in an order of each instance's own. Gain passes run under another
  // loop gain, and each instance has one after the full run of its band, so that rewritten cross entries show.
  task automatic correlate_window(int unit);
    int order [4][2];
    cplx_t first_read [2][PER_BAND];
    if (unit == 0)
      order = '{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}};
    else
      order = '{'{1, 0}, '{0, 1}, '{1, 1}, '{0, 0}};
    forget_entries(unit);
    for (int step = 0; step < 4; step++) begin
      int band;
      bit gain_pass;
      logic [31:0] gain;
      band = order[step][0];
      gain_pass = 1'(order[step][1]);

      // Set the loop gain of this run
      gain = gain_pass ? case_param[4] ^ 32'h0400_0400 : case_param[4];
      if (gain != gain_value[unit]) begin
        write_reg(unit, LOOP_GAIN, gain);
        gain_value[unit] = gain;
      end
      start_correlate(unit, band, gain_pass);
      if (step == 0) begin
        logic [31:0] value;
        refuse(unit, CAPTURE, 32'h0);
        refuse(unit, CORRELATE, 32'(1 - band));
        read_status(unit, value);
        if (value[1:0] != 2'b10)
          error($sformatf("%s STATUS %h during a correlator run", name(unit), value));
      end
      finish_unit(unit, 1);
      read_entries(unit, band, gain_pass ? GAIN : 0, gain_pass ? 1 : FULL);
    end

    // Later runs leave the entries that they do not compute as they were
    first_read = read_back[unit];
    for (int band = 0; band < 2; band++)
      for (int entry = 0; entry < PER_BAND; entry++) begin
        cplx_t again;
        read_entry(unit, band, entry, again);
        if (!same(again, first_read[band][entry]))
          error($sformatf("%s band %0d entry %0d changed from %s to %s in runs that do not compute it", name(unit),
                          band, entry, show(first_read[band][entry]), show(again)));
      end
  endtask

  task automatic case_unit(int unit);
    write_reg(unit, LOOP_GAIN, case_param[4]);
    check_reg(unit, LOOP_GAIN, case_param[4]);
    gain_value[unit] = case_param[4];
    for (int set = 0; set < int'(case_param[3]); set++)
      load_kernel(unit, int'(case_kernel[set][263:256]), case_kernel[set][255:0]);
    write_reg(unit, CONTROL, 3);
  endtask

  task automatic case_windows_of(int unit);
    for (int window = 0; window < case_windows; window++) begin
      capture_window(unit, window);
      correlate_window(unit);
      match_case_window(unit, window);
    end
  endtask

  task automatic test_capture();
    logic [31:0] value;
    longint first_edge;
    start_up();
    load_case(case_name);
    case_windows = int'(case_param[5]);
    for (int unit = 0; unit < 2; unit++) begin
      read_reg(unit, ID, value);
      if (value[7:0] != case_param[0][7:0])
        error($sformatf("%s ID %h does not match the case's TAPS %0d", name(unit), value, case_param[0]));
    end
    fork
      case_unit(0);
      case_unit(1);
    join

    // Stream the case and compare every output with it
    @(posedge clk);
    stream_next = 0;
    stream_pass = 0;
    case_compare = 1;
    stream_on = 1;
    first_edge = cycle;
    fork
      case_windows_of(0);
      case_windows_of(1);
    join

    // Let every record pass at least once
    while (cycle - first_edge < case_length + LATENCY + 4)
      @(posedge pclk);
    @(posedge clk);
    stream_on = 0;
    repeat (LATENCY + 2) @(posedge clk);
    case_compare = 0;
    $display("%0.3f ns: %0d outputs compared with the case", $realtime, case_checked);
    if (case_checked < 2 * case_length)
      error("too few outputs were compared with the case");
  endtask

  // resets: rst_n and presetn alone and together while both instances are busy

  realtime reset_assert_time = 0;
  realtime reset_release_time = 0;
  logic [63:0] baseline [2][2];
  int baseline_word = 2 * GAIN;

  task automatic pulse_reset(bit clk_side, bit apb_side, real length_ns, real delay_ns);
    #(delay_ns);
    reset_assert_time = $realtime;
    if (clk_side)
      rst_n = 0;
    if (apb_side)
      presetn = 0;
    #(length_ns);
    if (clk_side)
      rst_n = 1;
    if (apb_side)
      presetn = 1;
    reset_release_time = $realtime;
  endtask

  // The gain entry of band A as a known ACC word of each instance
  task automatic learn_baseline(int unit);
    longint s;
    start_capture(unit, 3 + unit);
    finish_unit(unit, 0);
    forget_entries(unit);
    start_correlate(unit, 0, 1);
    finish_unit(unit, 1);
    read_entries(unit, 0, GAIN, 1);
    match_reference(unit, s);
    baseline[unit][0] = 64'(read_back[unit][0][GAIN].re);
    baseline[unit][1] = 64'(read_back[unit][0][GAIN].im);
    if (baseline[unit][0] == 0 || baseline[unit][1] == 0)
      error($sformatf("%s gain entry is zero, so it cannot show a cleared word", name(unit)));
  endtask

  task automatic check_baseline(int unit, string when);
    logic [63:0] value;
    for (int part = 0; part < 2; part++) begin
      acc_read(unit, baseline_word + part, value);
      if (value != baseline[unit][part])
        error($sformatf("%s ACC word %0d reads %h %s, expected %h", name(unit), baseline_word + part, value, when,
                        baseline[unit][part]));
    end
  endtask

  // ACC reads in the first cycles after rst_n, with PSLVERR only until the clk reset is seen to end
  task automatic served_read(int unit);
    logic [31:0] data;
    response_t response;
    for (int attempt = 0; attempt < 12; attempt++) begin
      apb_access(unit, 0, ACC + 12'(8 * baseline_word), 0, 4'b0000, data, response);
      if (response == OKAY) begin
        if (data != baseline[unit][0][31:0])
          error($sformatf("%s ACC read after rst_n returned %h, expected %h", name(unit), data,
                          baseline[unit][0][31:0]));
        return;
      end
      if (response != SLVERR || $realtime > reset_release_time + 8 * PCLK_PERIOD) begin
        error($sformatf("%s ACC read %0.3f ns after rst_n ended %s", name(unit), $realtime - reset_release_time,
                        response_name(response)));
        return;
      end
    end
    error($sformatf("%s ACC read after rst_n was never served", name(unit)));
  endtask

  // rst_n alone at a given delay into an ACC read of each instance
  int outcomes [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  task automatic judge_trial(int unit, response_t response, logic [31:0] data);
    outcomes[unit][int'(response)]++;
    if (response == DROPPED)
      error($sformatf("%s ACC read under rst_n was dropped", name(unit)));
    else if (apb_done_time[unit] < reset_assert_time) begin
      if (response != OKAY)
        error($sformatf("%s ACC read clear of rst_n ended %s", name(unit), response_name(response)));
    end else begin
      if (response == OKAY && apb_done_time[unit] > reset_assert_time + 2 * clk_period + 5 * PCLK_PERIOD)
        error($sformatf("%s ACC read ended OKAY %0.3f ns into rst_n", name(unit),
                        apb_done_time[unit] - reset_assert_time));
      if (apb_done_time[unit] > reset_assert_time + 8 * PCLK_PERIOD)
        error($sformatf("%s ACC read pending at rst_n ended %0.3f ns into the reset", name(unit),
                        apb_done_time[unit] - reset_assert_time));

      // The reset copy needs two pclk edges after the clk logic enters reset, and a waiting access fails
      // only on the third cycle of the copy, so that an acknowledge already on its way back still arrives
      if (response == SLVERR && apb_ready_time[unit] < reset_assert_time + 4 * PCLK_PERIOD)
        error($sformatf("%s ACC read pending at rst_n failed %0.3f ns into the reset, before its copy's third cycle",
                        name(unit), apb_ready_time[unit] - reset_assert_time));
    end
    if (response == OKAY && data != baseline[unit][0][31:0])
      error($sformatf("%s ACC read under rst_n returned %h, expected %h", name(unit), data, baseline[unit][0][31:0]));
  endtask

  task automatic reset_trial(real delay);
    logic [31:0] data [2];
    response_t response [2];
    @(posedge pclk);
    fork
      pulse_reset(1, 0, RESET_NS, 0.1 + delay);
      apb_access(0, 0, ACC + 12'(8 * baseline_word), 0, 4'b0000, data[0], response[0], 1);
      apb_access(1, 0, ACC + 12'(8 * baseline_word), 0, 4'b0000, data[1], response[1], 1);
    join
    for (int unit = 0; unit < 2; unit++)
      judge_trial(unit, response[unit], data[unit]);
    fork
      served_read(0);
      served_read(1);
    join
  endtask

  // Hold a read of ID across the end of presetn: pready stays low until the pclk logic leaves reset
  task automatic read_across_presetn(int unit);
    int waits;
    #0.1;
    psel[unit] = 1;
    penable[unit] = 0;
    pwrite[unit] = 0;
    paddr[unit] = ID;
    pstrb[unit] = 0;
    @(posedge pclk);
    #0.1;
    penable[unit] = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready[unit]) begin
        if (!presetn)
          error($sformatf("%s pready high while presetn is low", name(unit)));
        else if (pslverr[unit] || prdata[unit] != ID_VALUE)
          error($sformatf("%s read of ID held across presetn returned %h with pslverr %b", name(unit), prdata[unit],
                          pslverr[unit]));
        break;
      end
      waits++;
      if (waits > 100) begin
        error($sformatf("no pready from the %s instance after presetn", name(unit)));
        break;
      end
    end
    @(posedge pclk);
    #0.1;
    psel[unit] = 0;
    penable[unit] = 0;
    if ($realtime < reset_release_time)
      error($sformatf("%s read held across presetn ended before the release", name(unit)));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] data;
    response_t response;
    real length;
    int trials;
    longint s;
    start_up();
    for (int unit = 0; unit < 2; unit++)
      write_reg(unit, CONTROL, 3);

    // Kernels applied on both, so that rst_n has coefficients to clear
    for (int set = 1; set < 3; set++)
      for (int unit = 0; unit < 2; unit++)
        load_kernel(unit, set, random_kernel());
    apply_set(0, 1);
    apply_set(1, 2);
    fork
      learn_baseline(0);
      learn_baseline(1);
    join

    // rst_n alone stops a full run of the upper instance and fails clk-side accesses at once
    $display("%0.3f ns: rst_n during a full run", $realtime);
    gain_value[1] = 32'h2000_3000;
    write_reg(1, LOOP_GAIN, gain_value[1]);
    start_correlate(0, 1, 0);
    repeat (RUN_CYCLES / 3) @(posedge clk);
    @(posedge pclk);
    fork
      pulse_reset(1, 0, 2 * RESET_NS, 0.1);
      begin
        repeat (6) @(posedge pclk);
        check_status(0, 32'h004, "while rst_n is low");
        apb_access(0, 0, ACC + 12'(8 * baseline_word), 0, 4'b0000, data, response);
        if (response != SLVERR || apb_waits[0] > 1)
          error($sformatf("ACC read while rst_n is low ended %s after %0d wait states", response_name(response),
                          apb_waits[0]));
        apb_access(0, 1, CAPTURE, 32'h0, 4'b1111, data, response);
        if (response != SLVERR || apb_waits[0] > 1)
          error($sformatf("CAPTURE while rst_n is low ended %s after %0d wait states", response_name(response),
                          apb_waits[0]));
        apb_access(1, 1, CORRELATE, 32'h0, 4'b1111, data, response);
        if (response != SLVERR || apb_waits[1] > 1)
          error($sformatf("lower CORRELATE while rst_n is low ended %s after %0d wait states",
                          response_name(response), apb_waits[1]));
        if ($realtime > reset_assert_time + 2 * RESET_NS)
          error("the accesses under rst_n outlasted the reset");
      end
    join
    for (int unit = 0; unit < 2; unit++) begin
      wait_clk_ready(unit);
      check_status(unit, 0, "after rst_n stopped a run");
      check_irq(unit, 0, "after rst_n stopped a run");
      check_reg(unit, CONTROL, 3);
      check_reg(unit, LOOP_GAIN, gain_value[unit]);
      check_baseline(unit, "after rst_n");
    end

    // rst_n swept over every cycle of an ACC read on both instances
    apb_access(1, 0, ACC + 12'(8 * baseline_word), 0, 4'b0000, data, response);
    if (response != OKAY || data != baseline[1][0][31:0])
      error($sformatf("lower ACC read ended %s with %h, expected %h", response_name(response), data,
                      baseline[1][0][31:0]));
    length = apb_done_time[1] - apb_setup_time[1];
    trials = int'((length + 3 * PCLK_PERIOD) / clk_period);
    $display("%0.3f ns: ACC reads take %0.1f ns, %0d trials", $realtime, length, trials);
    for (int trial = 0; trial <= trials; trial++)
      reset_trial(real'(trial) * clk_period);
    for (int unit = 0; unit < 2; unit++) begin
      $display("%0.3f ns: %s ACC reads under rst_n ended OKAY %0d and PSLVERR %0d times", $realtime, name(unit),
               outcomes[unit][0], outcomes[unit][1]);
      if (outcomes[unit][1] == 0)
        error($sformatf("no %s ACC read was pending when rst_n fell", name(unit)));
    end
    for (int unit = 0; unit < 2; unit++) begin
      wait_clk_ready(unit);
      check_status(unit, 0, "after the rst_n sweep");
    end

    // presetn alone: runs go on to their end and the pclk registers return to their reset values
    $display("%0.3f ns: presetn during a full run and a capture", $realtime);
    gain_value[0] = 32'h0F00_3000;
    write_reg(0, LOOP_GAIN, gain_value[0]);
    start_capture(0, 5);
    finish_unit(0, 0);
    forget_entries(0);
    start_correlate(0, 0, 0);
    start_capture(1, 200);
    repeat (100) @(posedge clk);
    @(posedge pclk);
    fork
      pulse_reset(0, 1, RESET_NS, 0.1);
      begin
        apb_access(1, 0, ACC + 12'(8 * baseline_word), 0, 4'b0000, data, response, 1);
        if (response != DROPPED)
          error($sformatf("lower ACC read pending at presetn ended %s, expected no pready", response_name(response)));
        repeat (4) @(posedge pclk);
        read_across_presetn(0);
      end
    join
    for (int unit = 0; unit < 2; unit++) begin
      gain_value[unit] = 32'h0000_4000;
      check_reg(unit, CONTROL, 0);
      check_reg(unit, LOOP_GAIN, 32'h0000_4000);
      check_irq(unit, 0, "after presetn");
    end
    check_status(0, 32'h002, "after presetn during a full run");
    check_status(1, 32'h001, "after presetn during a capture");
    for (int unit = 0; unit < 2; unit++) begin
      wait_done(unit, 1 - unit);
      check_irq(unit, 0, "with a done flag and CONTROL cleared by presetn");
      write_reg(unit, CONTROL, 3);
      check_irq(unit, 1, "with a done flag enabled");
      clear_done(unit);
      check_irq(unit, 0, "after the done flags were cleared");
    end

    // The run used the loop gain of its command, not the reset value
    read_entries(0, 0, 0, FULL);
    match_reference(0, s);
    check_baseline(0, "after a full run of its band");

    // Both resets during a capture and a run: every unit idle and every register at its reset value
    $display("%0.3f ns: both resets during a capture and a full run", $realtime);
    start_capture(0, 100);
    start_correlate(1, 1, 0);
    repeat (200) @(posedge clk);
    @(posedge pclk);
    fork
      pulse_reset(1, 1, RESET_NS, 0.1);
      begin
        apb_access(0, 0, ACC + 12'(8 * baseline_word), 0, 4'b0000, data, response, 1);
        if (response != DROPPED)
          error($sformatf("upper ACC read pending at both resets ended %s", response_name(response)));
      end
    join
    repeat (4) @(posedge pclk);
    for (int unit = 0; unit < 2; unit++) begin
      wait_clk_ready(unit);
      check_reset_values(unit);
      check_irq(unit, 0, "after both resets");
      check_baseline(unit, "after both resets");
    end

    // Both instances are served normally afterwards, and their banks kept every set
    write_reg(0, CONTROL, 3);
    fork
      begin
        start_capture(0, 9);
        finish_unit(0, 0);
        forget_entries(0);
        start_correlate(0, 1, 1);
        finish_unit(0, 1);
        read_entries(0, 1, GAIN, 1);
        match_reference(0, s);
      end
      begin
        apply_set(1, 1);
        apply_set(0, 2);
      end
    join
    repeat (LATENCY + 24) @(posedge clk);
  endtask

  initial begin
    $display("%0.3f ns: test %s, TAPS %0d", $realtime, test, T);
    case (test)
      "workload", "reset": test_stream();
      "registers": test_registers();
      "capture": test_capture();
      "resets": test_resets();
      default: error($sformatf("unknown test %s", test));
    endcase

    $display("%0.3f ns: %0d output samples checked", $realtime, checked);
    if (checked < 400)
      error("too few output samples were checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
