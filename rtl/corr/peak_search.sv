// Peak search over the sums of a finished job. Two sweeps read the four
// segment words of every cell, one word a cycle: the first finds the peak,
// the second, with the peak known, the runner-up and the noise sum, and a
// serial divider then forms the noise mean. Each cell's eight sign patterns
// are built from C0 +- C1 and C2 +- C3, two patterns a cycle.
module peak_search
    import acq_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        start_sram,
    input  logic [6:0]  start_tag,
    output logic        read,
    output logic        read_sram,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data_0,
    input  logic [31:0] read_data_1,
    output logic        res_valid,
    output logic [63:0] res_data,
    input  logic        res_ready
);

    localparam int QUOTIENT_W = 22;

    // Cell identity: sweep, bin, delay
    typedef struct packed {
        logic       sweep;
        logic       bin;
        logic [4:0] delay;
    } cell_t;

    // Job hand-over
    logic pending;
    logic pending_sram;
    logic [6:0] pending_tag;
    logic working;
    logic [6:0] job_tag;
    logic dividing;
    logic offering;
    logic port_free;

    // Reads
    cell_t scan_cell;
    logic [1:0] scan_segment;
    logic scan_last;

    assign read_address = {scan_cell.bin, scan_cell.delay, scan_segment};
    assign scan_last = scan_cell.sweep && scan_cell.bin && scan_cell.delay == 5'(DELAYS - 1) && scan_segment == 2'd3;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            working <= 1'b0;
            read <= 1'b0;
        end else begin
            if (start) begin
                pending <= 1'b1;
                pending_sram <= start_sram;
                pending_tag <= start_tag;
            end else if (pending && !working) begin
                pending <= 1'b0;
            end
            if (pending && !working) begin
                working <= 1'b1;
                read <= 1'b1;
                read_sram <= pending_sram;
                job_tag <= pending_tag;
                scan_cell <= '0;
                scan_segment <= '0;
            end else if (read) begin
                read <= ~scan_last;
                scan_segment <= scan_segment + 1'b1;
                if (scan_segment == 2'd3) begin
                    if (scan_cell.delay == 5'(DELAYS - 1)) begin
                        scan_cell.delay <= '0;
                        {scan_cell.sweep, scan_cell.bin} <= {scan_cell.sweep, scan_cell.bin} + 1'b1;
                    end else begin
                        scan_cell.delay <= scan_cell.delay + 1'b1;
                    end
                end
            end else if (offering && port_free) begin
                working <= 1'b0;
            end
        end
    end

    // Read data, registered before any arithmetic
    logic [1:0] word_on;
    logic [1:0] word_last;
    logic [1:0][1:0] word_segment;
    cell_t [1:0] word_cell;
    logic [31:0] word;

    always_ff @(posedge clk) begin
        if (rst)
            word_on <= '0;
        else
            word_on <= {word_on[0], read};
    end

    always_ff @(posedge clk) begin
        word_last <= {word_last[0], read & scan_last};
        word_segment[0] <= scan_segment;
        word_segment[1] <= word_segment[0];
        word_cell[0] <= scan_cell;
        word_cell[1] <= word_cell[0];
        word <= read_sram ? read_data_1 : read_data_0;
    end

    // Segment pairs: A = C0 +- C1, then P = C2 + C3 and N = C2 - C3
    logic signed [15:0] word_i;
    logic signed [15:0] word_q;
    logic signed [15:0] hold_i;
    logic signed [15:0] hold_q;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;
    logic signed [16:0] a_sum_i;
    logic signed [16:0] a_sum_q;
    logic signed [16:0] a_difference_i;
    logic signed [16:0] a_difference_q;
    logic signed [16:0] c_sum_i;
    logic signed [16:0] c_sum_q;
    logic signed [16:0] c_difference_i;
    logic signed [16:0] c_difference_q;
    logic signed [16:0] a_held_sum_i;
    logic signed [16:0] a_held_sum_q;
    logic signed [16:0] a_held_difference_i;
    logic signed [16:0] a_held_difference_q;

    assign word_i = word[31:16];
    assign word_q = word[15:0];
    assign sum_i = hold_i + word_i;
    assign sum_q = hold_q + word_q;
    assign difference_i = hold_i - word_i;
    assign difference_q = hold_q - word_q;

    always_ff @(posedge clk) begin
        if (word_on[1]) begin
            if (!word_segment[1][0]) begin
                hold_i <= word_i;
                hold_q <= word_q;
            end
            if (word_segment[1] == 2'd1) begin
                a_sum_i <= sum_i;
                a_sum_q <= sum_q;
                a_difference_i <= difference_i;
                a_difference_q <= difference_q;
            end
            if (word_segment[1] == 2'd3) begin
                c_sum_i <= sum_i;
                c_sum_q <= sum_q;
                c_difference_i <= difference_i;
                c_difference_q <= difference_q;
                a_held_sum_i <= a_sum_i;
                a_held_sum_q <= a_sum_q;
                a_held_difference_i <= a_difference_i;
                a_held_difference_q <= a_difference_q;
            end
        end
    end

    // Pattern pairs over the next four cycles
    logic pair_on;
    logic [1:0] pair;
    cell_t pair_cell;
    logic pair_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_on <= 1'b0;
        end else if (word_on[1] && word_segment[1] == 2'd3) begin
            pair_on <= 1'b1;
            pair <= '0;
            pair_cell <= word_cell[1];
            pair_last <= word_last[1];
        end else begin
            pair <= pair + 1'b1;
            if (pair == 2'd3)
                pair_on <= 1'b0;
        end
    end

    // Pair k: A+ with P, A+ with N, A- with P, A- with N; each gives A + X and A - X
    logic signed [16:0] base_i;
    logic signed [16:0] base_q;
    logic signed [16:0] other_i;
    logic signed [16:0] other_q;
    logic signed [17:0] plus_i;
    logic signed [17:0] plus_q;
    logic signed [17:0] minus_i;
    logic signed [17:0] minus_q;

    assign base_i = pair[1] ? a_held_difference_i : a_held_sum_i;
    assign base_q = pair[1] ? a_held_difference_q : a_held_sum_q;
    assign other_i = pair[0] ? c_difference_i : c_sum_i;
    assign other_q = pair[0] ? c_difference_q : c_sum_q;

    always_ff @(posedge clk) begin
        plus_i <= 18'(base_i) + 18'(other_i);
        plus_q <= 18'(base_q) + 18'(other_q);
        minus_i <= 18'(base_i) - 18'(other_i);
        minus_q <= 18'(base_q) - 18'(other_q);
    end

    // Magnitudes, three stages
    logic [17:0] size_plus_i;
    logic [17:0] size_plus_q;
    logic [17:0] size_minus_i;
    logic [17:0] size_minus_q;
    logic [17:0] large_plus;
    logic [17:0] small_plus;
    logic [17:0] large_minus;
    logic [17:0] small_minus;
    logic [17:0] magnitude_plus;
    logic [17:0] magnitude_minus;

    always_ff @(posedge clk) begin
        size_plus_i <= plus_i < 0 ? 18'(-plus_i) : 18'(plus_i);
        size_plus_q <= plus_q < 0 ? 18'(-plus_q) : 18'(plus_q);
        size_minus_i <= minus_i < 0 ? 18'(-minus_i) : 18'(minus_i);
        size_minus_q <= minus_q < 0 ? 18'(-minus_q) : 18'(minus_q);
    end

    always_ff @(posedge clk) begin
        if (size_plus_i >= size_plus_q) begin
            large_plus <= size_plus_i;
            small_plus <= size_plus_q;
        end else begin
            large_plus <= size_plus_q;
            small_plus <= size_plus_i;
        end
        if (size_minus_i >= size_minus_q) begin
            large_minus <= size_minus_i;
            small_minus <= size_minus_q;
        end else begin
            large_minus <= size_minus_q;
            small_minus <= size_minus_i;
        end
    end

    always_ff @(posedge clk) begin
        magnitude_plus <= large_plus + (small_plus >> 1);
        magnitude_minus <= large_minus + (small_minus >> 1);
    end

    // Stage tags from the pair stage to the magnitudes
    localparam int LAG = 5;
    logic [LAG-1:0] lane_on;
    logic [LAG-1:0][1:0] lane_pair;
    cell_t [LAG-1:0] lane_cell;
    logic [LAG-1:0] lane_last;

    always_ff @(posedge clk) begin
        if (rst)
            lane_on <= '0;
        else
            lane_on <= {lane_on[LAG-2:0], pair_on};
    end

    always_ff @(posedge clk) begin
        lane_pair[0] <= pair;
        lane_cell[0] <= pair_cell;
        lane_last[0] <= pair_last;
        for (int s = 1; s < LAG; s++) begin
            lane_pair[s] <= lane_pair[s-1];
            lane_cell[s] <= lane_cell[s-1];
            lane_last[s] <= lane_last[s-1];
        end
    end

    // Better of the pair; A + X holds the lower pattern
    logic [17:0] pick_magnitude;
    logic [2:0] pick_pattern;

    always_ff @(posedge clk) begin
        if (magnitude_minus > magnitude_plus) begin
            pick_magnitude <= magnitude_minus;
            pick_pattern <= {lane_pair[3][1], 1'b1, ~lane_pair[3][0]};
        end else begin
            pick_magnitude <= magnitude_plus;
            pick_pattern <= {lane_pair[3][1], 1'b0, lane_pair[3][0]};
        end
    end

    // Best pattern of the cell, lowest pattern on a tie
    logic [17:0] best_magnitude;
    logic [2:0] best_pattern;
    logic [17:0] chosen_magnitude;
    logic [2:0] chosen_pattern;
    logic cell_on;
    logic cell_last;
    cell_t scored;
    logic [17:0] cell_magnitude;
    logic [2:0] cell_pattern;
    logic take;

    assign take = lane_pair[4] == 2'd0 || pick_magnitude > best_magnitude
        || (pick_magnitude == best_magnitude && pick_pattern < best_pattern);
    assign chosen_magnitude = take ? pick_magnitude : best_magnitude;
    assign chosen_pattern = take ? pick_pattern : best_pattern;

    always_ff @(posedge clk) begin
        if (rst)
            cell_on <= 1'b0;
        else
            cell_on <= lane_on[4] && lane_pair[4] == 2'd3;
    end

    always_ff @(posedge clk) begin
        best_magnitude <= chosen_magnitude;
        best_pattern <= chosen_pattern;
        cell_magnitude <= chosen_magnitude;
        cell_pattern <= chosen_pattern;
        scored <= lane_cell[4];
        cell_last <= lane_last[4] && lane_pair[4] == 2'd3;
    end

    // Peak in the first sweep; runner-up and noise sum in the second
    logic [17:0] peak_magnitude;
    logic [2:0] peak_pattern;
    logic peak_bin;
    logic [4:0] peak_delay;
    logic [17:0] runner;
    logic [11:0] noise_low;
    logic [11:0] noise_high;
    logic [5:0] noise_rise;
    logic noise_carry;
    logic [12:0] noise_sum_low;
    logic adding;
    logic [6:0] count;
    logic far;

    assign far = {1'b0, scored.delay} > {1'b0, peak_delay} + 6'd2 || {1'b0, peak_delay} > {1'b0, scored.delay} + 6'd2;

    always_ff @(posedge clk) begin
        if (pending && !working) begin
            peak_magnitude <= '0;
            peak_pattern <= '0;
            peak_bin <= 1'b0;
            peak_delay <= '0;
            runner <= '0;
            noise_low <= '0;
            count <= '0;
        end else if (cell_on) begin
            if (!scored.sweep) begin
                if (cell_magnitude > peak_magnitude) begin
                    peak_magnitude <= cell_magnitude;
                    peak_pattern <= cell_pattern;
                    peak_bin <= scored.bin;
                    peak_delay <= scored.delay;
                end
            end else if (far) begin
                if (cell_magnitude > runner)
                    runner <= cell_magnitude;
                noise_low <= noise_sum_low[11:0];
                count <= count + 1'b1;
            end
        end
    end

    // The upper half of the noise sum follows a cycle later
    assign noise_sum_low = {1'b0, noise_low} + {1'b0, cell_magnitude[11:0]};
    assign adding = cell_on && scored.sweep && far;

    always_ff @(posedge clk) begin
        if (pending && !working) begin
            noise_high <= '0;
            noise_rise <= '0;
            noise_carry <= 1'b0;
        end else begin
            noise_high <= noise_high + 12'(noise_rise) + 12'(noise_carry);
            noise_rise <= adding ? cell_magnitude[17:12] : 6'd0;
            noise_carry <= adding & noise_sum_low[12];
        end
    end

    // Noise mean, floor(sum / 4 / count), one quotient bit a cycle
    logic [4:0] divide_step;
    logic [QUOTIENT_W-1:0] quotient;
    logic [6:0] remainder;
    logic [7:0] trial;
    logic fits;
    logic [1:0] summed;

    assign trial = {remainder, quotient[QUOTIENT_W-1]};
    assign fits = trial >= {1'b0, count};

    // The divider starts two cycles after the last cell, once the sum has settled
    always_ff @(posedge clk) begin
        if (rst) begin
            summed <= '0;
            dividing <= 1'b0;
            offering <= 1'b0;
        end else if (cell_on && cell_last) begin
            summed <= 2'b01;
        end else if (summed != 2'b00) begin
            summed <= {summed[0], 1'b0};
            dividing <= summed[1];
        end else if (dividing) begin
            if (divide_step == 5'(QUOTIENT_W - 1)) begin
                dividing <= 1'b0;
                offering <= 1'b1;
            end
        end else if (offering && port_free) begin
            offering <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!dividing) begin
            divide_step <= '0;
            remainder <= '0;
            quotient <= {noise_high, noise_low[11:2]};
        end else begin
            divide_step <= divide_step + 1'b1;
            remainder <= fits ? 7'(trial - {1'b0, count}) : trial[6:0];
            quotient <= {quotient[QUOTIENT_W-2:0], fits};
        end
    end

    // Result port. The transfer is registered before anything acts on it,
    // and res_valid falls in the cycle after it.
    logic result_held;
    logic res_taken;

    assign res_valid = result_held & ~res_taken;
    assign port_free = ~result_held | res_taken;

    always_ff @(posedge clk) begin
        if (rst)
            res_taken <= 1'b0;
        else
            res_taken <= res_valid & res_ready;
    end

    // Result word; magnitudes stay below 2^18, so the 16-bit fields never saturate
    always_ff @(posedge clk) begin
        if (rst) begin
            result_held <= 1'b0;
        end else if (offering && port_free) begin
            result_held <= 1'b1;
            res_data <= {job_tag, peak_magnitude[17:2], runner[17:2], quotient[15:0], peak_delay, peak_bin, peak_pattern};
        end else if (res_taken) begin
            result_held <= 1'b0;
        end
    end

endmodule
