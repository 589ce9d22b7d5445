// One register of the core reset's distribution, next to the unit it feeds
module reset_stage (
    input  logic clk,
    input  logic rst_in,
    output logic rst
);

    // Kept through synthesis, which would otherwise merge every stage into one
    (* keep *)
    always_ff @(posedge clk) begin
        rst <= rst_in;
    end

endmodule
