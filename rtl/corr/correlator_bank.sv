// Correlators of all delays of one Doppler bin. The bank keeps its own
// copy of the replica window on its gated clock, a cycle behind the code
// generator, so that the wide fan-out of each replica bit stays inside the
// bank.
module correlator_bank
    import acq_pkg::*;
(
    input  logic              clk,
    input  logic              enable,
    input  logic              scan_en,
    input  logic [19:0]       sum_i,
    input  logic [19:0]       sum_q,
    input  logic [19:0]       difference_i,
    input  logic [19:0]       difference_q,
    input  logic [DELAYS+6:0] replica,
    input  logic [DELAYS-1:0] replica_late,
    input  logic              restart,
    input  logic              load,
    input  logic              shift,
    input  logic [31:0]       chain_in,
    output logic [31:0]       chain_out
);

    logic bank_clk;
    logic shadow_clk;
    logic load_held;
    logic [DELAYS+6:0] code;
    logic [DELAYS-1:0] late_code;
    logic [31:0] chain [DELAYS+1];

    // The cells load their shadow words a cycle after load
    always_ff @(posedge clk) begin
        load_held <= load;
    end

    always_ff @(posedge bank_clk) begin
        code <= replica;
        late_code <= replica_late;
    end

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (load_held | shift),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // Delay d correlates with replica bits d to d + 7; bit d + 6 also arrives a cycle later
    assign chain[DELAYS] = chain_in;

    for (genvar d = 0; d < DELAYS; d++) begin : g_delay
        correlator_cell u_cell (
            .bank_clk     (bank_clk),
            .shadow_clk   (shadow_clk),
            .sum_i        (sum_i),
            .sum_q        (sum_q),
            .difference_i (difference_i),
            .difference_q (difference_q),
            .code         (code[d +: 8]),
            .late_code    (late_code[d]),
            .restart      (restart),
            .load         (load),
            .chain_in     (chain[d+1]),
            .chain_out    (chain[d])
        );
    end

    assign chain_out = chain[0];

endmodule
