// Shift bench for the scan chains of a braille_acq netlist with its partitions' netlists
module scan_shift_top_tb;

    timeunit 1ns;
    timeprecision 10ps;

    localparam int CHAINS = 38;
    localparam int MAX_CYCLES = 4096;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [MAX_CYCLES];
    string pattern_file;
    int cycles;

    // Both clocks shift together at 100 MHz; both resets stay released
    braille_acq dut (
        .clk(clk),
        .rst_n(1'b1),
        .smp_valid(1'b0),
        .smp_data(32'd0),
        .smp_ready(),
        .cand_valid(1'b0),
        .cand_data(64'd0),
        .cand_ready(),
        .res_valid(),
        .res_data(),
        .res_ready(1'b0),
        .ring_clk(clk),
        .ring_rst_n(1'b1),
        .ring_in_valid(1'b0),
        .ring_in_data(16'd0),
        .ring_out_valid(),
        .ring_out_data(),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .mbist_en(1'b0),
        .mbist_done(),
        .mbist_fail()
    );

    // A new bit on every falling edge, scan_out read just before it
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
                || cycles > MAX_CYCLES) begin
            $display("SHIFT error: +pattern=FILE and +cycles=N (at most %0d) are needed", MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        for (int k = 0; k < cycles; k++) begin
            scan_in = pattern[k];
            #5 clk = 1'b1;
            #4.9 $display("SHIFT %0d %b", k, scan_out);
            #0.1 clk = 1'b0;
        end
        $display("SHIFT end");
        $finish;
    end

endmodule
