// Holds one job on its way to a partition. It takes a job only while it is
// empty and the partition showed a free slot in the cycle before, so pass
// control sees the partition's own ready one cycle late, from a flop. A job
// therefore never reaches a partition ahead of that partition's rep_start,
// which a deeper buffer would allow.
module job_slice
    import acq_pkg::*;
(
    input  logic             clk,
    input  logic             rst,
    input  logic             in_valid,
    input  logic [JOB_W-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [JOB_W-1:0] out_data,
    input  logic             out_ready
);

    logic take;

    assign take = in_valid && in_ready;

    // A free slot stays free until it is loaded, so the job taken here is
    // loaded in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            in_ready <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_ready <= out_ready && !out_valid && !take;
            if (take)
                out_valid <= 1'b1;
            else if (out_ready)
                out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take)
            out_data <= in_data;
    end

endmodule
