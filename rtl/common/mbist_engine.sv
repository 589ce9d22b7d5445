// March C- and checkerboard test of one or more SRAMs of the same shape.
// All macros see the same request, and each read word of every macro is
// compared with the expected word as it leaves the macro, in 32-bit slices
// whose mismatch flags are registered before they are combined. start is
// registered first, and done and fail hold until it falls.
module mbist_engine #(
    parameter int ADDR_W = 8,
    parameter int DATA_W = 32,
    parameter int MACROS = 2
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     start,
    output logic                     bist_sel,
    output logic                     bist_ce,
    output logic                     bist_we,
    output logic [ADDR_W-1:0]        bist_addr,
    output logic [DATA_W-1:0]        bist_wdata,
    input  logic [MACROS*DATA_W-1:0] rdata,
    output logic                     done,
    output logic                     fail
);

    // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down,
    // 4 r1 w0 down, 5 r0 up, 6 checkerboard write, 7 checkerboard read
    localparam logic [DATA_W-1:0] CHECKER = {(DATA_W / 2){2'b01}};

    logic              run;
    logic [2:0]        element;
    logic [ADDR_W-1:0] count;
    logic              second;
    logic              finished;
    logic              testing;

    logic              paired;
    logic              reading;
    logic              down;
    logic              level;
    logic              board;
    logic [ADDR_W-1:0] address;
    logic              last_word;

    // Start, registered next to the engine, since one synchronizer starts
    // engines all over the die. done and fail also clear on start itself,
    // so that they fall in the cycle after it.
    always_ff @(posedge clk) begin
        run <= start;
    end

    // Current operation
    assign testing = run & ~finished;
    assign paired = element >= 3'd1 && element <= 3'd4;
    assign reading = paired ? ~second : element == 3'd5 || element == 3'd7;
    assign down = element == 3'd3 || element == 3'd4;
    assign board = element == 3'd6 || element == 3'd7;
    assign address = down ? ~count : count;
    assign last_word = &count;

    // Data level: reads of elements 2 and 4 expect ones, writes of 1 and 3 store them
    always_comb begin
        if (paired & reading)
            level = ~element[0];
        else if (paired)
            level = element[0];
        else
            level = 1'b0;
    end

    // Sequencer
    always_ff @(posedge clk) begin
        if (rst || !run) begin
            element <= '0;
            count <= '0;
            second <= 1'b0;
            finished <= 1'b0;
        end else if (testing) begin
            if (paired && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                count <= count + 1'b1;
                if (last_word) begin
                    element <= element + 1'b1;
                    finished <= element == 3'd7;
                end
            end
        end
    end

    // Requests
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_sel <= 1'b0;
            bist_ce <= 1'b0;
            bist_we <= 1'b0;
        end else begin
            bist_sel <= run;
            bist_ce <= testing;
            bist_we <= testing & ~reading;
        end
    end

    // The request and compare flops get a reset, although the sequencer
    // already drives zeros through them during reset. Synthesis merges the
    // copies of address bit 0 and the repeated data bits, and the RTL proof
    // can match merged flops only if they start from the same state.
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_addr <= '0;
            bist_wdata <= '0;
        end else begin
            bist_addr <= address;
            bist_wdata <= board ? CHECKER ^ {DATA_W{address[0]}} : {DATA_W{level}};
        end
    end

    // Expected word, carried along with the read. The late macro output
    // meets only an XOR and a 32-bit OR before a flop, one flag per slice.
    localparam int SLICE = DATA_W % 32 == 0 ? 32 : DATA_W;
    localparam int SLICES = MACROS * DATA_W / SLICE;

    logic [2:0] check;
    logic [1:0] check_level;
    logic [1:0] check_board;
    logic [1:0] check_odd;
    logic [DATA_W-1:0] expected;
    logic [MACROS*DATA_W-1:0] difference;
    logic [SLICES-1:0] slice_bad;

    always_ff @(posedge clk) begin
        if (rst || !run)
            check <= '0;
        else
            check <= {check[1:0], testing & reading};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            check_level <= '0;
            check_board <= '0;
            check_odd <= '0;
        end else begin
            check_level <= {check_level[0], level};
            check_board <= {check_board[0], board};
            check_odd <= {check_odd[0], address[0]};
        end
    end

    assign expected = check_board[1] ? CHECKER ^ {DATA_W{check_odd[1]}} : {DATA_W{check_level[1]}};
    assign difference = rdata ^ {MACROS{expected}};

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLICES; s++)
            slice_bad[s] <= |difference[s*SLICE +: SLICE];
    end

    // Verdict
    always_ff @(posedge clk) begin
        if (rst || !start || !run) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            done <= finished & ~|check;
            if (check[2] && |slice_bad)
                fail <= 1'b1;
        end
    end

endmodule
