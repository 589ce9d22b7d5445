// Segment sequencing of the running job: which beats the correlators keep,
// when they dump, and when the snapshot ends. It decides on a beat two cycles before
// the last beat of the old segment reaches the accumulators, since restart
// and load spread over the whole partition and each correlator registers
// its own copy. The dump writer hears of a dump in the cycle the shadow
// words load.
module segment_control
    import acq_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        launch,
    input  logic        skip,
    input  logic        boundary,
    output logic        enable,
    output logic        restart,
    output logic        load,
    output logic        dump,
    output logic [1:0]  dump_segment,
    output logic [15:0] dump_offset,
    output logic        finish
);

    // Offset the correlators add per beat, after the shift by two
    localparam logic [15:0] BEAT_OFFSET = 16'd16;

    logic counting;
    logic first;
    logic active;
    logic waiting;
    logic [13:0] beat;
    logic [2:0] segment;
    logic [15:0] offset;
    logic last;
    logic opening;

    logic closing;

    assign last = beat == 14'(SNAP_BEATS);
    assign opening = first | boundary | ~active;

    // Bank clock, from the replica copy of a beat to its accumulation
    logic [1:0] busy_pipe;

    always_ff @(posedge clk) begin
        if (rst)
            busy_pipe <= '0;
        else
            busy_pipe <= {busy_pipe[0], counting & (active | waiting)};
    end

    assign enable = |busy_pipe;

    // Writer requests, a cycle behind the loads
    always_ff @(posedge clk) begin
        if (rst) begin
            dump <= 1'b0;
            finish <= 1'b0;
        end else begin
            dump <= load;
            finish <= closing;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            counting <= 1'b0;
            active <= 1'b0;
            waiting <= 1'b0;
            restart <= 1'b0;
            load <= 1'b0;
            closing <= 1'b0;
        end else begin
            load <= 1'b0;
            closing <= 1'b0;
            if (launch) begin
                counting <= 1'b1;
                first <= 1'b1;
                active <= ~skip;
                waiting <= skip;
                beat <= '0;
                segment <= '0;
            end else if (counting) begin
                beat <= beat + 1'b1;
                first <= 1'b0;
                if (last) begin
                    // Dumps without a boundary fall here
                    counting <= 1'b0;
                    active <= 1'b0;
                    waiting <= 1'b0;
                    if (active) begin
                        load <= 1'b1;
                        dump_segment <= segment[1:0];
                        dump_offset <= offset;
                    end
                    closing <= 1'b1;
                end else begin
                    restart <= opening;
                    offset <= opening ? BEAT_OFFSET : offset + BEAT_OFFSET;
                    if (active && boundary) begin
                        load <= 1'b1;
                        dump_segment <= segment[1:0];
                        dump_offset <= offset;
                        segment <= segment + 1'b1;
                        active <= segment != 3'd3;
                    end
                    if (waiting && boundary) begin
                        active <= 1'b1;
                        waiting <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
