// Correlator partition: correlates the replayed snapshot against one job
// per pass, two Doppler bins of DELAYS delays each, writes the segment sums
// into one of two sum SRAMs and searches the previous job's sums for its
// peak while the next pass runs. Beat t of a pass meets its carrier phases
// and replica at the adder trees nine cycles after it enters, which gives
// the code generator time to run four beats ahead of the samples and the
// banks a cycle to copy the replica.
module acq_corr
    import acq_pkg::*;
(
    input  logic              clk,
    input  logic              rst,
    input  logic              rep_valid,
    input  logic              rep_start,
    input  logic [31:0]       rep_data,
    input  logic              job_valid,
    input  logic [JOB_W-1:0]  job_data,
    output logic              job_ready,
    output logic              res_valid,
    output logic [63:0]       res_data,
    input  logic              res_ready,
    input  logic              scan_en,
    input  logic              test_mode,
    input  logic [7:0]        scan_in,
    output logic [7:0]        scan_out,
    input  logic              mbist_en,
    output logic              mbist_done,
    output logic              mbist_fail
);

    // Cycles from a beat's input register to the carrier wipe
    localparam int SAMPLE_LAG = 8;
    // Carrier unit latency from its phase sync to the lane indices
    localparam int CARRIER_LAG = 3;
    // Segment decisions run one beat ahead of the adder trees
    localparam int LAUNCH_LAG = SAMPLE_LAG - 2;

    assign scan_out = '0;

    // Reset, registered at the input
    logic reset;

    always_ff @(posedge clk) begin
        reset <= rst;
    end

    // Replay input register
    logic rep_valid_q;
    logic rep_start_q;
    logic [31:0] rep_data_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            rep_valid_q <= 1'b0;
            rep_start_q <= 1'b0;
        end else begin
            rep_valid_q <= rep_valid;
            rep_start_q <= rep_start;
        end
    end

    always_ff @(posedge clk) begin
        rep_data_q <= rep_data;
    end

    // Job slots
    logic pass_start;
    logic load_job;
    logic next_valid;
    logic [JOB_W-1:0] next_job;
    logic slot_clk;
    logic go;

    assign pass_start = rep_valid_q & rep_start_q;
    assign load_job = job_valid & job_ready;
    assign go = pass_start & next_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
            job_ready <= 1'b0;
        end else begin
            if (load_job)
                next_valid <= 1'b1;
            else if (pass_start)
                next_valid <= 1'b0;
            job_ready <= ~load_job & (~next_valid | pass_start);
        end
    end

    // The slot takes job_data in every cycle that it shows job_ready, so
    // the port's data meet no logic before a flop.
    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (job_ready),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        next_job <= job_data;
    end

    // Running job; job i since reset writes SRAM i mod 2
    logic pass_active;
    logic sram_turn;
    logic run_sram;
    logic run_skip;
    logic [6:0] run_tag;
    logic finish;
    logic [SAMPLE_LAG:1] go_pipe;

    always_ff @(posedge clk) begin
        if (reset) begin
            pass_active <= 1'b0;
            sram_turn <= 1'b0;
            go_pipe <= '0;
        end else begin
            if (go)
                pass_active <= 1'b1;
            else if (finish)
                pass_active <= 1'b0;
            if (go)
                sram_turn <= ~sram_turn;
            go_pipe <= {go_pipe[SAMPLE_LAG-1:1], go};
        end
    end

    always_ff @(posedge clk) begin
        if (go) begin
            run_sram <= sram_turn;
            run_skip <= next_job[JOB_SKIP];
            run_tag <= next_job[JOB_TAG_LO +: 7];
        end
    end

    // Samples wait for the code generator
    logic [SAMPLE_LAG-1:0][31:0] sample_pipe;

    always_ff @(posedge clk) begin
        sample_pipe[0] <= rep_data_q;
        for (int s = 1; s < SAMPLE_LAG; s++)
            sample_pipe[s] <= sample_pipe[s-1];
    end

    // Code replica
    logic [DELAYS+6:0] replica;
    logic [DELAYS-1:0] replica_late;
    logic boundary;

    code_generator u_code (
        .clk      (clk),
        .rst      (reset),
        .start    (go),
        .run      (pass_active),
        .delta    (next_job[JOB_DELTA_LO +: 12]),
        .chip     (next_job[JOB_CHIP_LO +: 14]),
        .fraction (next_job[JOB_FRAC_LO +: 24]),
        .xa       (next_job[JOB_XA_LO +: 13]),
        .xb       (next_job[JOB_XB_LO +: 13]),
        .xb_init  (next_job[JOB_XB0_LO +: 13]),
        .replica      (replica),
        .replica_late (replica_late),
        .boundary     (boundary)
    );

    // Segments
    logic bank_enable;
    logic restart;
    logic load;
    logic dump;
    logic [1:0] dump_segment;
    logic [15:0] dump_offset;

    segment_control u_segments (
        .clk            (clk),
        .rst            (reset),
        .launch         (go_pipe[LAUNCH_LAG]),
        .skip           (run_skip),
        .boundary       (boundary),
        .enable         (bank_enable),
        .restart        (restart),
        .load           (load),
        .dump           (dump),
        .dump_segment   (dump_segment),
        .dump_offset    (dump_offset),
        .finish         (finish)
    );

    // Two Doppler bins
    logic shift;
    logic [31:0] chain [3];

    assign chain[2] = '0;

    for (genvar b = 0; b < 2; b++) begin : g_bin
        logic [23:0] index;
        logic [19:0] sum_i;
        logic [19:0] sum_q;
        logic [19:0] difference_i;
        logic [19:0] difference_q;

        carrier_nco u_nco (
            .clk   (clk),
            .load  (go),
            .sync  (go_pipe[SAMPLE_LAG - CARRIER_LAG]),
            .run   (pass_active),
            .step  (next_job[(b == 0 ? JOB_CAR0_LO : JOB_CAR1_LO) +: 17]),
            .index (index)
        );

        carrier_wipe u_wipe (
            .clk     (clk),
            .samples (sample_pipe[SAMPLE_LAG-1]),
            .index        (index),
            .sum_i        (sum_i),
            .sum_q        (sum_q),
            .difference_i (difference_i),
            .difference_q (difference_q)
        );

        correlator_bank u_bank (
            .clk       (clk),
            .enable    (bank_enable),
            .scan_en   (scan_en),
            .sum_i        (sum_i),
            .sum_q        (sum_q),
            .difference_i (difference_i),
            .difference_q (difference_q),
            .replica      (replica),
            .replica_late (replica_late),
            .restart      (restart),
            .load         (load),
            .shift     (shift),
            .chain_in  (chain[b+1]),
            .chain_out (chain[b])
        );
    end

    // Sum SRAM writes
    logic write;
    logic write_sram;
    logic [7:0] write_address;
    logic [31:0] write_data;
    logic searchable;
    logic search_sram;
    logic [6:0] search_tag;

    dump_writer u_writer (
        .clk            (clk),
        .rst            (reset),
        .dump           (dump),
        .dump_segment   (dump_segment),
        .dump_offset    (dump_offset),
        .job_sram       (run_sram),
        .job_tag        (run_tag),
        .chain          (chain[0]),
        .shift          (shift),
        .write          (write),
        .write_sram     (write_sram),
        .write_address  (write_address),
        .write_data     (write_data),
        .done           (searchable),
        .done_sram      (search_sram),
        .done_tag       (search_tag)
    );

    // Peak search of the finished job
    logic read;
    logic read_sram;
    logic [7:0] read_address;
    logic [31:0] sram_rdata [2];

    peak_search u_search (
        .clk          (clk),
        .rst          (reset),
        .start        (searchable),
        .start_sram   (search_sram),
        .start_tag    (search_tag),
        .read         (read),
        .read_sram    (read_sram),
        .read_address (read_address),
        .read_data_0  (sram_rdata[0]),
        .read_data_1  (sram_rdata[1]),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (res_ready)
    );

    // Memory BIST; the engine registers mbist_en first
    logic bist_sel;
    logic bist_ce;
    logic bist_we;
    logic [7:0] bist_addr;
    logic [31:0] bist_wdata;

    mbist_engine #(
        .ADDR_W (8),
        .DATA_W (32),
        .MACROS (2)
    ) u_mbist (
        .clk        (clk),
        .rst        (reset),
        .start      (mbist_en),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .rdata      ({sram_rdata[1], sram_rdata[0]}),
        .done       (mbist_done),
        .fail       (mbist_fail)
    );

    // Sum SRAMs; the writer and the peak search never share one
    for (genvar m = 0; m < 2; m++) begin : g_sram
        logic write_here;
        logic read_here;

        assign write_here = write && write_sram == 1'(m);
        assign read_here = read && read_sram == 1'(m);

        sram_256x32 u_sram (
            .clk        (clk),
            .ce         (write_here | read_here),
            .we         (write_here),
            .addr       (write_here ? write_address : read_address),
            .wdata      (write_data),
            .rdata      (sram_rdata[m]),
            .bist_sel   (bist_sel),
            .bist_ce    (bist_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wdata (bist_wdata)
        );
    end

endmodule
