// Four-state reset bench for trk_engine, netlist or RTL
`timescale 1ns/1fs
module reset_x_tb;

    localparam real CORE_PERIOD = 8.51;
    localparam real FAB_PERIOD = 20.0;
    localparam real SMP_PERIOD = 15.273;
    localparam real RELEASE_AFTER = 300.0;

    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;
    reg smp_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg fab_rst_n = 1'b1;
    reg smp_rst_n = 1'b1;

    wire        corr_ready;
    wire        res_valid;
    wire [63:0] res_data;
    wire        res_last;
    wire        ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire        ahb_hresp;
    wire [95:0] smp_out_data;
    wire        smp_out_valid;
    wire [9:0]  scan_out;

    // Idle inputs, functional mode
    trk_engine dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .fab_clk(fab_clk),
        .fab_rst_n(fab_rst_n),
        .smp_clk(smp_clk),
        .smp_rst_n(smp_rst_n),
        .corr_valid(1'b0),
        .corr_ready(corr_ready),
        .corr_data(64'd0),
        .corr_chan(4'd0),
        .corr_pair(2'd0),
        .res_valid(res_valid),
        .res_ready(1'b1),
        .res_data(res_data),
        .res_last(res_last),
        .ahb_hsel(1'b0),
        .ahb_haddr(13'd0),
        .ahb_htrans(2'd0),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'd2),
        .ahb_hburst(3'd0),
        .ahb_hprot(4'd0),
        .ahb_hwdata(32'd0),
        .ahb_hready(1'b1),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .smp_in_data(96'd0),
        .smp_in_valid(1'b0),
        .smp_out_data(smp_out_data),
        .smp_out_valid(smp_out_valid),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(10'd0),
        .scan_out(scan_out)
    );

    // Clocks, free running from the start
    initial forever begin
        #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
    initial begin
        #3.0;
        forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
    end
    initial begin
        #7.0;
        forever #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
    end

    // Resets
    // Each is asserted asynchronously, exactly its minimum length before it is released
    // half a nanosecond after a rising edge of its own clock. A length of 0 never asserts it.
    real core_length = 68.08;
    real fab_length = 60.0;
    real smp_length = 46.0;
    real after_ns = 2000.0;
    reg  core_released = 1'b0;
    reg  fab_released = 1'b0;
    reg  smp_released = 1'b0;
    integer core_edges = 0;
    integer fab_edges = 0;
    integer smp_edges = 0;

    always @(posedge core_clk) if (!core_rst_n) core_edges = core_edges + 1;
    always @(posedge fab_clk) if (!fab_rst_n) fab_edges = fab_edges + 1;
    always @(posedge smp_clk) if (!smp_rst_n) smp_edges = smp_edges + 1;

    function real next_edge(input real phase, input real period);
        integer count;
        begin
            count = $rtoi((RELEASE_AFTER - phase) / period) + 1;
            next_edge = phase + count * period;
        end
    endfunction

    initial begin : core_reset
        real release_time;
        real asserted;
        #0;
        release_time = next_edge(CORE_PERIOD / 2, CORE_PERIOD) + 0.5;
        if (core_length > 0) begin
            #(release_time - core_length) core_rst_n = 1'b0;
            asserted = $realtime;
            $display("RESET core_rst_n asserted at %0.3f ns", $realtime);
        end
        if ($realtime < RELEASE_AFTER) #(RELEASE_AFTER - $realtime);
        @(posedge core_clk) #0.5;
        if (core_length > 0) $display("RESET core_rst_n released at %0.3f ns, %0.3f ns and %0d rising edges of core_clk after it was asserted",
                                  $realtime, $realtime - asserted, core_edges);
        else $display("RESET core_rst_n never asserted");
        core_rst_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin : fab_reset
        real release_time;
        real asserted;
        #0;
        release_time = next_edge(3.0 + FAB_PERIOD / 2, FAB_PERIOD) + 0.5;
        if (fab_length > 0) begin
            #(release_time - fab_length) fab_rst_n = 1'b0;
            asserted = $realtime;
            $display("RESET fab_rst_n asserted at %0.3f ns", $realtime);
        end
        if ($realtime < RELEASE_AFTER) #(RELEASE_AFTER - $realtime);
        @(posedge fab_clk) #0.5;
        if (fab_length > 0) $display("RESET fab_rst_n released at %0.3f ns, %0.3f ns and %0d rising edges of fab_clk after it was asserted",
                                  $realtime, $realtime - asserted, fab_edges);
        else $display("RESET fab_rst_n never asserted");
        fab_rst_n = 1'b1;
        fab_released = 1'b1;
    end

    initial begin : smp_reset
        real release_time;
        real asserted;
        #0;
        release_time = next_edge(7.0 + SMP_PERIOD / 2, SMP_PERIOD) + 0.5;
        if (smp_length > 0) begin
            #(release_time - smp_length) smp_rst_n = 1'b0;
            asserted = $realtime;
            $display("RESET smp_rst_n asserted at %0.3f ns", $realtime);
        end
        if ($realtime < RELEASE_AFTER) #(RELEASE_AFTER - $realtime);
        @(posedge smp_clk) #0.5;
        if (smp_length > 0) $display("RESET smp_rst_n released at %0.3f ns, %0.3f ns and %0d rising edges of smp_clk after it was asserted",
                                  $realtime, $realtime - asserted, smp_edges);
        else $display("RESET smp_rst_n never asserted");
        smp_rst_n = 1'b1;
        smp_released = 1'b1;
    end

    // Control outputs, sampled mid-cycle of their own clock once its reset is released
    integer samples [0:6];
    integer unknown [0:6];
    real    first_unknown [0:6];
    integer index;

    task automatic sample(input integer number, input known);
        samples[number] = samples[number] + 1;
        if (!known) begin
            if (unknown[number] == 0) first_unknown[number] = $realtime;
            unknown[number] = unknown[number] + 1;
        end
    endtask

    always @(negedge core_clk) if (core_released) begin
        sample(0, !$isunknown(corr_ready));
        sample(1, !$isunknown(res_valid));
        sample(2, !$isunknown(res_last));
        sample(6, !$isunknown(scan_out[7:0]));
    end
    always @(negedge fab_clk) if (fab_released) begin
        sample(3, !$isunknown(ahb_hreadyout));
        sample(4, !$isunknown(ahb_hresp));
        sample(6, !$isunknown(scan_out[8]));
    end
    always @(negedge smp_clk) if (smp_released) begin
        sample(5, !$isunknown(smp_out_valid));
        sample(6, !$isunknown(scan_out[9]));
    end

    function integer unknown_bits(input [95:0] value, input integer width);
        integer bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if ($isunknown(value[bit_index])) unknown_bits = unknown_bits + 1;
        end
    endfunction

    task automatic report(input integer number, input [8*16-1:0] name);
        $display("CONTROL %0s %0d %0d %0.3f", name, samples[number], unknown[number],
                 unknown[number] ? first_unknown[number] : 0.0);
    endtask

    initial begin
        for (index = 0; index < 7; index = index + 1) begin
            samples[index] = 0;
            unknown[index] = 0;
            first_unknown[index] = 0.0;
        end
        void'($value$plusargs("core_rst_n_ns=%f", core_length));
        void'($value$plusargs("fab_rst_n_ns=%f", fab_length));
        void'($value$plusargs("smp_rst_n_ns=%f", smp_length));
        void'($value$plusargs("after_ns=%f", after_ns));
        #200;
        $display("BEFORE corr_ready=%b res_valid=%b res_last=%b ahb_hreadyout=%b ahb_hresp=%b smp_out_valid=%b scan_out=%b",
                 corr_ready, res_valid, res_last, ahb_hreadyout, ahb_hresp, smp_out_valid, scan_out);
        wait (core_released && fab_released && smp_released);
        #(after_ns);
        report(0, "corr_ready");
        report(1, "res_valid");
        report(2, "res_last");
        report(3, "ahb_hreadyout");
        report(4, "ahb_hresp");
        report(5, "smp_out_valid");
        report(6, "scan_out");
        $display("DATA res_data %0d of 64 bits unknown at the end", unknown_bits({32'd0, res_data}, 64));
        $display("DATA ahb_hrdata %0d of 32 bits unknown at the end", unknown_bits({64'd0, ahb_hrdata}, 32));
        $display("DATA smp_out_data %0d of 96 bits unknown at the end", unknown_bits(smp_out_data, 96));
        if ($isunknown(scan_out)) $display("DATA scan_out %b at the end", scan_out);
        $display("RESET BENCH DONE at %0.3f ns", $realtime);
        $finish;
    end

endmodule
