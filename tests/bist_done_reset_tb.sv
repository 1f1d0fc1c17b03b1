// BIST_DONE across a core reset
`timescale 1ns/1ps

module bist_done_reset_tb;

  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 2.0;
  localparam real FAB_PERIOD = 20.0;
  localparam real SMP_PERIOD = 15.273;
  localparam real CORE_RESET_NS = 60.0;
  localparam real FAB_RESET_NS = 60.0;
  localparam real SMP_RESET_NS = 46.0;
  localparam longint CORE_RESET_EDGES = 8;
  localparam int FAB_RESET_EDGES = 3;
  localparam int SMP_RESET_EDGES = 3;
  localparam int SETTLE_EDGES = 8;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int BIST_CYCLES = 5130;
  localparam longint BIST_CYCLE_LIMIT = 2 * BIST_CYCLES;
  localparam real WATCHDOG_NS = 200000.0;

  // core reset seen from AHB
  localparam int RESET_ACTS_EDGES = 3;
  localparam longint REFUSED_EDGES = 4;
  localparam longint REFUSED_LATE_EDGES = 5;

  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_STATUS = 13'h008;

  localparam logic [31:0] BIST_START = 32'h002;
  localparam logic [31:0] BIST_BUSY = 32'h002;
  localparam logic [31:0] BIST_DONE = 32'h004;
  localparam logic [31:0] BIST_FAIL = 32'h008;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  real core_period = 8.51;

  // ports
  logic        corr_valid = 1'b0;
  logic        corr_ready;
  logic [63:0] corr_data = '0;
  logic [3:0]  corr_chan = '0;
  logic [1:0]  corr_pair = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        res_last;
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [95:0] smp_in_data = '0;
  logic        smp_in_valid = 1'b0;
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

  // clocks

  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #2.0;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  // Start fab_clk 5 ps off the 10 ps grid of the rising core_clk edges, so that no edge
  // of one clock meets a drive point of the other and the edge counts never race.
  initial begin : fab_clock
    #3.305;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  initial begin : smp_clock
    real high;
    high = $floor(SMP_PERIOD * 500.0 + 0.5) / 1000.0;
    #2.7;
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

  longint fab_edge = 0;
  always @(posedge fab_clk)
    fab_edge++;

  // verdict

  task automatic bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    bench_fail($sformatf("watchdog: the bench did not finish in %0.0f ns", WATCHDOG_NS));
  end

  // resets

  realtime core_reset_time = 0;
  longint core_reset_cycle = 0;
  longint core_release_edge = 0;

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_cycle = core_cycle;
  endtask

  task automatic core_reset_release();
    do begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end while (core_cycle - core_reset_cycle < CORE_RESET_EDGES || $realtime < core_reset_time + CORE_RESET_NS);
    core_rst_n = 1'b1;
    core_release_edge = fab_edge;
  endtask

  task automatic fab_reset_pulse();
    realtime start = $realtime;
    int edges = 0;
    fab_rst_n = 1'b0;
    while (edges < FAB_RESET_EDGES || $realtime + DRIVE_NS < start + FAB_RESET_NS) begin
      @(posedge fab_clk);
      edges++;
    end
    #(DRIVE_NS);
    fab_rst_n = 1'b1;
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
  endtask

  // AHB-Lite master

  // Inputs change DRIVE_NS after a fab_clk edge and outputs are read SAMPLE_NS after it,
  // so each read sees the cycle that ends at the next edge.
  task automatic fab_drive_point();
    @(posedge fab_clk);
    #(DRIVE_NS);
  endtask

  task automatic expect_ready_known(string label);
    if ($isunknown(ahb_hreadyout))
      bench_fail($sformatf("%s: ahb_hreadyout is X", label));
  endtask

  // A single transfer; address_edge is the fab_clk edge that took its address phase.
  task automatic ahb_transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output longint address_edge,
                              input string label);
    int waited = 0;

    // address phase
    fab_drive_point();
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    forever begin
      #(SAMPLE_NS - DRIVE_NS);
      expect_ready_known(label);
      if (ahb_hreadyout)
        break;
      if (++waited > AHB_WAIT_LIMIT)
        bench_fail($sformatf("%s: address phase not taken in %0d fab_clk cycles", label, AHB_WAIT_LIMIT));
      fab_drive_point();
    end
    address_edge = fab_edge + 1;

    // data phase
    fab_drive_point();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : '0;
    waited = 0;
    forever begin
      #(SAMPLE_NS - DRIVE_NS);
      expect_ready_known(label);
      if (ahb_hreadyout)
        break;
      if (++waited > AHB_WAIT_LIMIT)
        bench_fail($sformatf("%s: no response in %0d fab_clk cycles", label, AHB_WAIT_LIMIT));
      fab_drive_point();
    end
    if ($isunknown(ahb_hresp))
      bench_fail($sformatf("%s: ahb_hresp is X", label));
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (!write && !error && $isunknown(rdata))
      bench_fail($sformatf("%s: read data %08h has X bits", label, rdata));
  endtask

  task automatic reg_write(logic [12:0] address, logic [31:0] value, string label);
    logic [31:0] unused;
    bit error;
    longint address_edge;
    ahb_transfer(1, address, value, unused, error, address_edge, label);
    if (error)
      bench_fail($sformatf("%s: write of %08h to %03h got ERROR", label, value, address));
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] value, input string label);
    bit error;
    longint address_edge;
    ahb_transfer(0, address, 32'h0, value, error, address_edge, label);
    if (error)
      bench_fail($sformatf("%s: read of %03h got ERROR", label, address));
  endtask

  task automatic expect_refused(logic [12:0] address, string label);
    logic [31:0] unused;
    bit error;
    longint address_edge;
    ahb_transfer(0, address, 32'h0, unused, error, address_edge, label);
    if (!error)
      bench_fail($sformatf("%s: read of %03h got OKAY, expected ERROR", label, address));
  endtask

  // The fabric side learns of the core release through four fab_clk flops. A transfer
  // taken at the fourth edge after the release or earlier gets ERROR, at the fifth it
  // may, and a later one is performed, so the read is repeated until it is.
  task automatic read_after_core_release(input logic [12:0] address, output logic [31:0] value,
                                         input string label);
    bit error;
    longint address_edge;
    longint after;
    int refused = 0;
    forever begin
      ahb_transfer(0, address, 32'h0, value, error, address_edge, label);
      after = address_edge - core_release_edge;
      if (!error && after <= REFUSED_EDGES)
        bench_fail($sformatf("%s: OKAY at fab_clk edge %0d after the core release, expected ERROR", label, after));
      if (error && after > REFUSED_LATE_EDGES)
        bench_fail($sformatf("%s: ERROR at fab_clk edge %0d after the core release, expected OKAY", label, after));
      if (!error) begin
        $display("%s: %0d reads refused, OKAY at fab_clk edge %0d after the core release", label, refused, after);
        return;
      end
      refused++;
    end
  endtask

  task automatic expect_value(logic [31:0] value, logic [31:0] expected, logic [31:0] mask, string label);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", label, value, expected, mask));
  endtask

  // test

  initial begin : main
    logic [31:0] status;
    longint start_cycle;
    bit busy_seen;

    // all resets from the start
    #1;
    core_reset_assert();
    fork
      core_reset_release();
      fab_reset_pulse();
      smp_reset_pulse();
    join
    repeat (SETTLE_EDGES) @(posedge fab_clk);

    // reset value
    reg_read(ADDR_STATUS, status, "STATUS after reset");
    expect_value(status, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    $display("STATUS after reset: %08h", status);

    // BIST run
    reg_write(ADDR_CTRL, BIST_START, "BIST start");
    start_cycle = core_cycle;
    busy_seen = 0;
    do begin
      reg_read(ADDR_STATUS, status, "STATUS during BIST");
      if ((status & BIST_BUSY) != 0)
        busy_seen = 1;
      if (core_cycle - start_cycle > BIST_CYCLE_LIMIT)
        bench_fail($sformatf("BIST_BUSY %s within %0d core_clk cycles of the start",
                             busy_seen ? "still high" : "did not rise", BIST_CYCLE_LIMIT));
    end while (!busy_seen || (status & BIST_BUSY) != 0);
    $display("BIST_BUSY low again %0d core_clk cycles after the start", core_cycle - start_cycle);
    expect_value(status, BIST_DONE, BIST_DONE, "BIST_DONE after the BIST run");
    expect_value(status, 32'h0, BIST_FAIL, "BIST_FAIL after the BIST run");
    expect_value(status, BIST_DONE, 32'hFFFF_FFFF, "STATUS after the BIST run");
    $display("STATUS after the BIST run: %08h", status);

    // core reset alone
    fab_drive_point();
    core_reset_assert();
    repeat (RESET_ACTS_EDGES) @(posedge fab_clk);
    expect_refused(ADDR_STATUS, "STATUS during the core reset");
    core_reset_release();

    // first read after the release
    read_after_core_release(ADDR_STATUS, status, "STATUS after the core reset");
    if ((status & BIST_DONE) != 0)
      bench_fail($sformatf("BIST_DONE still set after the core reset (STATUS %08h)", status));
    expect_value(status, 32'h0, 32'hFFFF_FFFF, "STATUS after the core reset");
    $display("STATUS after the core reset: %08h", status);

    $display("BENCH PASS");
    $finish;
  end

endmodule
