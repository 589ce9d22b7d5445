// Code replica and segment boundaries of the running job. A phase loop
// steps the 24-bit chip fraction by eight samples a cycle, split at bit 15
// so that the upper part follows a cycle later, and a chip loop behind it
// keeps the chip number and the XA and XB states of the first sample of
// each beat. A Fibonacci register holds its next 13 output chips in its
// state, so the up to five chips that a beat spans come straight from the
// state bits, patched where XA or XB restart inside the beat.
module code_generator
    import acq_pkg::*;
(
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic              run,
    input  logic [11:0]       delta,
    input  logic [13:0]       chip,
    input  logic [23:0]       fraction,
    input  logic [12:0]       xa,
    input  logic [12:0]       xb,
    input  logic [12:0]       xb_init,
    output logic [DELAYS+6:0] replica,
    output logic [DELAYS-1:0] replica_late,
    output logic              boundary
);

    // Beats of replica in the window
    localparam int BLOCKS = (DELAYS + 14) / 8;
    // Beats after which every epoch lies at a sample n >= 0
    localparam int WARM = (CENTER + 7) / 8;

    // Restart chips, as a 16-chip zone and an offset inside it
    localparam logic [9:0] XA_ZONE = 10'(XA_SHORT / 16);
    localparam logic [3:0] XA_LOW = 4'(XA_SHORT % 16);
    localparam logic [9:0] END_ZONE = 10'(CODE_CHIPS / 16);
    localparam logic [3:0] END_LOW = 4'(CODE_CHIPS % 16);

    function automatic logic [12:0] xa_step(input logic [12:0] state);
        return {state[4] ^ state[3] ^ state[1] ^ state[0], state[12:1]};
    endfunction

    function automatic logic [12:0] xb_step(input logic [12:0] state);
        logic feedback;
        feedback = state[12] ^ state[10] ^ state[9] ^ state[7] ^ state[6] ^ state[5] ^ state[1] ^ state[0];
        return {feedback, state[12:1]};
    endfunction

    function automatic logic [12:0] xa_after(input logic [12:0] state, input int chips);
        logic [12:0] next;
        next = state;
        for (int i = 0; i < chips; i++)
            next = xa_step(next);
        return next;
    endfunction

    function automatic logic [12:0] xb_after(input logic [12:0] state, input int chips);
        logic [12:0] next;
        next = state;
        for (int i = 0; i < chips; i++)
            next = xb_step(next);
        return next;
    endfunction

    // Stage enables, one cycle apart
    logic [2:0] live;

    always_ff @(posedge clk) begin
        if (rst)
            live <= '0;
        else
            live <= {live[1:0] & {2{run}}, start | (live[0] & run)};
    end

    // Lane multiples of delta
    logic signed [14:0] delta_1;
    logic signed [14:0] delta_3;
    logic signed [14:0] delta_5;
    logic signed [14:0] delta_7;
    logic signed [14:0] lane_delta [1:8];
    logic signed [14:0] delta_wide;

    assign delta_wide = {{3{delta[11]}}, delta};

    always_ff @(posedge clk) begin
        if (start) begin
            delta_1 <= delta_wide;
            delta_3 <= delta_wide + (delta_wide <<< 1);
            delta_5 <= delta_wide + (delta_wide <<< 2);
            delta_7 <= (delta_wide <<< 3) - delta_wide;
        end
    end

    assign lane_delta[1] = delta_1;
    assign lane_delta[2] = delta_1 <<< 1;
    assign lane_delta[3] = delta_3;
    assign lane_delta[4] = delta_1 <<< 2;
    assign lane_delta[5] = delta_5;
    assign lane_delta[6] = delta_3 <<< 1;
    assign lane_delta[7] = delta_7;
    assign lane_delta[8] = delta_1 <<< 3;

    // Lower fraction loop
    logic [14:0] fraction_low;
    logic signed [16:0] low_sum [1:8];
    logic [8:1][1:0] lane_carry;

    always_comb begin
        for (int k = 1; k <= 8; k++)
            low_sum[k] = signed'({2'b00, fraction_low}) + {{2{lane_delta[k][14]}}, lane_delta[k]};
    end

    always_ff @(posedge clk) begin
        if (start)
            fraction_low <= fraction[14:0];
        else if (live[0])
            fraction_low <= low_sum[8][14:0];
    end

    always_ff @(posedge clk) begin
        for (int k = 1; k <= 8; k++)
            lane_carry[k] <= low_sum[k][16:15];
    end

    // Upper fraction loop and chip offset of each lane
    logic [8:0] fraction_high;
    logic [11:0] high_sum [1:8];
    logic [7:1][2:0] offset;
    logic [2:0] advance;

    always_comb begin
        for (int k = 1; k <= 8; k++)
            high_sum[k] = {3'b000, fraction_high} + 12'($signed(lane_carry[k])) + 12'(256 * k);
    end

    always_ff @(posedge clk) begin
        if (start)
            fraction_high <= fraction[23:15];
        else if (live[1])
            fraction_high <= high_sum[8][8:0];
    end

    always_ff @(posedge clk) begin
        for (int k = 1; k <= 7; k++)
            offset[k] <= high_sum[k][11:9];
    end

    always_ff @(posedge clk) begin
        advance <= high_sum[8][11:9];
    end

    // Chip loop
    logic [12:0] xb_first;
    logic [13:0] chip_now;
    logic [12:0] xa_now;
    logic [12:0] xb_now;
    logic [3:0] low;
    logic in_xa_zone;
    logic in_end_zone;
    logic [5:0] xa_restart;
    logic [5:0] wrapped;
    logic [4:0] chip_bit;

    assign low = chip_now[3:0];
    assign in_xa_zone = chip_now[13:4] == XA_ZONE;
    assign in_end_zone = chip_now[13:4] == END_ZONE;

    // Chips 0 to 5 ahead: XA back to all ones, code period wrapped
    always_comb begin
        for (int j = 0; j <= 5; j++) begin
            xa_restart[j] = in_xa_zone && low < XA_LOW && 5'(low) + 5'(j) >= 5'(XA_LOW);
            wrapped[j] = in_end_zone && 5'(low) + 5'(j) >= 5'(END_LOW);
        end
    end

    // Code chips 0 to 4 ahead; after a restart XA gives ones for 13 chips
    always_comb begin
        for (int j = 0; j <= 4; j++) begin
            logic [3:0] head;
            head = low + 4'(j) - END_LOW;
            if (wrapped[j])
                chip_bit[j] = ~xb_first[head];
            else if (xa_restart[j])
                chip_bit[j] = ~xb_now[j];
            else
                chip_bit[j] = xa_now[j] ^ xb_now[j];
        end
    end

    // Next state
    logic [3:0] restart_chips;
    logic [13:0] chip_next;
    logic [12:0] xa_stepped;
    logic [12:0] xb_stepped;
    logic [12:0] xa_fresh;
    logic [12:0] xb_fresh;
    logic [12:0] xa_next;
    logic [12:0] xb_next;

    always_comb begin
        case (advance)
            3'd3: begin
                xa_stepped = xa_after(xa_now, 3);
                xb_stepped = xb_after(xb_now, 3);
            end
            3'd4: begin
                xa_stepped = xa_after(xa_now, 4);
                xb_stepped = xb_after(xb_now, 4);
            end
            default: begin
                xa_stepped = xa_after(xa_now, 5);
                xb_stepped = xb_after(xb_now, 5);
            end
        endcase
    end

    always_comb begin
        if (xa_restart[advance])
            restart_chips = low + 4'(advance) - XA_LOW;
        else
            restart_chips = low + 4'(advance) - END_LOW;
        case (restart_chips[2:0])
            3'd0: begin
                xa_fresh = '1;
                xb_fresh = xb_first;
            end
            3'd1: begin
                xa_fresh = xa_after('1, 1);
                xb_fresh = xb_after(xb_first, 1);
            end
            3'd2: begin
                xa_fresh = xa_after('1, 2);
                xb_fresh = xb_after(xb_first, 2);
            end
            3'd3: begin
                xa_fresh = xa_after('1, 3);
                xb_fresh = xb_after(xb_first, 3);
            end
            default: begin
                xa_fresh = xa_after('1, 4);
                xb_fresh = xb_after(xb_first, 4);
            end
        endcase
    end

    assign chip_next = wrapped[advance] ? 14'(restart_chips) : chip_now + 14'(advance);
    assign xa_next = xa_restart[advance] || wrapped[advance] ? xa_fresh : xa_stepped;
    assign xb_next = wrapped[advance] ? xb_fresh : xb_stepped;

    always_ff @(posedge clk) begin
        if (start) begin
            xb_first <= xb_init;
            chip_now <= chip;
            xa_now <= xa;
            xb_now <= xb;
        end else if (live[2]) begin
            chip_now <= chip_next;
            xa_now <= xa_next;
            xb_now <= xb_next;
        end
    end

    // Replica window, newest beat on top
    logic [7:0] lane_bit;
    logic [8*BLOCKS-1:0] window;
    logic [1:0] window_tail;

    always_comb begin
        lane_bit[0] = chip_bit[0];
        for (int k = 1; k <= 7; k++)
            lane_bit[k] = chip_bit[offset[k]];
    end

    always_ff @(posedge clk) begin
        if (live[2]) begin
            window <= {lane_bit, window[8*BLOCKS-1:8]};
            window_tail <= window[7:6];
        end
    end

    // The accumulators take bit d + 6 of the previous beat's window, which
    // has moved down to bit d - 2; the two lowest were just shifted out.
    assign replica = window[DELAYS+6:0];
    assign replica_late = {window[DELAYS-3:0], window_tail};

    // Epochs at the center delay, one beat of the window after another
    logic [1:0] warm;
    logic [8:0] lane_wrapped;
    logic early;
    logic late;
    logic late_held;
    logic [1:0] boundary_pipe;

    always_ff @(posedge clk) begin
        if (start)
            warm <= '0;
        else if (live[2] && warm != 2'(WARM))
            warm <= warm + 1'b1;
    end

    // An epoch at lane j of beat u sits at sample 8u + j - CENTER, which
    // marks beat u - 2 or u - 1 depending on the lane.
    always_comb begin
        lane_wrapped[0] = 1'b0;
        for (int j = 1; j <= 7; j++)
            lane_wrapped[j] = wrapped[offset[j]];
        lane_wrapped[8] = wrapped[advance];
        early = 1'b0;
        late = 1'b0;
        for (int j = 1; j <= 8; j++) begin
            if (lane_wrapped[j] && !lane_wrapped[j-1] && 8 * int'(warm) + j >= CENTER) begin
                if (j + 3 - CENTER < -8)
                    early = 1'b1;
                else
                    late = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            late_held <= 1'b0;
            boundary_pipe <= '0;
        end else begin
            late_held <= live[2] & late;
            boundary_pipe <= {boundary_pipe[0], (live[2] & early) | late_held};
        end
    end

    // Boundary mark of the beat that reaches the window in the next cycle
    assign boundary = boundary_pipe[1];

endmodule
