// Carrier phase of the eight lanes of each beat for one Doppler bin. The
// beat phase 8 x t x f is split at bit 12, the upper half running a cycle
// behind the lower, and each lane adds its multiple of f in the same two
// steps. Only the top three bits of a lane phase leave the unit.
module carrier_nco (
    input  logic               clk,
    input  logic               load,
    input  logic               sync,
    input  logic               run,
    input  logic signed [16:0] step,
    output logic [23:0]        index
);

    // Lane multiples of the step, modulo 2^24
    logic signed [19:0] step_1;
    logic signed [19:0] step_3;
    logic signed [19:0] step_5;
    logic signed [19:0] step_7;
    logic signed [19:0] step_wide;
    logic [23:0] lane_step [1:8];

    assign step_wide = {{3{step[16]}}, step};

    always_ff @(posedge clk) begin
        if (load) begin
            step_1 <= step_wide;
            step_3 <= step_wide + (step_wide <<< 1);
            step_5 <= step_wide + (step_wide <<< 2);
            step_7 <= (step_wide <<< 3) - step_wide;
        end
    end

    assign lane_step[1] = {{4{step_1[19]}}, step_1};
    assign lane_step[2] = {{4{step_1[19]}}, step_1} << 1;
    assign lane_step[3] = {{4{step_3[19]}}, step_3};
    assign lane_step[4] = {{4{step_1[19]}}, step_1} << 2;
    assign lane_step[5] = {{4{step_5[19]}}, step_5};
    assign lane_step[6] = {{4{step_3[19]}}, step_3} << 1;
    assign lane_step[7] = {{4{step_7[19]}}, step_7};
    assign lane_step[8] = {{4{step_1[19]}}, step_1} << 3;

    // Beat phase, lower half
    logic [11:0] phase_low;
    logic [12:0] low_sum [1:8];
    logic beat_carry;
    logic [7:1] lane_carry;

    always_comb begin
        for (int k = 1; k <= 8; k++)
            low_sum[k] = {1'b0, phase_low} + {1'b0, lane_step[k][11:0]};
    end

    always_ff @(posedge clk) begin
        if (sync)
            phase_low <= '0;
        else if (run)
            phase_low <= low_sum[8][11:0];
    end

    always_ff @(posedge clk) begin
        beat_carry <= low_sum[8][12];
        for (int k = 1; k <= 7; k++)
            lane_carry[k] <= low_sum[k][12];
    end

    // Beat phase, upper half, a cycle later
    logic sync_held;
    logic [11:0] phase_high;
    logic [11:0] high_sum [1:7];

    always_ff @(posedge clk) begin
        sync_held <= sync;
        if (sync_held)
            phase_high <= '0;
        else if (run)
            phase_high <= phase_high + lane_step[8][23:12] + 12'(beat_carry);
    end

    always_comb begin
        for (int k = 1; k <= 7; k++)
            high_sum[k] = phase_high + lane_step[k][23:12] + 12'(lane_carry[k]);
    end

    // Lane table index, lane k in bits 3k+2:3k
    always_ff @(posedge clk) begin
        index[2:0] <= phase_high[11:9];
        for (int k = 1; k <= 7; k++)
            index[3*k +: 3] <= high_sum[k][11:9];
    end

endmodule
