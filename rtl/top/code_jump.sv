// Advances a 13-stage code register by count chips, one power of two a cycle
module code_jump #(
    parameter logic [12:0] TAPS = 13'h001b,
    parameter int          STEPS = 14
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             load,
    input  logic [12:0]      init,
    input  logic [STEPS-1:0] count,
    output logic [12:0]      state
);

    localparam int SIZE = 13 * 13;

    // Row r of matrix i is the mask of old bits that XOR into new bit r after
    // 2^i chips. Stage 1 is bit 12, so one chip shifts right and feeds bit 12.
    function automatic logic [STEPS*SIZE-1:0] jump_matrices();
        logic [SIZE-1:0]        power;
        logic [SIZE-1:0]        square;
        logic [12:0]            row;
        logic [STEPS*SIZE-1:0]  matrices;
        for (int r = 0; r < 13; r++)
            power[r*13 +: 13] = r == 12 ? TAPS : 13'd1 << (r + 1);
        for (int i = 0; i < STEPS; i++) begin
            matrices[i*SIZE +: SIZE] = power;
            for (int r = 0; r < 13; r++) begin
                row = '0;
                for (int c = 0; c < 13; c++)
                    if (power[r*13 + c])
                        row = row ^ power[c*13 +: 13];
                square[r*13 +: 13] = row;
            end
            power = square;
        end
        return matrices;
    endfunction

    localparam logic [STEPS*SIZE-1:0] MATRICES = jump_matrices();

    logic             running;
    logic [STEPS-1:0] stage;
    logic [STEPS-1:0] remaining;
    logic [SIZE-1:0]  matrix;
    logic [12:0]      jumped;

    // The step is kept one-hot, so each matrix bit is an OR of stage bits and the
    // jump stays short enough for one cycle.
    always_comb begin
        matrix = '0;
        for (int i = 0; i < STEPS; i++)
            if (stage[i])
                matrix = matrix | MATRICES[i*SIZE +: SIZE];
    end

    always_comb begin
        for (int r = 0; r < 13; r++)
            jumped[r] = ^(matrix[r*13 +: 13] & state);
    end

    assign running = |stage;

    always_ff @(posedge clk) begin
        if (rst)
            stage <= '0;
        else if (load)
            stage <= STEPS'(1);
        else
            stage <= stage << 1;
    end

    always_ff @(posedge clk) begin
        if (load) begin
            state <= init;
            remaining <= count;
        end else if (running) begin
            if (remaining[0])
                state <= jumped;
            remaining <= remaining >> 1;
        end
    end

endmodule
