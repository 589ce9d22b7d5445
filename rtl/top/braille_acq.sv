// Braille-ACQ top level around four acq_corr partitions
module braille_acq
    import acq_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   smp_valid,
    input  logic [31:0]            smp_data,
    output logic                   smp_ready,
    input  logic                   cand_valid,
    input  logic [63:0]            cand_data,
    output logic                   cand_ready,
    output logic                   res_valid,
    output logic [63:0]            res_data,
    input  logic                   res_ready,
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   ring_in_valid,
    input  logic [15:0]            ring_in_data,
    output logic                   ring_out_valid,
    output logic [15:0]            ring_out_data,
    input  logic                   test_mode,
    input  logic                   scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [SCAN_CHAINS-1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [SCAN_CHAINS-1:0] scan_out,
    input  logic                   mbist_en,
    output logic                   mbist_done,
    output logic                   mbist_fail
);

    localparam int SNAP_MACROS = 5;

    // Resets
    logic                          rst;
    logic                          ring_rst;
    logic                          core_rst_ring;
    logic                          ring_rst_core;
    logic [PARTITIONS-1:0]         corr_rst;
    logic                          snapshot_rst;
    logic                          replay_rst;
    logic                          queue_rst;
    logic                          scaler_rst;
    logic                          pass_rst;
    logic                          collector_rst;
    logic                          regs_rst;
    logic                          mbist_rst;
    logic                          snap_bist_rst;
    logic                          queue_bist_rst;
    logic                          fifo_bist_rst;

    // Snapshot
    logic                          arm;
    logic                          capturing;
    logic                          snap_valid;
    logic [31:0]                   cap_start;
    logic [SNAP_MACROS-1:0]        read_ce;
    logic [7:0]                    read_row;
    logic [SNAP_MACROS-1:0]        snap_ce;
    logic [SNAP_MACROS-1:0]        snap_we;
    logic [SNAP_MACROS-1:0][7:0]   snap_addr;
    logic [255:0]                  snap_wdata;
    logic [SNAP_MACROS-1:0][255:0] snap_rdata;
    logic                          pass_start;
    logic                          pass_running;
    logic                          rep_valid;
    logic                          rep_start;
    logic [31:0]                   rep_data;

    // Candidates and jobs
    logic                          cand_arrived;
    logic                          queue_pull;
    logic                          queue_out_valid;
    logic [63:CAND_DOPP_LO]        queue_out_data;
    logic                          queue_holding;
    logic                          queue_ce;
    logic                          queue_we;
    logic [6:0]                    queue_addr;
    logic [63:0]                   queue_wdata;
    logic [63:0]                   queue_rdata;
    logic                          scaler_enable;
    logic                          scaler_busy;
    logic                          job_offer;
    logic                          job_taken;
    logic [JOB_W-1:0]              job_data;
    logic [PARTITIONS-1:0]         job_valid;
    logic [PARTITIONS-1:0]         job_ready;
    logic [PARTITIONS-1:0]         corr_job_valid;
    logic [PARTITIONS-1:0][JOB_W-1:0] corr_job_data;
    logic [PARTITIONS-1:0]         corr_job_ready;
    logic                          slot_free;
    logic [7:0]                    pending;

    // Results
    logic [PARTITIONS-1:0]         corr_res_valid;
    logic [PARTITIONS-1:0][63:0]   corr_res_data;
    logic [PARTITIONS-1:0]         corr_res_ready;
    logic [PARTITIONS-1:0]         slice_res_valid;
    logic [PARTITIONS-1:0][63:0]   slice_res_data;
    logic [PARTITIONS-1:0]         slice_res_ready;
    logic                          result_taken;
    logic [7:0]                    results;
    logic                          fifo_ce;
    logic                          fifo_we;
    logic [6:0]                    fifo_addr;
    logic [63:0]                   fifo_wdata;
    logic [63:0]                   fifo_rdata;

    // Ring
    logic                          req;
    logic                          req_write;
    logic [7:0]                    req_addr;
    logic [15:0]                   req_wdata;
    logic                          ack;
    logic                          link_up;
    logic [1:0]                    resp_status;
    logic [15:0]                   resp_rdata;

    // Memory BIST
    logic                          mbist_run;
    logic                          snap_bist_sel;
    logic                          snap_bist_ce;
    logic                          snap_bist_we;
    logic [7:0]                    snap_bist_addr;
    logic [255:0]                  snap_bist_wdata;
    logic                          snap_bist_done;
    logic                          snap_bist_fail;
    logic                          queue_bist_sel;
    logic                          queue_bist_ce;
    logic                          queue_bist_we;
    logic [6:0]                    queue_bist_addr;
    logic [63:0]                   queue_bist_wdata;
    logic                          queue_bist_done;
    logic                          queue_bist_fail;
    logic                          fifo_bist_sel;
    logic                          fifo_bist_ce;
    logic                          fifo_bist_we;
    logic [6:0]                    fifo_bist_addr;
    logic [63:0]                   fifo_bist_wdata;
    logic                          fifo_bist_done;
    logic                          fifo_bist_fail;
    logic [PARTITIONS-1:0]         corr_bist_done;
    logic [PARTITIONS-1:0]         corr_bist_fail;

    // Reset synchronizers, each reset also brought into the other domain
    reset_sync u_core_reset (
        .clk    (clk),
        .rst_n  (rst_n),
        .rst    (rst)
    );

    reset_sync u_ring_reset (
        .clk    (ring_clk),
        .rst_n  (ring_rst_n),
        .rst    (ring_rst)
    );

    reset_sync u_core_reset_ring (
        .clk    (ring_clk),
        .rst_n  (rst_n),
        .rst    (core_rst_ring)
    );

    reset_sync u_ring_reset_core (
        .clk    (clk),
        .rst_n  (ring_rst_n),
        .rst    (ring_rst_core)
    );

    // Core reset distribution
    // The synchronizer drives one register per unit and per partition, each
    // placed with the logic it resets, so that no reset net spans the die
    // within a cycle. The core leaves reset a cycle later for it.
    reset_stage u_snapshot_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (snapshot_rst)
    );

    reset_stage u_replay_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (replay_rst)
    );

    reset_stage u_queue_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (queue_rst)
    );

    reset_stage u_scaler_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (scaler_rst)
    );

    reset_stage u_pass_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (pass_rst)
    );

    reset_stage u_collector_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (collector_rst)
    );

    reset_stage u_regs_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (regs_rst)
    );

    reset_stage u_mbist_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (mbist_rst)
    );

    reset_stage u_snap_bist_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (snap_bist_rst)
    );

    reset_stage u_queue_bist_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (queue_bist_rst)
    );

    reset_stage u_fifo_bist_reset (
        .clk     (clk),
        .rst_in  (rst),
        .rst     (fifo_bist_rst)
    );

    // One register per partition's reset port, kept through synthesis,
    // which would otherwise merge the four into one
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_corr_rst
        (* keep *)
        always_ff @(posedge clk) begin
            corr_rst[p] <= rst;
        end
    end

    // Capture
    snapshot_writer u_snapshot_writer (
        .clk         (clk),
        .rst         (snapshot_rst),
        .scan_en     (scan_en),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .smp_ready   (smp_ready),
        .arm         (arm),
        .capturing   (capturing),
        .snap_valid  (snap_valid),
        .cap_start   (cap_start),
        .read_ce     (read_ce),
        .read_row    (read_row),
        .snap_ce     (snap_ce),
        .snap_we     (snap_we),
        .snap_addr   (snap_addr),
        .snap_wdata  (snap_wdata)
    );

    sram_256x256 u_snap0 (
        .clk         (clk),
        .ce          (snap_ce[0]),
        .we          (snap_we[0]),
        .addr        (snap_addr[0]),
        .wdata       (snap_wdata),
        .rdata       (snap_rdata[0]),
        .bist_sel    (snap_bist_sel),
        .bist_ce     (snap_bist_ce),
        .bist_we     (snap_bist_we),
        .bist_addr   (snap_bist_addr),
        .bist_wdata  (snap_bist_wdata)
    );

    sram_256x256 u_snap1 (
        .clk         (clk),
        .ce          (snap_ce[1]),
        .we          (snap_we[1]),
        .addr        (snap_addr[1]),
        .wdata       (snap_wdata),
        .rdata       (snap_rdata[1]),
        .bist_sel    (snap_bist_sel),
        .bist_ce     (snap_bist_ce),
        .bist_we     (snap_bist_we),
        .bist_addr   (snap_bist_addr),
        .bist_wdata  (snap_bist_wdata)
    );

    sram_256x256 u_snap2 (
        .clk         (clk),
        .ce          (snap_ce[2]),
        .we          (snap_we[2]),
        .addr        (snap_addr[2]),
        .wdata       (snap_wdata),
        .rdata       (snap_rdata[2]),
        .bist_sel    (snap_bist_sel),
        .bist_ce     (snap_bist_ce),
        .bist_we     (snap_bist_we),
        .bist_addr   (snap_bist_addr),
        .bist_wdata  (snap_bist_wdata)
    );

    sram_256x256 u_snap3 (
        .clk         (clk),
        .ce          (snap_ce[3]),
        .we          (snap_we[3]),
        .addr        (snap_addr[3]),
        .wdata       (snap_wdata),
        .rdata       (snap_rdata[3]),
        .bist_sel    (snap_bist_sel),
        .bist_ce     (snap_bist_ce),
        .bist_we     (snap_bist_we),
        .bist_addr   (snap_bist_addr),
        .bist_wdata  (snap_bist_wdata)
    );

    sram_256x256 u_snap4 (
        .clk         (clk),
        .ce          (snap_ce[4]),
        .we          (snap_we[4]),
        .addr        (snap_addr[4]),
        .wdata       (snap_wdata),
        .rdata       (snap_rdata[4]),
        .bist_sel    (snap_bist_sel),
        .bist_ce     (snap_bist_ce),
        .bist_we     (snap_bist_we),
        .bist_addr   (snap_bist_addr),
        .bist_wdata  (snap_bist_wdata)
    );

    // Replay
    replay_reader u_replay_reader (
        .clk         (clk),
        .rst         (replay_rst),
        .scan_en     (scan_en),
        .start       (pass_start),
        .running     (pass_running),
        .read_ce     (read_ce),
        .read_row    (read_row),
        .read_data   (snap_rdata),
        .rep_valid   (rep_valid),
        .rep_start   (rep_start),
        .rep_data    (rep_data)
    );

    // Candidates
    candidate_queue u_candidate_queue (
        .clk         (clk),
        .rst         (queue_rst),
        .cand_valid  (cand_valid),
        .cand_data   (cand_data),
        .cand_ready  (cand_ready),
        .arrived     (cand_arrived),
        .pull        (queue_pull),
        .out_valid   (queue_out_valid),
        .out_data    (queue_out_data),
        .holding     (queue_holding),
        .sram_ce     (queue_ce),
        .sram_we     (queue_we),
        .sram_addr   (queue_addr),
        .sram_wdata  (queue_wdata),
        .sram_rdata  (queue_rdata)
    );

    sram_128x64 u_queue_sram (
        .clk         (clk),
        .ce          (queue_ce),
        .we          (queue_we),
        .addr        (queue_addr),
        .wdata       (queue_wdata),
        .rdata       (queue_rdata),
        .bist_sel    (queue_bist_sel),
        .bist_ce     (queue_bist_ce),
        .bist_we     (queue_bist_we),
        .bist_addr   (queue_bist_addr),
        .bist_wdata  (queue_bist_wdata)
    );

    assign scaler_enable = snap_valid && slot_free;

    candidate_scaler u_candidate_scaler (
        .clk         (clk),
        .rst         (scaler_rst),
        .enable      (scaler_enable),
        .pull        (queue_pull),
        .cand_valid  (queue_out_valid),
        .cand_data   (queue_out_data),
        .busy        (scaler_busy),
        .job_offer   (job_offer),
        .job_data    (job_data),
        .job_taken   (job_taken)
    );

    pass_control u_pass_control (
        .clk           (clk),
        .rst           (pass_rst),
        .snap_valid    (snap_valid),
        .cand_arrived  (cand_arrived),
        .queue_holding (queue_holding),
        .scaler_busy   (scaler_busy),
        .job_offer     (job_offer),
        .job_taken     (job_taken),
        .result_taken  (result_taken),
        .pass_running  (pass_running),
        .pass_start    (pass_start),
        .job_valid     (job_valid),
        .job_ready     (job_ready),
        .slot_free     (slot_free),
        .pending       (pending)
    );

    // Job slices
    // Each partition takes its jobs from a register next to it, so that the
    // job bus and the ready lines cross the die between flops.
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_job_slice
        logic slice_rst;

        reset_stage u_reset (
            .clk     (clk),
            .rst_in  (rst),
            .rst     (slice_rst)
        );

        job_slice u_slice (
            .clk        (clk),
            .rst        (slice_rst),
            .in_valid   (job_valid[p]),
            .in_data    (job_data),
            .in_ready   (job_ready[p]),
            .out_valid  (corr_job_valid[p]),
            .out_data   (corr_job_data[p]),
            .out_ready  (corr_job_ready[p])
        );
    end

    // Partitions
    acq_corr u_corr0 (
        .clk         (clk),
        .rst         (corr_rst[0]),
        .rep_valid   (rep_valid),
        .rep_start   (rep_start),
        .rep_data    (rep_data),
        .job_valid   (corr_job_valid[0]),
        .job_data    (corr_job_data[0]),
        .job_ready   (corr_job_ready[0]),
        .res_valid   (corr_res_valid[0]),
        .res_data    (corr_res_data[0]),
        .res_ready   (corr_res_ready[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:0]),
        .scan_out    (scan_out[7:0]),
        .mbist_en    (mbist_run),
        .mbist_done  (corr_bist_done[0]),
        .mbist_fail  (corr_bist_fail[0])
    );

    acq_corr u_corr1 (
        .clk         (clk),
        .rst         (corr_rst[1]),
        .rep_valid   (rep_valid),
        .rep_start   (rep_start),
        .rep_data    (rep_data),
        .job_valid   (corr_job_valid[1]),
        .job_data    (corr_job_data[1]),
        .job_ready   (corr_job_ready[1]),
        .res_valid   (corr_res_valid[1]),
        .res_data    (corr_res_data[1]),
        .res_ready   (corr_res_ready[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:8]),
        .scan_out    (scan_out[15:8]),
        .mbist_en    (mbist_run),
        .mbist_done  (corr_bist_done[1]),
        .mbist_fail  (corr_bist_fail[1])
    );

    acq_corr u_corr2 (
        .clk         (clk),
        .rst         (corr_rst[2]),
        .rep_valid   (rep_valid),
        .rep_start   (rep_start),
        .rep_data    (rep_data),
        .job_valid   (corr_job_valid[2]),
        .job_data    (corr_job_data[2]),
        .job_ready   (corr_job_ready[2]),
        .res_valid   (corr_res_valid[2]),
        .res_data    (corr_res_data[2]),
        .res_ready   (corr_res_ready[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[23:16]),
        .scan_out    (scan_out[23:16]),
        .mbist_en    (mbist_run),
        .mbist_done  (corr_bist_done[2]),
        .mbist_fail  (corr_bist_fail[2])
    );

    acq_corr u_corr3 (
        .clk         (clk),
        .rst         (corr_rst[3]),
        .rep_valid   (rep_valid),
        .rep_start   (rep_start),
        .rep_data    (rep_data),
        .job_valid   (corr_job_valid[3]),
        .job_data    (corr_job_data[3]),
        .job_ready   (corr_job_ready[3]),
        .res_valid   (corr_res_valid[3]),
        .res_data    (corr_res_data[3]),
        .res_ready   (corr_res_ready[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[31:24]),
        .scan_out    (scan_out[31:24]),
        .mbist_en    (mbist_run),
        .mbist_done  (corr_bist_done[3]),
        .mbist_fail  (corr_bist_fail[3])
    );

    // The top's own chains are stitched in the layout
    assign scan_out[SCAN_CHAINS-1:PARTITIONS*CORR_CHAINS] = '0;

    // Result slices
    // A two-entry slice next to each partition, so that valid, ready and
    // data all cross the die between flops.
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_result_slice
        logic slice_rst;

        reset_stage u_reset (
            .clk     (clk),
            .rst_in  (rst),
            .rst     (slice_rst)
        );

        result_slice #(
            .WIDTH  (64)
        ) u_slice (
            .clk        (clk),
            .rst        (slice_rst),
            .in_valid   (corr_res_valid[p]),
            .in_data    (corr_res_data[p]),
            .in_ready   (corr_res_ready[p]),
            .out_valid  (slice_res_valid[p]),
            .out_data   (slice_res_data[p]),
            .out_ready  (slice_res_ready[p])
        );
    end

    // Results
    result_collector u_result_collector (
        .clk           (clk),
        .rst           (collector_rst),
        .corr_valid    (slice_res_valid),
        .corr_data     (slice_res_data),
        .corr_ready    (slice_res_ready),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (res_ready),
        .result_taken  (result_taken),
        .results       (results),
        .sram_ce       (fifo_ce),
        .sram_we       (fifo_we),
        .sram_addr     (fifo_addr),
        .sram_wdata    (fifo_wdata),
        .sram_rdata    (fifo_rdata)
    );

    sram_128x64 u_result_sram (
        .clk         (clk),
        .ce          (fifo_ce),
        .we          (fifo_we),
        .addr        (fifo_addr),
        .wdata       (fifo_wdata),
        .rdata       (fifo_rdata),
        .bist_sel    (fifo_bist_sel),
        .bist_ce     (fifo_bist_ce),
        .bist_we     (fifo_bist_we),
        .bist_addr   (fifo_bist_addr),
        .bist_wdata  (fifo_bist_wdata)
    );

    // Configuration ring and registers
    ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .core_rst        (core_rst_ring),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .req             (req),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .ack             (ack),
        .link_up         (link_up),
        .resp_status     (resp_status),
        .resp_rdata      (resp_rdata)
    );

    acq_regs u_acq_regs (
        .clk           (clk),
        .rst           (regs_rst),
        .ring_rst      (ring_rst_core),
        .scan_en       (scan_en),
        .req           (req),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .ack           (ack),
        .link_up       (link_up),
        .resp_status   (resp_status),
        .resp_rdata    (resp_rdata),
        .snap_valid    (snap_valid),
        .capturing     (capturing),
        .pass_running  (pass_running),
        .queue_empty   (!queue_holding),
        .fifo_empty    (results == '0),
        .pending       (pending),
        .results       (results),
        .cap_start     (cap_start),
        .arm           (arm)
    );

    // Memory BIST
    sync_2ff u_mbist_sync (
        .clk  (clk),
        .rst  (mbist_rst),
        .d    (mbist_en),
        .q    (mbist_run)
    );

    mbist_engine #(
        .ADDR_W  (8),
        .DATA_W  (256),
        .MACROS  (SNAP_MACROS)
    ) u_snap_bist (
        .clk         (clk),
        .rst         (snap_bist_rst),
        .start       (mbist_run),
        .bist_sel    (snap_bist_sel),
        .bist_ce     (snap_bist_ce),
        .bist_we     (snap_bist_we),
        .bist_addr   (snap_bist_addr),
        .bist_wdata  (snap_bist_wdata),
        .rdata       (snap_rdata),
        .done        (snap_bist_done),
        .fail        (snap_bist_fail)
    );

    // The queue and result SRAMs sit at opposite ends of the die, so each
    // has an engine of its own next to it.
    mbist_engine #(
        .ADDR_W  (7),
        .DATA_W  (64),
        .MACROS  (1)
    ) u_queue_bist (
        .clk         (clk),
        .rst         (queue_bist_rst),
        .start       (mbist_run),
        .bist_sel    (queue_bist_sel),
        .bist_ce     (queue_bist_ce),
        .bist_we     (queue_bist_we),
        .bist_addr   (queue_bist_addr),
        .bist_wdata  (queue_bist_wdata),
        .rdata       (queue_rdata),
        .done        (queue_bist_done),
        .fail        (queue_bist_fail)
    );

    mbist_engine #(
        .ADDR_W  (7),
        .DATA_W  (64),
        .MACROS  (1)
    ) u_fifo_bist (
        .clk         (clk),
        .rst         (fifo_bist_rst),
        .start       (mbist_run),
        .bist_sel    (fifo_bist_sel),
        .bist_ce     (fifo_bist_ce),
        .bist_we     (fifo_bist_we),
        .bist_addr   (fifo_bist_addr),
        .bist_wdata  (fifo_bist_wdata),
        .rdata       (fifo_rdata),
        .done        (fifo_bist_done),
        .fail        (fifo_bist_fail)
    );

    always_ff @(posedge clk) begin
        if (mbist_rst) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            mbist_done <= snap_bist_done && queue_bist_done && fifo_bist_done && (&corr_bist_done);
            mbist_fail <= snap_bist_fail || queue_bist_fail || fifo_bist_fail || (|corr_bist_fail);
        end
    end

endmodule
