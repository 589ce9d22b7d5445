// Core half of the ring handshake and the register map. When the synchronized
// request is seen, the request word is captured into core registers, and the
// access is done from them in the next cycle; ack then stays high until the
// request falls. After a core or ring reset nothing is done until the request
// line has been seen low, and link_up tells the ring node that this side has
// seen it so.
module acq_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        ring_rst,
    input  logic        scan_en,
    input  logic        req,
    input  logic        req_write,
    input  logic [7:0]  req_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] req_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic        ack,
    output logic        link_up,
    output logic [1:0]  resp_status,
    output logic [15:0] resp_rdata,
    input  logic        snap_valid,
    input  logic        capturing,
    input  logic        pass_running,
    input  logic        queue_empty,
    input  logic        fifo_empty,
    input  logic [7:0]  pending,
    input  logic [7:0]  results,
    input  logic [31:0] cap_start,
    output logic        arm
);

    localparam logic [7:0]  ADDR_ID = 8'h00;
    localparam logic [7:0]  ADDR_CMD = 8'h01;
    localparam logic [7:0]  ADDR_STATUS = 8'h02;
    localparam logic [7:0]  ADDR_PENDING = 8'h03;
    localparam logic [7:0]  ADDR_RESULTS = 8'h04;
    localparam logic [7:0]  ADDR_CAP_LO = 8'h05;
    localparam logic [7:0]  ADDR_CAP_HI = 8'h06;
    localparam logic [15:0] CHIP_ID = 16'hac51;

    localparam logic [1:0]  STATUS_DONE = 2'b00;
    localparam logic [1:0]  STATUS_NO_REGISTER = 2'b10;

    logic        req_low;
    logic        ready;
    logic        capture;
    logic        capture_clk;
    logic        access;
    logic        write;
    logic [7:0]  address;
    logic        arm_command;
    logic        arm_request;
    logic        arm_allowed;
    logic        arm_refused;
    logic [15:0] read_value;
    logic        known;

    // Handshake
    // We synchronize the request line inverted, so that the synchronizer's
    // reset value reads as a request still up. Reading it as low would let a
    // request caught by a short core reset be done just after the release.
    sync_2ff u_req_sync (
        .clk  (clk),
        .rst  (rst),
        .d    (!req),
        .q    (req_low)
    );

    assign capture = !req_low && ready && !ring_rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
            ready <= 1'b0;
            access <= 1'b0;
            link_up <= 1'b0;
        end else if (ring_rst) begin
            ack <= 1'b0;
            ready <= 1'b0;
            access <= 1'b0;
        end else begin
            access <= capture;
            if (req_low) begin
                ack <= 1'b0;
                ready <= 1'b1;
                link_up <= 1'b1;
            end else if (ready) begin
                ready <= 1'b0;
            end else if (access) begin
                ack <= 1'b1;
            end
        end
    end

    // Request capture
    // The ring's request word goes into these registers, and only their clock
    // is gated, so that the crossing meets no gate that a core path also uses.
    // Hold buffers on a shared gate would eat into the crossing's 1 ns bound.
    // The arm command is decoded ahead of its register, on the held request
    // word, so that the arm below is two registers here and the snapshot
    // writer's state: decoded after the register, the address and the arm
    // rule made one path that crossed the die three times (t18).
    clock_gate u_capture_gate (
        .clk          (clk),
        .enable       (capture),
        .test_enable  (scan_en),
        .gated_clk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        write <= req_write;
        address <= req_addr;
        arm_command <= req_write && req_addr == ADDR_CMD && req_wdata[0];
    end

    // Arm rule
    assign arm_request = access && arm_command;
    assign arm_allowed = !capturing && (!snap_valid || pending == '0);
    assign arm = arm_request && arm_allowed;

    always_ff @(posedge clk) begin
        if (rst)
            arm_refused <= 1'b0;
        else if (arm_request)
            arm_refused <= !arm_allowed;
    end

    // Register map
    always_comb begin
        known = 1'b1;
        read_value = '0;
        case (address)
            ADDR_ID:      read_value = CHIP_ID;
            ADDR_CMD:     read_value = '0;
            ADDR_STATUS:  read_value = {10'd0, fifo_empty, queue_empty, pass_running, arm_refused, capturing, snap_valid};
            ADDR_PENDING: read_value = {8'd0, pending};
            ADDR_RESULTS: read_value = {8'd0, results};
            ADDR_CAP_LO:  read_value = cap_start[15:0];
            ADDR_CAP_HI:  read_value = cap_start[31:16];
            default:      known = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (access) begin
            resp_status <= known ? STATUS_DONE : STATUS_NO_REGISTER;
            resp_rdata <= (known && !write) ? read_value : 16'd0;
        end
    end

endmodule
