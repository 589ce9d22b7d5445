// Two-entry register slice for a valid/ready stream. Valid, ready and data
// all leave from flops, so the slice can stand at the far end of a long route
// and still pass a word every cycle. A word that arrives while the output is
// stalled waits in the skid register, and ready falls only while it is full.
module result_slice #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             advance;

    assign in_ready = !skid_valid;
    assign take = in_valid && in_ready;
    assign advance = out_ready || !out_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= skid_valid || in_valid;
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && skid_valid)
            out_data <= skid_data;
        else if (advance && take)
            out_data <= in_data;

        if (take && !advance)
            skid_data <= in_data;
    end

endmodule
