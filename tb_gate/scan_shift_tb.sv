// Scan shift bench for the trk_engine netlist
`timescale 1ns/1ps
module scan_shift_tb;

    logic        clock = 1'b0;
    logic [9:0]  scan_in = '0;
    logic [9:0]  scan_out;
    logic [9:0]  stimulus [0:65535];
    int          cycles;
    int          trace;
    string       stimulus_file;
    string       trace_file;

    // Resets are held released, since every scan flop has an asynchronous reset
    trk_engine dut (
        .core_clk(clock),
        .core_rst_n(1'b1),
        .fab_clk(clock),
        .fab_rst_n(1'b1),
        .smp_clk(clock),
        .smp_rst_n(1'b1),
        .corr_valid(1'b0),
        .corr_ready(),
        .corr_data(64'd0),
        .corr_chan(4'd0),
        .corr_pair(2'd0),
        .res_valid(),
        .res_ready(1'b0),
        .res_data(),
        .res_last(),
        .ahb_hsel(1'b0),
        .ahb_haddr(13'd0),
        .ahb_htrans(2'd0),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'd2),
        .ahb_hburst(3'd0),
        .ahb_hprot(4'd0),
        .ahb_hwdata(32'd0),
        .ahb_hready(1'b1),
        .ahb_hreadyout(),
        .ahb_hrdata(),
        .ahb_hresp(),
        .smp_in_data(96'd0),
        .smp_in_valid(1'b0),
        .smp_out_data(),
        .smp_out_valid(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // One 40 ns shift cycle a line
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
            || !$value$plusargs("trace=%s", trace_file)) begin
            $fatal(1, "usage: +cycles=N +stimulus=FILE +trace=FILE");
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        trace = $fopen(trace_file, "w");
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = stimulus[cycle];
            #10;
            $fwrite(trace, "%b\n", scan_out);
            #10;
            clock = 1'b1;
            #20;
            clock = 1'b0;
        end
        $fclose(trace);
        $finish;
    end

endmodule
