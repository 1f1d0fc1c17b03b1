// Top-level testbench of trk_engine
`timescale 1ns/1ps

module trk_tb;

  localparam int CHANNELS = 16;
  localparam int STREAM_EPOCHS = 128;
  localparam int MAX_STEPS = 10;
  localparam int CASE_WORDS = 16;
  localparam int CASES = 20;
  localparam int CONFIG_WORDS = 8;
  localparam int FIT_MIN = 6;
  localparam int STATE_RECORDS = 8;
  localparam int STATE_SLOW_RECORDS = 4;
  localparam real STATE_SLOW_NS = 40.0;
  localparam int SLIDE_CASE = 16;
  localparam int SWEEP_EARLY_CASE = 17;
  localparam int SWEEP_LATE_CASE = 18;
  localparam int FRESH_CASE = 19;
  localparam int WRONG_PAIR_BEFORE = 4;
  localparam int WRONG_PAIR_AFTER = 4;
  localparam int MEASURE_CYCLES = 117500;

  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 2.0;
  localparam real FAB_PERIOD = 20.0;
  localparam real SMP_PERIOD = 15.273;
  localparam real CORE_RESET_NS = 60.0;
  localparam real FAB_RESET_NS = 60.0;
  localparam real SMP_RESET_NS = 46.0;
  localparam int CORE_RESET_EDGES = 8;
  localparam int FAB_RESET_EDGES = 3;
  localparam int SMP_RESET_EDGES = 3;
  localparam int AHB_WAIT_LIMIT = 200;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_STATUS = 13'h008;
  localparam logic [12:0] ADDR_CHAN_EN = 13'h00C;
  localparam logic [12:0] ADDR_TAP_SPACING = 13'h010;
  localparam logic [12:0] ADDR_KAPPA = 13'h014;
  localparam logic [12:0] ADDR_CONV_SHIFT = 13'h018;
  localparam logic [12:0] ADDR_ITER_COUNT = 13'h01C;
  localparam logic [12:0] ADDR_LIMIT_A = 13'h020;
  localparam logic [12:0] ADDR_BIST_MAP = 13'h040;
  localparam logic [12:0] ADDR_CHAN_STATUS = 13'h100;
  localparam logic [12:0] ADDR_SHAPE = 13'h800;
  localparam logic [12:0] ADDR_STATE = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h54524B01;
  // STATUS fields
  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] BIST_BUSY = 32'h002;
  localparam logic [31:0] BIST_DONE = 32'h004;
  localparam logic [31:0] BIST_FAIL = 32'h008;
  localparam logic [31:0] TABLE_VALID = 32'h010;
  localparam logic [31:0] LINK_ERR = 32'h100;
  localparam logic [31:0] STATUS_FIELDS = 32'h11F;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY_TRANSFER = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED, AHB_HUNG} ahb_result_t;

  typedef struct packed {
    longint      head_cycle;
    logic [63:0] beat2;
    logic [63:0] beat1;
    logic [63:0] beat0;
  } record_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  real core_period = 8.51;
  bit core_clock_running = 1;

  // ports
  logic        corr_valid;
  logic        corr_ready;
  logic [63:0] corr_data;
  logic [3:0]  corr_chan;
  logic [1:0]  corr_pair;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [95:0] smp_in_data;
  logic        smp_in_valid;
  logic [95:0] smp_out_data;
  logic        smp_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  trk_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .corr_valid    (corr_valid),
    .corr_ready    (corr_ready),
    .corr_data     (corr_data),
    .corr_chan     (corr_chan),
    .corr_pair     (corr_pair),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  corr_driver u_link (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (corr_valid),
    .ready (corr_ready),
    .data  (corr_data),
    .chan  (corr_chan),
    .pair  (corr_pair)
  );

  result_monitor u_results (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (res_valid),
    .ready (res_ready),
    .data  (res_data),
    .last  (res_last)
  );

  sample_checker u_samples (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .in_data   (smp_in_data),
    .in_valid  (smp_in_valid),
    .out_data  (smp_out_data),
    .out_valid (smp_out_valid)
  );

  ahb_monitor u_ahb_monitor (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // clocks

  // Each process draws from its own generator, so +seed reseeds every one of them.
  int seed = 0;

  initial begin : core_clock
    real high;
    real low;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period));
    #0.5;
    #(1.5 + $urandom_range(0, 8000) / 1000.0);
    forever begin
      high = $floor(core_period * 500.0 + 0.5) / 1000.0;
      low = core_period - high;
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
      wait (core_clock_running);
    end
  end

  initial begin : fab_clock
    int start_seed;
    if ($value$plusargs("seed=%d", start_seed))
      void'($urandom(start_seed + 1));
    #0.5;
    #(1.5 + $urandom_range(0, 19000) / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  initial begin : smp_clock
    real high;
    int start_seed;
    if ($value$plusargs("seed=%d", start_seed))
      void'($urandom(start_seed + 2));
    high = $floor(SMP_PERIOD * 500.0 + 0.5) / 1000.0;
    #0.5;
    #(1.5 + $urandom_range(0, 15000) / 1000.0);
    forever begin
      smp_clk = 1'b1;
      #(high);
      smp_clk = 1'b0;
      #(SMP_PERIOD - high);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle++;

  // verdict

  string test_name = "workload";
  int errors = 0;

  function automatic int all_errors();
    return errors + u_link.errors + u_results.errors + u_samples.errors + u_ahb_monitor.errors;
  endfunction

  task automatic finish_bench();
    $display("link: %0d beats, longest stall %0d cycles; samples checked %0d; AHB errors answered %0d",
             beats_accepted(), u_link.longest_hold, u_samples.checked, u_ahb_monitor.error_responses);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s, %0d errors", test_name, all_errors());
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic longint beats_accepted();
    longint total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += u_link.accepted[c];
    return total;
  endfunction

  always begin
    #10000;
    if (all_errors() > 60) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  // case data

  logic [31:0] shape_memory [256];
  logic [63:0] stream_memory [CHANNELS * STREAM_EPOCHS * 4];
  logic [31:0] config_memory [2 * CONFIG_WORDS];
  logic [63:0] case_memory [CASES * CASE_WORDS];
  logic [63:0] record_memory [CASES * MAX_STEPS * 3];

  function automatic int case_channel(int number);
    return int'(case_memory[number * CASE_WORDS][7:0]);
  endfunction

  function automatic int case_config(int number);
    return int'(case_memory[number * CASE_WORDS][15:8]);
  endfunction

  function automatic int case_steps(int number);
    return int'(case_memory[number * CASE_WORDS][23:16]);
  endfunction

  function automatic logic [63:0] case_state(int number, int word);
    return case_memory[number * CASE_WORDS + 1 + word];
  endfunction

  function automatic int step_offset(int number, int step);
    return int'(case_memory[number * CASE_WORDS + 4 + step][31:16]);
  endfunction

  function automatic int step_epochs(int number, int step);
    return int'(case_memory[number * CASE_WORDS + 4 + step][15:0]);
  endfunction

  function automatic logic [63:0] expected_beat(int number, int step, int beat);
    return record_memory[(number * MAX_STEPS + step) * 3 + beat];
  endfunction

  // state word w of the record of a step
  function automatic logic [63:0] expected_word(int number, int step, int word);
    case (word)
      0: return expected_beat(number, step, 1);
      1: return expected_beat(number, step, 2);
      default: return expected_beat(number, step, 0) & 64'h0000_07FF_FFFF_FFFF;
    endcase
  endfunction

  function automatic logic [63:0] stream_beat(int channel, int epoch, int pair);
    return stream_memory[(channel * STREAM_EPOCHS + epoch % STREAM_EPOCHS) * 4 + pair];
  endfunction

  // resets

  realtime core_reset_time = 0;
  realtime fab_reset_time = 0;
  int loaded_config = 0;

  task automatic core_reset_pulse();
    realtime start = $realtime;
    int edges = 0;
    core_rst_n = 1'b0;
    core_reset_time = start;
    loaded_config = 0;
    while (edges < CORE_RESET_EDGES || $realtime + DRIVE_NS < start + CORE_RESET_NS) begin
      @(posedge core_clk);
      edges++;
    end
    #(DRIVE_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_assert();
    fab_rst_n = 1'b0;
    fab_reset_time = $realtime;
  endtask

  // releases the fab reset at its minimum length, leaving the caller at a drive point
  task automatic fab_reset_release();
    int edges = 0;
    while (edges < FAB_RESET_EDGES || $realtime + DRIVE_NS < fab_reset_time + FAB_RESET_NS) begin
      @(posedge fab_clk);
      edges++;
    end
    #(DRIVE_NS);
    fab_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse();
    fab_reset_assert();
    fab_reset_release();
  endtask

  task automatic smp_reset_pulse();
    realtime start = $realtime;
    int edges = 0;
    smp_rst_n = 1'b0;
    while (edges < SMP_RESET_EDGES || $realtime + DRIVE_NS < start + SMP_RESET_NS) begin
      @(posedge smp_clk);
      edges++;
    end
    #(DRIVE_NS);
    smp_rst_n = 1'b1;
    u_samples.force_valid = 1;
    @(posedge smp_clk);
    #(DRIVE_NS);
    u_samples.force_valid = 0;
  endtask

  // AHB-Lite master

  // Outputs are read SAMPLE_NS after an edge, once the inputs driven at DRIVE_NS have
  // settled, so every decision uses the values of the cycle that ends at the next edge.
  task automatic fab_drive_point();
    @(posedge fab_clk);
    #(DRIVE_NS);
  endtask

  // first come, first served
  int ahb_ticket = 0;
  int ahb_serving = 0;

  task automatic ahb_acquire();
    int mine = ahb_ticket++;
    while (ahb_serving != mine)
      @(posedge fab_clk);
  endtask

  function automatic void ahb_release();
    ahb_serving++;
  endfunction

  bit sequence_write [8];
  bit sequence_select [8];
  logic [12:0] sequence_address [8];
  logic [31:0] sequence_wdata [8];
  logic [1:0] sequence_trans [8];
  logic [2:0] sequence_size [8];
  logic [31:0] sequence_rdata [8];
  ahb_result_t sequence_result [8];
  realtime sequence_done [8];

  function automatic void sequence_entry(int index, bit write, logic [12:0] address, logic [31:0] wdata,
                                         logic [1:0] trans = NONSEQ, logic [2:0] size = 3'd2, bit select = 1);
    sequence_write[index] = write;
    sequence_select[index] = select;
    sequence_address[index] = address;
    sequence_wdata[index] = wdata;
    sequence_trans[index] = trans;
    sequence_size[index] = size;
  endfunction

  function automatic void ahb_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hburst = 3'd0;
  endfunction

  // Runs transfers pipelined, each address phase overlapping the data phase before it.
  // With aligned set the caller is already at a drive point.
  task automatic ahb_run(int count, logic [2:0] burst = 3'd0, bit aligned = 0);
    int next_address = 0;
    int in_data = -1;
    int waited = 0;
    for (int i = 0; i < count; i++)
      sequence_result[i] = AHB_ABORTED;
    if (!aligned)
      fab_drive_point();
    forever begin
      if (!fab_rst_n) begin
        ahb_bus_idle();
        return;
      end
      if (next_address < count) begin
        ahb_hsel = sequence_select[next_address];
        ahb_haddr = sequence_address[next_address];
        ahb_htrans = sequence_trans[next_address];
        ahb_hwrite = sequence_write[next_address];
        ahb_hsize = sequence_size[next_address];
        ahb_hburst = burst;
      end else begin
        ahb_htrans = IDLE;
        ahb_hburst = 3'd0;
      end
      ahb_hwdata = in_data >= 0 && sequence_write[in_data] ? sequence_wdata[in_data] : $urandom;
      #(SAMPLE_NS - DRIVE_NS);
      if (!fab_rst_n) begin
        ahb_bus_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (in_data >= 0) begin
          sequence_result[in_data] = ahb_hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
          sequence_rdata[in_data] = ahb_hrdata;
          sequence_done[in_data] = $realtime - SAMPLE_NS + FAB_PERIOD;
        end
        waited = 0;
        if (next_address < count) begin
          in_data = next_address;
          next_address++;
        end else begin
          ahb_hsel = 1'b0;
          return;
        end
      end else if (++waited > AHB_WAIT_LIMIT) begin
        if (in_data >= 0)
          sequence_result[in_data] = AHB_HUNG;
        ahb_bus_idle();
        return;
      end
      fab_drive_point();
    end
  endtask

  task automatic ahb_single(bit write, logic [12:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output ahb_result_t result, input logic [2:0] size = 3'd2, input bit aligned = 0);
    sequence_entry(0, write, address, wdata, NONSEQ, size);
    ahb_run(1, 3'd0, aligned);
    rdata = sequence_rdata[0];
    result = sequence_result[0];
  endtask

  function automatic string result_name(ahb_result_t result);
    case (result)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "aborted";
      default: return "no response";
    endcase
  endfunction

  task automatic reg_write(logic [12:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_result_t result;
    ahb_acquire();
    ahb_single(1, address, value, unused, result);
    ahb_release();
    if (result != AHB_OKAY)
      fail($sformatf("write of %08h to %03h got %s", value, address, result_name(result)));
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] value);
    ahb_result_t result;
    ahb_acquire();
    ahb_single(0, address, 32'd0, value, result);
    ahb_release();
    if (result != AHB_OKAY)
      fail($sformatf("read of %03h got %s", address, result_name(result)));
  endtask

  task automatic reg_expect(logic [12:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", label, address, value, expected, mask));
  endtask

  task automatic expect_error(bit write, logic [12:0] address, logic [31:0] value, string label, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_result_t result;
    ahb_acquire();
    ahb_single(write, address, value, unused, result, size);
    ahb_release();
    if (result != AHB_ERROR)
      fail($sformatf("%s: %s of %03h got %s, expected ERROR", label, write ? "write" : "read", address, result_name(result)));
  endtask

  function automatic logic [12:0] state_address(int channel, int word, int half);
    return ADDR_STATE + 13'(32 * channel + 8 * word + 4 * half);
  endfunction

  function automatic logic [12:0] status_address(int channel);
    return ADDR_CHAN_STATUS + 13'(4 * channel);
  endfunction

  // record checking

  int expect_count [CHANNELS];
  int expect_case [CHANNELS][2];
  int expect_step [CHANNELS];
  int received [CHANNELS];
  longint records_since_reset = 0;
  bit structure_only = 0;
  bit round_robin = 0;
  int last_channel = -1;
  int last_iter [CHANNELS];
  int last_n_ref [CHANNELS];
  longint epoch_base [CHANNELS];
  longint measure_start = -1;
  longint measure_end = -1;
  longint heads [$];

  function automatic void disarm_all();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_count[c] = 0;
      expect_step[c] = 0;
      received[c] = 0;
    end
  endfunction

  function automatic void arm(int channel, int first, int second = -1);
    expect_count[channel] = second < 0 ? 1 : 2;
    expect_case[channel][0] = first;
    expect_case[channel][1] = second;
    expect_step[channel] = 0;
    received[channel] = 0;
  endfunction

  function automatic void check_record(record_t record);
    int channel = int'(record.beat0[47:44]);
    logic [63:0] seen [3];
    int found = 0;
    int kept [2];
    seen[0] = record.beat0;
    seen[1] = record.beat1;
    seen[2] = record.beat2;
    received[channel]++;
    records_since_reset++;
    if (round_robin && last_channel >= 0 && channel != (last_channel + 1) % CHANNELS)
      fail($sformatf("record of channel %0d after one of channel %0d, with every channel eligible", channel,
                     last_channel));
    last_channel = channel;

    if (structure_only) begin
      int iteration = int'(record.beat0[39:32]);
      int n_ref = int'(record.beat0[31:16]);
      longint committed = u_link.epochs_sent[channel] - epoch_base[channel];
      if (record.beat0[63:48] != 0 || record.beat0[43])
        fail($sformatf("record head %016h has reserved bits set", record.beat0));
      if (iteration != ((last_iter[channel] + 1) & 255))
        fail($sformatf("channel %0d record iter %0d after %0d", channel, iteration, last_iter[channel]));
      if (n_ref < last_n_ref[channel] || longint'(n_ref) > committed - 64)
        fail($sformatf("channel %0d record n_ref %0d: previous %0d, %0d epochs committed", channel, n_ref,
                       last_n_ref[channel], committed));
      if (record.beat0[42])
        fail($sformatf("channel %0d record stale within one window's slide", channel));
      last_iter[channel] = iteration;
      last_n_ref[channel] = n_ref;
      if (measure_start >= 0 && record.head_cycle >= measure_start && record.head_cycle < measure_end)
        heads.push_back(record.head_cycle);
      return;
    end

    if (expect_count[channel] == 0) begin
      fail($sformatf("unexpected record from channel %0d: %016h %016h %016h", channel, seen[0], seen[1], seen[2]));
      return;
    end
    for (int k = 0; k < expect_count[channel]; k++) begin
      int number = expect_case[channel][k];
      bit same = expect_step[channel] < case_steps(number);
      for (int b = 0; b < 3 && same; b++)
        same = seen[b] === expected_beat(number, expect_step[channel], b);
      if (same)
        kept[found++] = number;
    end
    if (found == 0) begin
      int number = expect_case[channel][0];
      if (expect_step[channel] >= case_steps(number)) begin
        fail($sformatf("channel %0d sent record %0d, more than the %0d expected", channel, expect_step[channel] + 1,
                       case_steps(number)));
      end else begin
        fail($sformatf("channel %0d record %0d mismatch (case %0d)", channel, expect_step[channel], number));
        for (int b = 0; b < 3; b++)
          $display("  beat %0d seen %016h expected %016h", b, seen[b], expected_beat(number, expect_step[channel], b));
      end
      expect_count[channel] = 0;
      return;
    end
    expect_count[channel] = found;
    expect_case[channel][0] = kept[0];
    expect_case[channel][1] = kept[1];
    expect_step[channel]++;
  endfunction

  initial begin : record_checker
    forever begin
      @(posedge core_clk);
      while (u_results.records.size() > 0)
        check_record(u_results.records.pop_front());
    end
  end

  // whole state words only
  function automatic bit state_word_known(int channel, int word, logic [63:0] value);
    for (int k = 0; k < expect_count[channel]; k++) begin
      int number = expect_case[channel][k];
      if (value === case_state(number, word))
        return 1;
      for (int step = 0; step < case_steps(number); step++)
        if (value === expected_word(number, step, word))
          return 1;
    end
    return expect_count[channel] == 0;
  endfunction

  // setup and control

  task automatic load_config(int index);
    loaded_config = index;
    reg_write(ADDR_TAP_SPACING, config_memory[index * CONFIG_WORDS]);
    reg_write(ADDR_KAPPA, config_memory[index * CONFIG_WORDS + 1]);
    reg_write(ADDR_CONV_SHIFT, config_memory[index * CONFIG_WORDS + 2]);
    for (int i = 0; i < 5; i++)
      reg_write(ADDR_LIMIT_A + 13'(4 * i), config_memory[index * CONFIG_WORDS + 3 + i]);
  endtask

  task automatic load_table();
    for (int i = 0; i < 256; i++)
      reg_write(ADDR_SHAPE + 13'(4 * i), shape_memory[i]);
  endtask

  task automatic write_state(int channel, logic [63:0] word0, logic [63:0] word1, logic [63:0] word2);
    logic [63:0] words [3];
    words[0] = word0;
    words[1] = word1;
    words[2] = word2;
    for (int w = 0; w < 3; w++) begin
      reg_write(state_address(channel, w, 0), words[w][31:0]);
      reg_write(state_address(channel, w, 1), words[w][63:32]);
    end
  endtask

  // start state of a case, expecting its records
  task automatic start_case(int number, int second = -1);
    int channel = case_channel(number);
    if (case_config(number) != loaded_config)
      fail($sformatf("case %0d needs configuration %0d, %0d is loaded", number, case_config(number), loaded_config));
    write_state(channel, case_state(number, 0), case_state(number, 1), case_state(number, 2));
    epoch_base[channel] = u_link.epochs_sent[channel];
    arm(channel, number, second);
  endtask

  function automatic void send_epochs(int channel, int first, int count);
    for (int e = first; e < first + count; e++)
      for (int p = 0; p < 4; p++)
        u_link.push(channel, p, stream_beat(channel, e, p));
  endfunction

  // epochs of several channels, interleaved epoch by epoch
  function automatic void send_windows(logic [15:0] channels, int first, int count);
    for (int e = first; e < first + count; e++)
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c])
          for (int p = 0; p < 4; p++)
            u_link.push(c, p, stream_beat(c, e, p));
  endfunction

  // the window of each fit case, epoch by epoch across the channels
  function automatic void send_case_windows(logic [15:0] channels);
    for (int e = 0; e < STREAM_EPOCHS; e++)
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && e < step_epochs(c, 0))
          for (int p = 0; p < 4; p++)
            u_link.push(c, p, stream_beat(c, e, p));
  endfunction

  // A channel iterates as soon as its window is full, so the engine is started only once
  // every fit case has its whole window.
  task automatic wait_case_windows(logic [15:0] channels);
    logic [31:0] value;
    realtime start = $realtime;
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        do begin
          reg_read(status_address(c), value);
          if ($realtime - start > 400000) begin
            fail($sformatf("channel %0d window not complete: CHAN_STATUS %08h", c, value));
            return;
          end
        end while (value[31:16] != 16'(step_epochs(c, 0)));
  endtask

  task automatic wait_link_idle(longint limit = 40000);
    longint start = core_cycle;
    while (!u_link.idle()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("link still busy after %0d cycles, %0d beats waiting, %0s", limit, u_link.queue.size(),
                       u_link.valid ? "the beat on offer not taken" : "no beat on offer"));
        return;
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_accepted(int count, longint limit = 20000);
    longint target = beats_accepted() + count;
    longint start = core_cycle;
    while (beats_accepted() < target) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d beats not taken in %0d cycles", count, limit));
        return;
      end
    end
  endtask

  task automatic wait_records(int channel, int count, longint limit);
    longint start = core_cycle;
    while (received[channel] < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("channel %0d gave %0d of %0d records in %0d cycles", channel, received[channel], count, limit));
        return;
      end
    end
  endtask

  task automatic wait_records_all(logic [15:0] channels, int count, longint limit);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        wait_records(c, count, limit);
  endtask

  task automatic wait_results_idle();
    longint start = core_cycle;
    do begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        fail("result stream did not drain");
        return;
      end
    end while (u_results.idle_cycles < 16 || u_results.beat_index != 0 || u_results.records.size() != 0);
  endtask

  task automatic set_run(bit on);
    reg_write(ADDR_CTRL, {31'd0, on});
  endtask

  task automatic wait_not_busy(longint limit_ns = 20000);
    logic [31:0] status;
    realtime start = $realtime;
    do begin
      reg_read(ADDR_STATUS, status);
      if ($realtime - start > limit_ns) begin
        fail("STATUS.BUSY stayed set");
        return;
      end
    end while ((status & BUSY) != 0);
  endtask

  task automatic stop_engine();
    set_run(0);
    wait_not_busy();
  endtask

  task automatic expect_chan_status(int channel, int fill, bit open, bit valid, int epoch_num, string label);
    logic [31:0] value;
    logic [31:0] expected;
    expected = {16'(epoch_num), 7'd0, valid, open, 7'(fill)};
    reg_read(status_address(channel), value);
    if ((value & 32'hFFFF_01FF) !== expected)
      fail($sformatf("%s: CHAN_STATUS[%0d] %08h, expected fill %0d open %0d valid %0d epoch_num %0d", label, channel,
                     value, fill, open, valid, epoch_num));
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string label);
    reg_expect(ADDR_STATUS, expected, mask, label);
  endtask

  task automatic clear_link_error();
    reg_write(ADDR_STATUS, LINK_ERR);
  endtask

  task automatic expect_final_states(logic [15:0] channels);
    logic [31:0] low;
    logic [31:0] high;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!channels[c] || expect_count[c] == 0 || expect_step[c] == 0)
        continue;
      for (int w = 0; w < 3; w++) begin
        logic [63:0] expected = expected_word(expect_case[c][0], expect_step[c] - 1, w);
        reg_read(state_address(c, w, 0), low);
        reg_read(state_address(c, w, 1), high);
        if ({high, low} !== expected)
          fail($sformatf("channel %0d state word %0d is %016h after its last record, expected %016h", c, w,
                         {high, low}, expected));
      end
    end
  endtask

  task automatic expect_iteration_count();
    reg_expect(ADDR_ITER_COUNT, 32'(records_since_reset), 32'hFFFF_FFFF, "ITER_COUNT against records received");
  endtask

  // background AHB traffic

  bit background_on = 0;
  bit background_pause = 0;
  bit background_parked = 0;
  bit errors_allowed = 0;
  logic [15:0] background_channels = 16'hFFFF;
  longint background_pairs = 0;

  // Reads state words of running channels low half first, as software must, and checks
  // that every pair gives a word that the channel held at some time.
  task automatic background_reader();
    int channel = 0;
    int word = 0;
    logic [31:0] low;
    logic [31:0] high;
    ahb_result_t low_result;
    ahb_result_t high_result;
    while (background_on) begin
      if (background_pause || !fab_rst_n) begin
        background_parked = 1;
        @(posedge fab_clk);
        continue;
      end
      background_parked = 0;
      do
        channel = (channel + 1) % CHANNELS;
      while (!background_channels[channel]);
      word = (word + 1) % 3;
      ahb_acquire();
      ahb_single(0, state_address(channel, word, 0), 32'd0, low, low_result);
      if (low_result == AHB_OKAY)
        ahb_single(0, state_address(channel, word, 1), 32'd0, high, high_result);
      ahb_release();
      if (low_result == AHB_ABORTED || low_result == AHB_OKAY && high_result == AHB_ABORTED)
        continue;
      if (low_result != AHB_OKAY || high_result != AHB_OKAY) begin
        if (!errors_allowed)
          fail($sformatf("state read of channel %0d got %s", channel,
                         result_name(low_result != AHB_OKAY ? low_result : high_result)));
        continue;
      end
      background_pairs++;
      if (!state_word_known(channel, word, {high, low}))
        fail($sformatf("state word %0d of running channel %0d read as %016h, a value it never held", word, channel,
                       {high, low}));
    end
    background_parked = 1;
  endtask

  task automatic park_background();
    background_pause = 1;
    while (!background_parked)
      @(posedge fab_clk);
  endtask

  // link traffic for channels that never iterate

  bit noise_on = 0;

  task automatic link_noise(logic [15:0] channels, int depth);
    longint epoch = 0;
    while (noise_on) begin
      if (u_link.queue.size() < depth) begin
        send_windows(channels, int'(epoch), 1);
        epoch++;
      end
      @(posedge core_clk);
    end
  endtask

  // register map

  typedef struct {
    logic [12:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
    bit          writable;
  } register_t;

  register_t registers [15];

  initial begin
    registers[0] = '{ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 0};
    registers[1] = '{ADDR_CTRL, 32'h0, 32'h0000_0001, 1};
    registers[2] = '{ADDR_STATUS, 32'h0, 32'h0000_011F, 0};
    registers[3] = '{ADDR_CHAN_EN, 32'h0000_FFFF, 32'h0000_FFFF, 1};
    registers[4] = '{ADDR_TAP_SPACING, 32'd16, 32'h0000_00FF, 1};
    registers[5] = '{ADDR_KAPPA, 32'd43577, 32'h0000_FFFF, 1};
    registers[6] = '{ADDR_CONV_SHIFT, 32'd4, 32'h0000_000F, 1};
    registers[7] = '{ADDR_ITER_COUNT, 32'h0, 32'hFFFF_FFFF, 0};
    registers[8] = '{ADDR_LIMIT_A, 32'h0000_2000, 32'h7FFF_FFFF, 1};
    registers[9] = '{ADDR_LIMIT_A + 13'h4, 32'h0040_0000, 32'h7FFF_FFFF, 1};
    registers[10] = '{ADDR_LIMIT_A + 13'h8, 32'h2000_0000, 32'h7FFF_FFFF, 1};
    registers[11] = '{ADDR_LIMIT_A + 13'hC, 32'h0100_0000, 32'h7FFF_FFFF, 1};
    registers[12] = '{ADDR_LIMIT_A + 13'h10, 32'h0100_0000, 32'h7FFF_FFFF, 1};
    registers[13] = '{ADDR_BIST_MAP, 32'h0, 32'h0000_07FF, 0};
    registers[14] = '{ADDR_CHAN_STATUS, 32'h0, 32'hFFFF_01FF, 0};
  end

  // reset values
  task automatic expect_reset_values(string label);
    for (int r = 0; r < 14; r++)
      reg_expect(registers[r].address, registers[r].reset, 32'hFFFF_FFFF, label);
    for (int c = 0; c < CHANNELS; c++)
      expect_chan_status(c, 0, 0, 0, 0, label);
  endtask

  // workload

  // Iterations never overlap, so with res_ready held high the spacing of consecutive
  // record heads in the back-to-back run bounds the first-state-read-to-write-back time
  // from above: it adds only the pick between one write-back and the next state read.
  task automatic test_workload();
    longint longest = 0;
    longint feeder_epoch = 64;

    u_results.ready_percent = 100;
    u_link.gap_percent = 0;
    u_samples.valid_percent = 100;
    load_config(0);
    load_table();
    for (int c = 0; c < CHANNELS; c++) begin
      write_state(c, case_state(c, 0), case_state(c, 1), case_state(c, 2) & ~64'hFFFF_0000);
      epoch_base[c] = u_link.epochs_sent[c];
      last_iter[c] = int'(case_state(c, 2)[39:32]);
      last_n_ref[c] = 0;
    end
    structure_only = 1;
    send_windows(16'hFFFF, 0, 64);
    set_run(1);

    background_on = 1;
    fork
      background_reader();
    join_none

    // keep every channel's window sliding
    fork
      while (measure_end < 0 || core_cycle < measure_end) begin
        if (u_link.queue.size() < 64) begin
          send_windows(16'hFFFF, int'(feeder_epoch), 1);
          feeder_epoch++;
        end
        @(posedge core_clk);
      end
    join_none

    wait_records_all(16'hFFFF, 1, 60000);
    measure_start = core_cycle;
    measure_end = measure_start + MEASURE_CYCLES;
    while (core_cycle < measure_end + 2000)
      @(posedge core_clk);

    for (int i = 1; i < heads.size(); i++)
      if (heads[i] - heads[i - 1] > longest)
        longest = heads[i] - heads[i - 1];
    $display("FIGURE iteration_cycles %0d", longest);
    $display("FIGURE iterations_per_ms %0d", heads.size());
    if (heads.size() < 2)
      fail("no iterations in the measured window");

    background_on = 0;
    park_background();
    stop_engine();
    wait_results_idle();
    expect_iteration_count();
    structure_only = 0;
  endtask

  // fits against the model

  task automatic test_fits();
    u_results.ready_percent = 70;
    u_link.gap_percent = 30;
    u_samples.valid_percent = 80;
    load_config(0);
    load_table();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(state_address(c, 3, 0), 32'hC0DE_0000 + c);
      reg_write(state_address(c, 3, 1), 32'h5EED_0000 + c);
      start_case(c);
    end
    send_case_windows(16'hFFFF);
    wait_link_idle();
    set_run(1);
    round_robin = 1;

    background_on = 1;
    fork
      background_reader();
    join_none
    wait_records_all(16'hFFFF, FIT_MIN, 150000);
    round_robin = 0;
    background_on = 0;
    park_background();
    stop_engine();
    wait_results_idle();

    for (int c = 0; c < CHANNELS; c++)
      if (expect_count[c] != 0 && expect_step[c] < FIT_MIN)
        fail($sformatf("channel %0d matched only %0d records", c, expect_step[c]));
    expect_final_states(16'hFFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(state_address(c, 3, 0), 32'hC0DE_0000 + c, 32'hFFFF_FFFF, "state word 3 low");
      reg_expect(state_address(c, 3, 1), 32'h5EED_0000 + c, 32'hFFFF_FFFF, "state word 3 high");
      expect_chan_status(c, 64, 0, 1, step_epochs(c, 0), "after the fits");
    end
    expect_iteration_count();
    expect_status(TABLE_VALID, STATUS_FIELDS, "STATUS after the fits");
    $display("fits: %0d records, %0d state pairs read while running", records_since_reset, background_pairs);
  endtask

  // link protocol and back-pressure

  task automatic send_pairs(int channel, int epoch, int first_pair, int last_pair);
    for (int p = first_pair; p <= last_pair; p++)
      u_link.push(channel, p, stream_beat(channel, epoch, p));
  endtask

  task automatic test_link();
    logic [31:0] count;
    longint outstanding;

    u_link.gap_percent = 40;
    u_results.ready_percent = 30;

    // pair 0 inside an open epoch
    send_epochs(10, 0, 2);
    wait_link_idle();
    expect_chan_status(10, 2, 0, 0, 2, "two epochs");
    expect_status(32'h0, LINK_ERR, "LINK_ERR before any error");
    send_pairs(10, 2, 0, 1);
    wait_link_idle();
    expect_chan_status(10, 2, 1, 0, 2, "open epoch");
    send_pairs(10, 3, 0, 0);
    wait_link_idle();
    expect_chan_status(10, 0, 1, 0, 2, "pair 0 inside an open epoch");
    expect_status(LINK_ERR, LINK_ERR, "LINK_ERR after a repeated pair 0");
    send_pairs(10, 3, 1, 3);
    wait_link_idle();
    expect_chan_status(10, 1, 0, 0, 3, "epoch after the error");

    // LINK_ERR is write 1 to clear
    reg_write(ADDR_STATUS, 32'h0000_00FF);
    expect_status(LINK_ERR, LINK_ERR, "LINK_ERR after writing zero to it");
    clear_link_error();
    expect_status(32'h0, LINK_ERR, "LINK_ERR after write 1 to clear");

    // pair out of order
    send_epochs(11, 0, 3);
    send_pairs(11, 3, 0, 0);
    send_pairs(11, 3, 2, 2);
    wait_link_idle();
    expect_chan_status(11, 0, 0, 0, 3, "pair out of order");
    expect_status(LINK_ERR, LINK_ERR, "LINK_ERR after a pair out of order");
    clear_link_error();
    send_pairs(11, 3, 3, 3);
    wait_link_idle();
    expect_chan_status(11, 0, 0, 0, 3, "pair 3 while idle");
    send_epochs(11, 4, 1);
    wait_link_idle();
    expect_chan_status(11, 1, 0, 0, 4, "epoch after the idle pair");

    // pairs 1 to 3 while idle
    send_pairs(12, 0, 1, 3);
    wait_link_idle();
    expect_chan_status(12, 0, 0, 0, 0, "pairs 1 to 3 while idle");

    // two channels interleaved beat by beat
    for (int p = 0; p < 4; p++) begin
      send_pairs(12, 0, p, p);
      send_pairs(13, 0, p, p);
    end
    wait_link_idle();
    expect_chan_status(12, 1, 0, 0, 1, "interleaved epochs");
    expect_chan_status(13, 1, 0, 0, 1, "interleaved epochs");
    expect_status(32'h0, LINK_ERR, "LINK_ERR after correct traffic");

    // fill stops at 64
    send_epochs(13, 1, 66);
    wait_link_idle();
    expect_chan_status(13, 64, 0, 0, 67, "fill past a full window");

    // fits under back-pressure
    load_config(0);
    load_table();
    for (int c = 0; c < 8; c++)
      start_case(c);
    reg_write(ADDR_CHAN_EN, 32'h000F);
    send_case_windows(16'h000F);
    noise_on = 1;
    fork
      link_noise(16'hFC00, 16);
    join_none
    wait_case_windows(16'h000F);
    set_run(1);
    wait_records_all(16'h000F, 1, 40000);

    // Channels 4 to 7 share the banks of channels 0 to 3, so their windows are written
    // while those banks are read and must pass through the write staging intact.
    send_case_windows(16'h00F0);
    wait_records_all(16'h000F, 2, 40000);

    // result FIFO full
    u_results.stall = 1;
    repeat (4000) @(posedge core_clk);
    reg_read(ADDR_ITER_COUNT, count);
    outstanding = longint'(count) - records_since_reset;
    if (outstanding != 4)
      fail($sformatf("%0d records waiting behind a stalled stream, expected 4 (the FIFO's depth)", outstanding));
    expect_status(32'h0, BUSY, "BUSY while the result FIFO is full");
    repeat (1000) @(posedge core_clk);
    reg_expect(ADDR_ITER_COUNT, count, 32'hFFFF_FFFF, "ITER_COUNT while the result FIFO is full");
    u_results.stall = 0;

    wait_records_all(16'h000F, 6, 40000);
    for (int c = 4; c < 8; c++)
      expect_chan_status(c, 64, 0, 1, step_epochs(c, 0), "window written while its banks were read");
    reg_write(ADDR_CHAN_EN, 32'h00FF);
    wait_records_all(16'h00F0, 2, 40000);
    noise_on = 0;
    stop_engine();
    wait_results_idle();
    wait_link_idle();
    expect_final_states(16'h00FF);
    expect_iteration_count();
  endtask

  // AHB map, responses, tables and states

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] status;
    logic [12:0] unmapped [12];

    // reset values
    expect_reset_values("reset value");

    // read-write fields
    for (int r = 0; r < 14; r++) begin
      if (!registers[r].writable)
        continue;
      reg_write(registers[r].address, registers[r].address == ADDR_CTRL ? 32'hFFFF_FFFD : 32'hFFFF_FFFF);
      reg_expect(registers[r].address, registers[r].mask, 32'hFFFF_FFFF, "all ones written");
      reg_write(registers[r].address, 32'h5A5A_5A59);
      reg_expect(registers[r].address, 32'h5A5A_5A59 & registers[r].mask, 32'hFFFF_FFFF, "pattern written");
      reg_write(registers[r].address, 32'h0);
      reg_expect(registers[r].address, 32'h0, 32'hFFFF_FFFF, "zero written");
      reg_write(registers[r].address, registers[r].reset);
    end

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_ITER_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_MAP, 32'hFFFF_FFFF);
    reg_write(status_address(3), 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FEFD);

    // unmapped addresses read zero and ignore writes
    unmapped = '{13'h034, 13'h038, 13'h03C, 13'h044, 13'h0FC, 13'h140, 13'h7FC, 13'hC00, 13'hFFC, 13'h1200, 13'h1800,
                 13'h1FFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    expect_reset_values("after writes to read-only and unmapped addresses");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1, ADDR_CHAN_EN, 32'h1234, $sformatf("HSIZE %0d", size), 3'(size));
      expect_error(0, ADDR_ID, 32'h0, $sformatf("HSIZE %0d", size), 3'(size));
    end
    reg_expect(ADDR_CHAN_EN, 32'hFFFF, 32'hFFFF_FFFF, "CHAN_EN after writes of the wrong size");

    // unselected, IDLE and BUSY transfers
    ahb_acquire();
    sequence_entry(0, 1, ADDR_CHAN_EN, 32'h0001, NONSEQ, 3'd2, 0);
    sequence_entry(1, 1, ADDR_CHAN_EN, 32'h0002, IDLE);
    sequence_entry(2, 0, ADDR_KAPPA, 32'h0, NONSEQ);
    ahb_run(3);
    if (sequence_result[2] != AHB_OKAY || sequence_rdata[2] != 32'd43577)
      fail("read after unselected and IDLE transfers");
    sequence_entry(0, 1, ADDR_LIMIT_A, 32'h0003, NONSEQ);
    sequence_entry(1, 1, ADDR_LIMIT_A + 13'h4, 32'h0004, BUSY_TRANSFER);
    sequence_entry(2, 1, ADDR_LIMIT_A + 13'h4, 32'h0005, SEQ);
    sequence_entry(3, 0, ADDR_LIMIT_A + 13'h8, 32'h0, SEQ);
    ahb_run(4, 3'b001);
    ahb_release();
    if (sequence_result[3] != AHB_OKAY || sequence_rdata[3] != 32'h2000_0000)
      fail("burst with a BUSY transfer");
    reg_expect(ADDR_CHAN_EN, 32'hFFFF, 32'hFFFF_FFFF, "CHAN_EN after an unselected write and an IDLE transfer");
    reg_expect(ADDR_LIMIT_A, 32'h3, 32'hFFFF_FFFF, "LIMIT_A written in a burst with a BUSY transfer");
    reg_expect(ADDR_LIMIT_A + 13'h4, 32'h5, 32'hFFFF_FFFF, "LIMIT_T written after a BUSY transfer");

    // back-to-back transfers
    ahb_acquire();
    sequence_entry(0, 1, ADDR_CHAN_EN, 32'h00FF);
    sequence_entry(1, 0, ADDR_CHAN_EN, 32'h0);
    sequence_entry(2, 1, ADDR_TAP_SPACING, 32'h20);
    sequence_entry(3, 1, ADDR_CONV_SHIFT, 32'h7);
    sequence_entry(4, 0, ADDR_TAP_SPACING, 32'h0);
    sequence_entry(5, 0, ADDR_ID, 32'h0);
    sequence_entry(6, 0, ADDR_CONV_SHIFT, 32'h0);
    ahb_run(7);
    ahb_release();
    for (int i = 0; i < 7; i++)
      if (sequence_result[i] != AHB_OKAY)
        fail($sformatf("back-to-back transfer %0d got %s", i, result_name(sequence_result[i])));
    if (sequence_rdata[1] != 32'h00FF || sequence_rdata[4] != 32'h20 || sequence_rdata[5] != ID_VALUE ||
        sequence_rdata[6] != 32'h7)
      fail($sformatf("back-to-back reads %08h %08h %08h %08h", sequence_rdata[1], sequence_rdata[4], sequence_rdata[5],
                     sequence_rdata[6]));

    // bursts
    ahb_acquire();
    for (int i = 0; i < 4; i++)
      sequence_entry(i, 1, ADDR_LIMIT_A + 13'(4 * i), 32'h0100 + i, i == 0 ? NONSEQ : SEQ);
    ahb_run(4, 3'b011);
    for (int i = 0; i < 6; i++)
      sequence_entry(i, 0, ADDR_LIMIT_A + 13'(4 * i), 32'h0, i == 0 ? NONSEQ : SEQ);
    ahb_run(6, 3'b001);
    ahb_release();
    for (int i = 0; i < 6; i++)
      if (sequence_result[i] != AHB_OKAY || i < 4 && sequence_rdata[i] != 32'h0100 + i)
        fail($sformatf("burst beat %0d: %s %08h", i, result_name(sequence_result[i]), sequence_rdata[i]));
    if (sequence_rdata[4] != 32'h0100_0000 || sequence_rdata[5] != 32'h0)
      fail("burst read past the limits");
    for (int r = 0; r < 14; r++)
      if (registers[r].writable)
        reg_write(registers[r].address, registers[r].reset);

    // shape table
    reg_write(ADDR_SHAPE, shape_memory[0]);
    expect_status(TABLE_VALID, STATUS_FIELDS, "TABLE_VALID after one table write");
    load_table();
    for (int i = 0; i < 256; i++)
      reg_expect(ADDR_SHAPE + 13'(4 * i), shape_memory[i], 32'hFFFF_FFFF, "shape table read back");
    ahb_acquire();
    for (int i = 0; i < 8; i++)
      sequence_entry(i, 0, ADDR_SHAPE + 13'(4 * (100 + i)), 32'h0, i == 0 ? NONSEQ : SEQ);
    ahb_run(8, 3'b101);
    ahb_release();
    for (int i = 0; i < 8; i++)
      if (sequence_result[i] != AHB_OKAY || sequence_rdata[i] != shape_memory[100 + i])
        fail($sformatf("shape table burst read of word %0d", 100 + i));

    // state writes and reads
    send_epochs(3, 0, 1);
    wait_link_idle();
    expect_chan_status(3, 1, 0, 0, 1, "before a state write");
    reg_write(state_address(3, 3, 1), 32'h1234_5678);
    expect_chan_status(3, 0, 0, 1, 0, "after a write to a high half");
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < 4; w++)
        for (int h = 0; h < 2; h++)
          reg_write(state_address(c, w, h), {4'(c), 4'(w), 4'(h), 20'h5A3C1} ^ 32'(c * 32'h0101_0101));
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 4; w++)
        for (int h = 0; h < 2; h++) begin
          reg_read(state_address(c, w, 0), value);
          if (h == 0 && value !== ({4'(c), 4'(w), 4'(0), 20'h5A3C1} ^ 32'(c * 32'h0101_0101)))
            fail($sformatf("state %0d word %0d low reads %08h", c, w, value));
          reg_read(state_address(c, w, 1), value);
          if (value !== ({4'(c), 4'(w), 4'(1), 20'h5A3C1} ^ 32'(c * 32'h0101_0101)))
            fail($sformatf("state %0d word %0d high reads %08h", c, w, value));
        end
      expect_chan_status(c, 0, 0, 1, 0, "after state writes");
    end

    // the high half comes from the last low-half read
    reg_read(state_address(2, 1, 0), value);
    reg_expect(state_address(5, 3, 1), {4'(2), 4'(1), 4'(1), 20'h5A3C1} ^ 32'h0202_0202, 32'hFFFF_FFFF,
               "high half after the low half of another word");
    reg_read(state_address(4, 0, 0), value);
    reg_write(state_address(4, 0, 1), 32'hDEAD_BEEF);
    reg_expect(state_address(4, 0, 1), {4'(4), 4'(0), 4'(1), 20'h5A3C1} ^ 32'h0404_0404, 32'hFFFF_FFFF,
               "high half latched before a write to it");
    reg_read(state_address(4, 0, 0), value);
    reg_expect(state_address(4, 0, 1), 32'hDEAD_BEEF, 32'hFFFF_FFFF, "high half after a new low-half read");

    // refusals while RUN is set
    set_run(1);
    expect_error(1, ADDR_SHAPE + 13'h10, 32'h0, "table write while RUN");
    expect_error(0, ADDR_SHAPE + 13'h10, 32'h0, "table read while RUN");
    expect_error(1, state_address(6, 1, 0), 32'h0, "state write while RUN");
    expect_error(1, state_address(6, 1, 1), 32'h0, "state write while RUN");
    reg_expect(state_address(6, 1, 0), {4'(6), 4'(1), 4'(0), 20'h5A3C1} ^ 32'h0606_0606, 32'hFFFF_FFFF,
               "state read while RUN");
    expect_error(1, ADDR_CTRL, 32'h3, "BIST start while RUN");
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a refused BIST start");
    expect_status(TABLE_VALID, STATUS_FIELDS & ~LINK_ERR, "STATUS after a refused BIST start");
    set_run(0);
    reg_expect(ADDR_SHAPE + 13'h10, shape_memory[4], 32'hFFFF_FFFF, "table word after a refused write");
    reg_expect(state_address(6, 1, 1), {4'(6), 4'(1), 4'(1), 20'h5A3C1} ^ 32'h0606_0606, 32'hFFFF_FFFF,
               "state word after a refused write");

    // an iteration in progress with RUN cleared
    start_case(0);
    send_case_windows(16'h0001);
    set_run(1);
    wait_records(0, 1, 20000);
    set_run(0);
    reg_read(ADDR_STATUS, status);
    if ((status & BUSY) == 0) begin
      fail("no iteration in progress just after a record, with the window still full");
    end else begin
      expect_error(1, ADDR_SHAPE + 13'h20, 32'h0, "table write while BUSY");
      expect_error(1, state_address(0, 3, 0), 32'h0, "state write while BUSY");
      expect_error(1, ADDR_CTRL, 32'h2, "BIST start while BUSY");
    end
    wait_not_busy();
    wait_results_idle();
    reg_expect(ADDR_SHAPE + 13'h20, shape_memory[8], 32'hFFFF_FFFF, "table word after a refused write");
    expect_status(TABLE_VALID, STATUS_FIELDS & ~LINK_ERR, "STATUS after the iterations");
    if (received[0] < 2)
      fail("the iteration running when RUN was cleared left no record");
    expect_iteration_count();
  endtask

  // resets in mid-traffic

  task automatic setup_fits(logic [15:0] channels);
    load_config(0);
    load_table();
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        start_case(c);
    send_case_windows(channels);
    wait_case_windows(channels);
    set_run(1);
  endtask

  // After a core reset the fabric side answers ERROR until the release has passed its
  // four flops, so the first access may be refused; it must not hang or return junk.
  task automatic access_after_core_reset(string label);
    logic [31:0] value;
    ahb_result_t result;
    realtime released = $realtime;
    int tries = 0;
    do begin
      ahb_acquire();
      ahb_single(0, ADDR_ID, 32'h0, value, result);
      ahb_release();
      if (result == AHB_OKAY && value !== ID_VALUE)
        fail($sformatf("%s: ID reads %08h", label, value));
      if (result == AHB_HUNG || result == AHB_ABORTED)
        fail($sformatf("%s: ID read got %s", label, result_name(result)));
      tries++;
    end while (result != AHB_OKAY && tries < 20);
    if (result != AHB_OKAY)
      fail($sformatf("%s: AHB still refused %0.1f ns after the core reset ended", label, $realtime - released));
  endtask

  // The beat on offer during the reset is taken before the states are written, so that
  // the state writes leave every window cleared.
  task automatic recover_after_core_reset(logic [15:0] channels, logic [15:0] noise_channels);
    noise_on = 0;
    u_link.flush();
    wait_link_idle();
    setup_fits(channels);
    noise_on = 1;
    fork
      link_noise(noise_channels, 12);
    join_none
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [31:0] iterations;
    ahb_result_t result;

    u_results.ready_percent = 70;
    u_link.gap_percent = 30;
    u_samples.valid_percent = 80;

    // core reset, with a beat offered from its first cycle
    #($urandom_range(0, 500));
    fork
      core_reset_pulse();
      begin
        #10;
        send_epochs(14, 0, 1);
      end
    join
    access_after_core_reset("first access after a core reset");
    wait_link_idle();
    expect_chan_status(14, 1, 0, 0, 1, "epoch offered from the first cycle after a core reset");
    expect_reset_values_except_channel(14);

    // four channels fitting, with link noise and state reads
    setup_fits(16'h000F);
    noise_on = 1;
    fork
      link_noise(16'hF00, 12);
    join_none
    background_channels = 16'h000F;
    background_on = 1;
    fork
      background_reader();
    join_none
    wait_records_all(16'h000F, 1, 40000);

    // sample reset alone
    #($urandom_range(0, 300));
    smp_reset_pulse();
    wait_records_all(16'h000F, 2, 40000);

    // fab reset alone, then an access in its first cycle
    #($urandom_range(0, 300));
    background_pause = 1;
    fab_reset_assert();
    park_background();
    ahb_acquire();
    fab_reset_release();
    ahb_single(0, ADDR_CTRL, 32'h0, value, result, 3'd2, 1);
    ahb_release();
    if (result != AHB_OKAY || value !== 32'h1)
      fail($sformatf("CTRL read in the first cycle after a fab reset: %s %08h", result_name(result), value));
    background_pause = 0;
    reg_read(ADDR_ITER_COUNT, iterations);
    wait_records_all(16'h000F, 3, 40000);
    reg_read(ADDR_ITER_COUNT, value);
    if (value <= iterations)
      fail("ITER_COUNT stopped after a fab reset");

    // core reset alone, in mid-traffic
    errors_allowed = 1;
    #($urandom_range(0, 2000));
    core_reset_pulse();
    disarm_all();
    records_since_reset = 0;
    background_pause = 1;
    park_background();
    access_after_core_reset("access after a core reset in mid-traffic");
    errors_allowed = 0;
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a core reset");
    reg_expect(ADDR_ITER_COUNT, 32'h0, 32'hFFFF_FFFF, "ITER_COUNT after a core reset");
    expect_status(32'h0, STATUS_FIELDS, "STATUS after a core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(status_address(c), value);
      if (value[8])
        fail($sformatf("channel %0d state valid after a core reset", c));
    end
    recover_after_core_reset(16'h000F, 16'h0F00);
    background_pause = 0;
    wait_records_all(16'h000F, 2, 40000);

    // all three resets together
    errors_allowed = 1;
    background_pause = 1;
    #($urandom_range(0, 2000));
    fork
      core_reset_pulse();
      smp_reset_pulse();
      begin
        fab_reset_assert();
        park_background();
        ahb_acquire();
        fab_reset_release();
        ahb_single(0, ADDR_ID, 32'h0, value, result, 3'd2, 1);
        ahb_release();
        if (result == AHB_OKAY && value !== ID_VALUE || result == AHB_HUNG || result == AHB_ABORTED)
          fail($sformatf("ID read in the first cycle after all resets: %s %08h", result_name(result), value));
      end
    join
    disarm_all();
    records_since_reset = 0;
    access_after_core_reset("access after all resets");
    errors_allowed = 0;
    expect_reset_values_except_link();
    recover_after_core_reset(16'h000F, 16'h0F00);
    background_pause = 0;
    wait_records_all(16'h000F, 3, 40000);

    noise_on = 0;
    background_on = 0;
    park_background();
    stop_engine();
    wait_results_idle();
    expect_final_states(16'h000F);
    expect_iteration_count();
  endtask

  task automatic expect_reset_values_except_channel(int channel);
    for (int r = 0; r < 14; r++)
      reg_expect(registers[r].address, registers[r].reset, 32'hFFFF_FFFF, "reset value");
    for (int c = 0; c < CHANNELS; c++)
      if (c != channel)
        expect_chan_status(c, 0, 0, 0, 0, "reset value");
  endtask

  // Link traffic goes on through the resets, so only the state-valid flags of the channels are checked.
  task automatic expect_reset_values_except_link();
    logic [31:0] value;
    for (int r = 0; r < 14; r++)
      if (registers[r].address != ADDR_STATUS)
        reg_expect(registers[r].address, registers[r].reset, 32'hFFFF_FFFF, "reset value");
    expect_status(32'h0, STATUS_FIELDS & ~LINK_ERR, "STATUS after all resets");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(status_address(c), value);
      if (value[8])
        fail($sformatf("channel %0d state valid after all resets", c));
    end
  endtask

  // resets in each cycle of an AHB transfer's crossing

  task automatic test_crossing();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] after;
    ahb_result_t result;

    // core reset during a write and during a read
    for (int read = 0; read < 2; read++) begin
      for (int k = 0; k < 20; k++) begin
        reg_write(ADDR_CHAN_EN, 32'h2000 + k);
        ahb_acquire();
        fab_drive_point();
        fork
          ahb_single(read == 0, read == 0 ? ADDR_CHAN_EN : ADDR_KAPPA, 32'h1000 + k, value, result, 3'd2, 1);
          begin
            #(k * core_period + 0.3);
            core_reset_pulse();
          end
        join
        ahb_release();
        if (result == AHB_HUNG || result == AHB_ABORTED)
          fail($sformatf("transfer with a core reset %0d core cycles in: %s", k, result_name(result)));
        if (result == AHB_OKAY && sequence_done[0] > core_reset_time + 3 * FAB_PERIOD)
          fail($sformatf("transfer in flight when the core reset asserted (%0d core cycles in) got OKAY: reset at %0.3f ns, transfer done at %0.3f ns",
                         k, core_reset_time, sequence_done[0]));
        if (result == AHB_OKAY && read == 1 && value !== 32'd43577)
          fail($sformatf("read with a core reset %0d core cycles in returned %08h", k, value));
        access_after_core_reset($sformatf("access after a core reset %0d core cycles into a transfer", k));
        reg_expect(ADDR_CHAN_EN, 32'hFFFF, 32'hFFFF_FFFF, $sformatf("CHAN_EN after a core reset %0d core cycles in", k));
        repeat (10) @(posedge fab_clk);
        reg_expect(ADDR_CHAN_EN, 32'hFFFF, 32'hFFFF_FFFF, "CHAN_EN a while after a core reset");
      end
    end

    // fab reset during a write, with an access in the first cycle after it
    for (int k = 0; k < 20; k++) begin
      ahb_result_t write_result;
      previous = 32'h3000 + k;
      reg_write(ADDR_CHAN_EN, previous);
      ahb_acquire();
      fab_drive_point();
      fork
        ahb_single(1, ADDR_CHAN_EN, 32'h4000 + k, value, write_result, 3'd2, 1);
        begin
          #(k * core_period + 0.3);
          fab_reset_assert();
        end
      join
      fab_reset_release();
      ahb_single(0, ADDR_CHAN_EN, 32'h0, value, result, 3'd2, 1);
      ahb_release();
      if (result != AHB_OKAY || value !== 32'h4000 + k && (value !== previous || write_result == AHB_OKAY))
        fail($sformatf("CHAN_EN read in the first cycle after a fab reset %0d core cycles into a write: %s %08h",
                       k, result_name(result), value));
      repeat (10) @(posedge fab_clk);
      reg_read(ADDR_CHAN_EN, after);
      if (after !== value)
        fail($sformatf("CHAN_EN moved from %08h to %08h after a fab reset", value, after));
      reg_write(ADDR_TAP_SPACING, 32'(k));
      reg_expect(ADDR_TAP_SPACING, 32'(k), 32'hFFFF_FFFF, "write after a fab reset");
    end

    // fab reset during a state write, which keeps its command in the core for a few cycles
    for (int k = 0; k < 12; k++) begin
      ahb_result_t write_result;
      previous = 32'h7000 + k;
      reg_write(state_address(15, 3, 0), previous);
      ahb_acquire();
      fab_drive_point();
      fork
        ahb_single(1, state_address(15, 3, 0), 32'h8000 + k, value, write_result, 3'd2, 1);
        begin
          #(k * core_period + 0.3);
          fab_reset_assert();
        end
      join
      fab_reset_release();
      ahb_single(0, state_address(15, 3, 0), 32'h0, value, result, 3'd2, 1);
      ahb_release();
      if (result != AHB_OKAY || value !== 32'h8000 + k && (value !== previous || write_result == AHB_OKAY))
        fail($sformatf("state word read in the first cycle after a fab reset %0d core cycles into a state write: %s %08h",
                       k, result_name(result), value));
      repeat (10) @(posedge fab_clk);
      reg_read(state_address(15, 3, 0), after);
      if (after !== value)
        fail($sformatf("state word moved from %08h to %08h after a fab reset", value, after));
    end

    // both resets at once
    for (int k = 0; k < 20; k += 2) begin
      reg_write(ADDR_CHAN_EN, 32'h5000 + k);
      ahb_acquire();
      fab_drive_point();
      fork
        ahb_single(1, ADDR_CHAN_EN, 32'h6000 + k, value, result, 3'd2, 1);
        begin
          #(k * core_period + 0.3);
          fork
            core_reset_pulse();
            fab_reset_assert();
          join
        end
      join
      fab_reset_release();
      ahb_single(0, ADDR_CHAN_EN, 32'h0, value, result, 3'd2, 1);
      ahb_release();
      if (result == AHB_HUNG || result == AHB_ABORTED || result == AHB_OKAY && value !== 32'hFFFF)
        fail($sformatf("first access after both resets %0d core cycles into a write: %s %08h", k, result_name(result),
                       value));
      access_after_core_reset("access after both resets");
      reg_expect(ADDR_CHAN_EN, 32'hFFFF, 32'hFFFF_FFFF, "CHAN_EN after both resets");
    end

    // core clock stopped during a core reset
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    core_clock_running = 0;
    repeat (3) @(posedge fab_clk);
    expect_error(0, ADDR_ID, 32'h0, "read with the core clock stopped in reset");
    expect_error(1, ADDR_CHAN_EN, 32'h0, "write with the core clock stopped in reset");
    core_clock_running = 1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    access_after_core_reset("access after a core reset with a stopped clock");
    expect_reset_values("after a core reset with a stopped clock");
  endtask

  // memory BIST

  task automatic test_bist();
    logic [31:0] status;
    bit watching = 1;
    longint first_busy_cycle = -1;
    longint last_busy_cycle = -1;
    longint ready_cycles [$];
    realtime started;

    u_results.ready_percent = 80;
    u_link.gap_percent = 20;

    // BIST start while running
    setup_fits(16'h0003);
    noise_on = 1;
    fork
      link_noise(16'h0018, 12);
    join_none
    wait_records_all(16'h0003, 1, 40000);
    expect_error(1, ADDR_CTRL, 32'h3, "BIST start while running");
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a refused BIST start");
    expect_status(TABLE_VALID, BIST_BUSY | BIST_DONE | BIST_FAIL | TABLE_VALID, "STATUS after a refused BIST start");
    wait_records_all(16'h0003, 2, 40000);
    stop_engine();
    wait_results_idle();
    expect_iteration_count();

    // half an epoch of channel 6 before BIST
    noise_on = 0;
    wait_link_idle();
    send_pairs(6, 0, 0, 1);
    wait_link_idle();
    expect_chan_status(6, 0, 1, 0, 0, "half an epoch before BIST");
    clear_link_error();

    // BIST started with link writes in flight, and the link offering beats throughout
    u_results.forbid = 1;
    u_link.gap_percent = 0;
    noise_on = 1;
    fork
      link_noise(16'h0018, 12);
    join_none
    repeat (20) @(posedge core_clk);
    reg_write(ADDR_CTRL, 32'h2);
    started = $realtime;
    send_pairs(6, 0, 2, 3);
    send_epochs(6, 1, 3);
    fork
      begin
        do begin
          reg_read(ADDR_STATUS, status);
          if ((status & BIST_BUSY) != 0) begin
            if (first_busy_cycle < 0)
              first_busy_cycle = core_cycle;
            last_busy_cycle = core_cycle;
          end
        end while ((status & BIST_DONE) == 0 && $realtime - started < 1000000);
        watching = 0;
      end
      while (watching) begin
        @(posedge core_clk);
        #(SAMPLE_NS);
        if (corr_ready === 1'b1)
          ready_cycles.push_back(core_cycle);
      end
      begin
        reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL read during BIST");
        expect_error(0, ADDR_SHAPE, 32'h0, "table read during BIST");
        expect_error(1, ADDR_SHAPE, 32'h0, "table write during BIST");
        expect_error(0, state_address(1, 0, 0), 32'h0, "state read during BIST");
        expect_error(1, state_address(1, 0, 1), 32'h0, "state write during BIST");
        expect_error(1, ADDR_CTRL, 32'h1, "CTRL write during BIST");
        expect_error(1, ADDR_CTRL, 32'h0, "CTRL write during BIST");
      end
    join
    if ((status & BIST_DONE) == 0)
      fail("BIST_DONE not set within 1 ms");
    $display("bist: BIST_DONE read %0.1f us after the start", ($realtime - started) / 1000.0);
    if (first_busy_cycle < 0)
      fail("BIST_BUSY never seen");

    // March C- takes ten operations on each of the 512 words of a correlation bank
    if (last_busy_cycle - first_busy_cycle < 5000 || (status & BIST_DONE) != 0 && $realtime - started > 6000 * core_period)
      fail($sformatf("BIST_BUSY read for %0d cycles and BIST_DONE after %0.1f us, against about 5,200 cycles",
                     last_busy_cycle - first_busy_cycle, ($realtime - started) / 1000.0));

    // A read that shows BIST_BUSY was answered a few cycles after the core sampled it, so
    // the stretch between the first and last such read lies within the BIST run.
    foreach (ready_cycles[i])
      if (ready_cycles[i] > first_busy_cycle && ready_cycles[i] < last_busy_cycle - 20) begin
        fail($sformatf("corr_ready high in cycle %0d while BIST ran (BIST_BUSY read from cycle %0d to %0d)",
                       ready_cycles[i], first_busy_cycle, last_busy_cycle));
        break;
      end
    $display("bist: BIST_BUSY read from cycle %0d to %0d", first_busy_cycle, last_busy_cycle);
    expect_status(BIST_DONE, STATUS_FIELDS, "STATUS after BIST");
    reg_expect(ADDR_BIST_MAP, 32'h0, 32'hFFFF_FFFF, "BIST_MAP");
    u_results.forbid = 0;

    // March C- ends with every word at zero
    for (int i = 0; i < 256; i++)
      reg_expect(ADDR_SHAPE + 13'(4 * i), 32'h0, 32'hFFFF_FFFF, "shape table word after BIST");
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < 4; w++)
        for (int h = 0; h < 2; h++)
          reg_expect(state_address(c, w, h), 32'h0, 32'hFFFF_FFFF, "state word after BIST");

    // windows cleared, half epoch discarded
    noise_on = 0;
    wait_link_idle();
    expect_chan_status(6, 3, 0, 0, 3, "epochs after BIST");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(status_address(c), status);
      if (status[8])
        fail($sformatf("channel %0d state valid after BIST", c));
      if (c < 3 && status !== 32'h0)
        fail($sformatf("channel %0d status %08h after BIST, expected a cleared window", c, status));
    end
    expect_status(BIST_DONE, STATUS_FIELDS, "STATUS after BIST and the held beats");

    // no valid table after BIST
    disarm_all();
    for (int c = 0; c < 2; c++)
      start_case(c);
    send_case_windows(16'h0003);
    wait_link_idle();
    expect_chan_status(1, 64, 0, 1, step_epochs(1, 0), "window after BIST");
    set_run(1);
    repeat (3000) @(posedge core_clk);
    expect_status(32'h0, BUSY, "BUSY without a valid table after BIST");
    if (received[0] != 0 || received[1] != 0)
      fail("iteration without a valid table after BIST");
    set_run(0);

    // fits through the memories that BIST wrote
    load_table();
    set_run(1);
    wait_records_all(16'h0003, 3, 40000);
    stop_engine();
    wait_results_idle();
    expect_final_states(16'h0003);
    expect_iteration_count();
    expect_status(TABLE_VALID | BIST_DONE, STATUS_FIELDS, "STATUS at the end");

    // core reset after the run: BIST_DONE clears with every other register
    core_reset_pulse();
    access_after_core_reset("access after a core reset that follows BIST");
    expect_reset_values("registers after a core reset that follows BIST");
  endtask

  // window hazards

  // Pair 0 taken in the given link cycle and a wrong pair 3 in the next. Both are queued
  // one cycle ahead, after the driver has made that cycle's offer, so neither waits.
  task automatic send_pair_zero_then_wrong(int channel, int epoch, longint cycle);
    @(posedge core_clk);
    #(SAMPLE_NS);
    if (u_link.cycle >= cycle || !u_link.idle())
      fail($sformatf("pair 0 due in link cycle %0d, still queued at cycle %0d", cycle, u_link.cycle));
    while (u_link.cycle < cycle - 1) begin
      @(posedge core_clk);
      #(SAMPLE_NS);
    end
    u_link.push(channel, 0, stream_beat(channel, epoch, 0));
    u_link.push(channel, 3, stream_beat(channel, epoch, 3));
  endtask

  // The wrong pair clears the window and leaves the channel idle, so its open flag is
  // low again at the check. A pick made on the full window must still be dropped there,
  // or the iteration reads a window whose oldest slot the pair 0 has overwritten. Offsets
  // count link cycles from the head of the channel's first record.
  task automatic sweep_wrong_pair(int channel);
    int number = SWEEP_EARLY_CASE;
    int epochs = step_epochs(number, 0);
    longint lead = -1;
    int dropped = 0;
    int ran = 0;

    u_results.ready_percent = 100;
    for (int offset = WRONG_PAIR_AFTER; offset >= -WRONG_PAIR_BEFORE; offset--) begin
      longint commit;
      longint due;
      bit clean;
      bit fitted = 0;
      string label = $sformatf("pair 0 at offset %0d from the first record's head, wrong pair after it", offset);
      string origin;

      // window of epochs 1 to 64, iterated back to back
      start_case(number);
      set_run(1);
      send_epochs(channel, 0, epochs);
      wait_link_idle();
      commit = u_link.last_accept_cycle;

      // The next pick falls at about the head of the first record. The first pass is
      // late enough to see that head before its pair 0 is due, and the later passes
      // predict it from the commit of the last epoch.
      if (lead < 0) begin
        do begin
          @(posedge core_clk);
          #(SAMPLE_NS);
        end while (res_valid !== 1'b1 && u_link.cycle - commit < 2000);
        if (res_valid !== 1'b1)
          fail("no record within 2000 cycles of a full window");
        lead = u_link.cycle - commit;
      end
      due = commit + lead + offset;
      send_pair_zero_then_wrong(channel, epochs, due);
      wait_link_idle();
      if (u_link.last_accept_cycle != due + 1)
        fail($sformatf("%s: the beats were not taken in cycles %0d and %0d", label, due, due + 1));
      wait_records(channel, 1, 2000);
      if (u_results.head_cycle != commit + lead)
        fail($sformatf("%s: first record head %0d cycles after the commit, %0d on the first pass", label,
                       u_results.head_cycle - commit, lead));
      stop_engine();
      wait_results_idle();

      // outcome
      clean = expect_count[channel] != 0 && expect_step[channel] == received[channel];
      case (received[channel])
        1: dropped++;
        2: begin
          if (!clean) begin
            fail({label, ": the second record is not the untouched window's fit, so its iteration read",
                  " a window that the pair 0 overwrote"});
          end else begin
            fitted = 1;
            ran++;
            if (dropped > 0)
              fail({label, ": the iteration ran, though a later pair 0 dropped the pick"});
          end
        end
        default: fail($sformatf("%s: %0d records, expected 1 or 2", label, received[channel]));
      endcase

      // state as the last clean record left it
      origin = fitted ? "from the untouched window's fit" : "as before the pick";
      for (int w = 0; w < 3; w++) begin
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] expected = expected_word(number, int'(fitted), w);
        reg_read(state_address(channel, w, 0), low);
        reg_read(state_address(channel, w, 1), high);
        if ({high, low} !== expected)
          fail($sformatf("%s: state word %0d is %016h, expected %016h %s", label, w, {high, low}, expected, origin));
      end
      expect_chan_status(channel, 0, 0, 1, epochs, label);
      expect_status(LINK_ERR, LINK_ERR, label);
      clear_link_error();
    end
    u_results.ready_percent = 90;

    $display("hazards: pair 0 and a wrong pair, pick dropped %0d times, iteration on the untouched window %0d times",
             dropped, ran);
    if (dropped == 0 || ran == 0)
      fail("the wrong pair sweep did not straddle the pick");
  endtask

  task automatic test_hazards();
    int early = 0;
    int late = 0;
    int channel;
    int consecutive_late = 0;
    longint held_from;

    u_results.ready_percent = 90;
    u_link.gap_percent = 0;
    load_config(1);
    load_table();

    // The window slides while the channel waits, so the next record refers to the new
    // oldest epoch. A pair 0 sent during the first iteration waits until its lane phase ends.
    channel = case_channel(SLIDE_CASE);
    reg_write(ADDR_CHAN_EN, 32'(1 << channel));
    start_case(SLIDE_CASE);
    send_epochs(channel, 0, 64);
    wait_link_idle();
    set_run(1);
    repeat (60) @(posedge core_clk);
    send_pairs(channel, 64, 0, 0);
    send_pairs(12, 0, 0, 3);
    wait_accepted(1);
    held_from = u_link.last_accept_cycle;
    wait_link_idle();
    set_run(0);
    if (u_link.last_accept_cycle - held_from < 100)
      fail($sformatf("link moved on %0d cycles after a beat of the channel in its lane phase",
                     u_link.last_accept_cycle - held_from));
    wait_not_busy();
    wait_results_idle();
    if (received[channel] != 1)
      fail($sformatf("%0d records before the window slid, expected 1", received[channel]));
    expect_chan_status(channel, 64, 1, 1, 64, "open epoch after the first iteration");
    send_pairs(channel, 64, 1, 3);
    send_epochs(channel, 65, step_epochs(SLIDE_CASE, 1) - 65);
    wait_link_idle();
    expect_chan_status(channel, 64, 0, 1, step_epochs(SLIDE_CASE, 1), "window slid");
    set_run(1);
    wait_records(channel, 3, 20000);
    stop_engine();
    wait_results_idle();

    // pair 0 offered a few cycles either side of the pick that follows the 64th epoch
    channel = case_channel(SWEEP_EARLY_CASE);
    reg_write(ADDR_CHAN_EN, 32'(1 << channel));
    for (int d = 1; d < 48 && consecutive_late < 4; d++) begin
      start_case(SWEEP_EARLY_CASE, SWEEP_LATE_CASE);
      set_run(1);
      send_epochs(channel, 0, 63);
      send_pairs(channel, 63, 0, 3);
      u_link.push(channel, 0, stream_beat(channel, 64, 0), d);
      send_pairs(channel, 64, 1, 3);
      wait_link_idle();
      wait_records(channel, 2, 20000);
      stop_engine();
      wait_results_idle();
      if (expect_count[channel] == 1 && expect_case[channel][0] == SWEEP_LATE_CASE) begin
        late++;
        consecutive_late++;
      end else if (expect_count[channel] == 1 && expect_case[channel][0] == SWEEP_EARLY_CASE) begin
        early++;
        consecutive_late = 0;
      end
    end
    $display("hazards: pair 0 before the pick %0d times, after it %0d times", early, late);
    if (early == 0 || late == 0)
      fail("the pair 0 sweep did not straddle the pick");

    sweep_wrong_pair(channel);

    // state write clears the window
    channel = case_channel(FRESH_CASE);
    reg_write(ADDR_CHAN_EN, 32'(1 << channel));
    start_case(FRESH_CASE);
    send_epochs(channel, 0, 64);
    wait_link_idle();
    expect_chan_status(channel, 64, 0, 1, 64, "full window");
    start_case(FRESH_CASE);
    expect_chan_status(channel, 0, 0, 1, 0, "window after a state write");
    set_run(1);
    send_epochs(channel, step_offset(FRESH_CASE, 0), 63);
    wait_link_idle();
    repeat (1500) @(posedge core_clk);
    if (received[channel] != 0)
      fail("iteration with 63 epochs in the window");
    expect_status(32'h0, BUSY, "BUSY with 63 epochs in the window");
    send_epochs(channel, step_offset(FRESH_CASE, 0) + 63, 1);
    wait_records(channel, 2, 20000);
    stop_engine();
    wait_results_idle();

    // core reset between pairs
    channel = 9;
    send_pairs(channel, 0, 0, 1);
    wait_link_idle();
    core_reset_pulse();
    access_after_core_reset("access after a core reset between pairs");
    send_pairs(channel, 0, 2, 3);
    wait_link_idle();
    expect_chan_status(channel, 0, 0, 0, 0, "pairs 2 and 3 after a core reset");
    expect_status(32'h0, STATUS_FIELDS, "no LINK_ERR for pairs discarded after a core reset");
    send_epochs(channel, 1, 1);
    wait_link_idle();
    expect_chan_status(channel, 1, 0, 0, 1, "epoch after a core reset");
    disarm_all();
    records_since_reset = 0;
    setup_fits(16'h0200);
    wait_records(channel, 2, 20000);
    stop_engine();
    wait_results_idle();
    expect_final_states(16'h0200);
    expect_iteration_count();
  endtask

  // state reads meeting the engine

  function automatic int fewest_records(logic [15:0] channels);
    int fewest = 1 << 30;
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c] && received[c] < fewest)
        fewest = received[c];
    return fewest;
  endfunction

  // state of a case after a number of its records, the start state for none
  function automatic logic [63:0] state_after(int number, int records, int word);
    if (records == 0)
      return case_state(number, word);
    return expected_word(number, records - 1, word);
  endfunction

  // word of a state read while the channel made records first to last
  function automatic bit state_word_between(int channel, int word, int first, int last, logic [63:0] value,
                                            logic [63:0] mask);
    int number = expect_case[channel][0];
    if (word == 3)
      return (value & mask) === ({32'h5EED_0000 + 32'(channel), 32'hC0DE_0000 + 32'(channel)} & mask);
    for (int k = first; k <= last && k <= case_steps(number); k++)
      if ((value & mask) === (state_after(number, k, word) & mask))
        return 1;
    return 0;
  endfunction

  int state_low_reads = 0;
  int state_pairs = 0;

  // Low-half reads of running channels go back to back, so that within a few iterations
  // some meet an engine state read or write-back in the same cycle. Each word read must
  // be the one the channel held before or after the iteration in progress.
  task automatic read_running_states(logic [15:0] channels, int records);
    int channel = 0;
    int first = 0;
    int words [8];
    int first_record;
    int last_record;
    realtime start;

    for (int c = 0; c < CHANNELS; c++) begin
      if (!channels[c])
        continue;
      reg_write(state_address(c, 3, 0), 32'hC0DE_0000 + c);
      reg_write(state_address(c, 3, 1), 32'h5EED_0000 + c);
      start_case(c);
    end
    send_case_windows(channels);
    wait_link_idle();
    reg_write(ADDR_CHAN_EN, 32'(channels));
    set_run(1);

    start = $realtime;
    while (fewest_records(channels) < records) begin
      if ($realtime - start > 1000000) begin
        fail($sformatf("fewer than %0d records from each channel after 1 ms of state reads", records));
        break;
      end
      do
        channel = (channel + 1) % CHANNELS;
      while (!channels[channel]);
      first = (first + 1) % 4;
      for (int i = 0; i < 7; i++) begin
        words[i] = (first + i) % 4;
        sequence_entry(i, 0, state_address(channel, words[i], 0), 32'h0);
      end
      words[7] = words[6];
      sequence_entry(7, 0, state_address(channel, words[7], 1), 32'h0);

      ahb_acquire();
      repeat ($urandom_range(0, 2)) @(posedge fab_clk);
      first_record = received[channel];
      ahb_run(8);
      last_record = received[channel];
      ahb_release();

      for (int i = 0; i < 8; i++) begin
        if (sequence_result[i] != AHB_OKAY) begin
          fail($sformatf("state read %0d of running channel %0d got %s", i, channel, result_name(sequence_result[i])));
          continue;
        end
        if (i < 7) begin
          state_low_reads++;
          if (!state_word_between(channel, words[i], first_record, last_record + 1, {32'd0, sequence_rdata[i]},
                                  64'h0000_0000_FFFF_FFFF))
            fail($sformatf("state word %0d low half of running channel %0d read as %08h between records %0d and %0d",
                           words[i], channel, sequence_rdata[i], first_record, last_record));
        end else begin
          state_pairs++;
          if (!state_word_between(channel, words[i], first_record, last_record + 1,
                                  {sequence_rdata[7], sequence_rdata[6]}, '1))
            fail($sformatf("state word %0d of running channel %0d read as %016h between records %0d and %0d",
                           words[i], channel, {sequence_rdata[7], sequence_rdata[6]}, first_record, last_record));
        end
      end
    end

    stop_engine();
    wait_results_idle();
    reg_write(ADDR_CHAN_EN, 32'hFFFF);
    expect_final_states(channels);
    expect_iteration_count();
  endtask

  // The second pass runs the core clock below the fabric clock. The fabric side then
  // takes the result within a few core cycles of the acknowledge, so a read answered
  // before the engine has released the macro can no longer be corrected by a later one.
  task automatic test_state();
    real period = core_period;

    u_results.ready_percent = 100;
    u_link.gap_percent = 0;
    load_config(0);
    load_table();
    read_running_states(16'h000F, STATE_RECORDS);
    core_period = STATE_SLOW_NS;
    read_running_states(16'h00F0, STATE_SLOW_RECORDS);
    core_period = period;
    $display("state: %0d low-half reads and %0d whole words of running channels checked over %0d records",
             state_low_reads, state_pairs, records_since_reset);
  endtask

  // sample bus

  task automatic test_sample();
    u_samples.valid_percent = 70;
    repeat (700) @(posedge smp_clk);
    u_samples.valid_percent = 0;
    repeat (50) @(posedge smp_clk);
    u_samples.valid_percent = 100;
    repeat (50) @(posedge smp_clk);
    u_samples.valid_percent = 50;
    for (int i = 0; i < 6; i++) begin
      #($urandom_range(0, 500) + $urandom_range(0, 999) / 1000.0);
      smp_reset_pulse();
      repeat (20) @(posedge smp_clk);
    end
    u_samples.valid_percent = 100;
    #($urandom_range(0, 50));
    smp_reset_pulse();
    repeat (200) @(posedge smp_clk);
    if (u_samples.checked < 1000)
      fail("too few sample cycles checked");
  endtask

  // main

  initial begin : main
    int start_seed;
    if ($value$plusargs("seed=%d", start_seed))
      void'($urandom(start_seed + 3));
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/shape.hex", shape_memory);
    $readmemh("tests/cases/stream.hex", stream_memory);
    $readmemh("tests/cases/config.hex", config_memory);
    $readmemh("tests/cases/cases.hex", case_memory);
    $readmemh("tests/cases/records.hex", record_memory);
    disarm_all();

    // all resets together from the start
    #1;
    fork
      core_reset_pulse();
      fab_reset_pulse();
      smp_reset_pulse();
    join
    ahb_bus_idle();
    repeat (8) @(posedge fab_clk);

    case (test_name)
      "workload": test_workload();
      "fits": test_fits();
      "link": test_link();
      "ahb": test_ahb();
      "reset": test_reset();
      "crossing": test_crossing();
      "bist": test_bist();
      "hazards": test_hazards();
      "sample": test_sample();
      "state": test_state();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin : watchdog
    #3_000_000;
    fail("watchdog: the test did not finish in 3 ms");
    finish_bench();
  end

endmodule
