// Self-checking top-level bench of braille_acq, one run per +test=NAME
module braille_acq_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import acq_pkg::*;

    // Ring node and register map
    localparam logic [3:0] NODE = 4'd1;
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CMD = 8'h01;
    localparam logic [7:0] REG_STATUS = 8'h02;
    localparam logic [7:0] REG_PENDING = 8'h03;
    localparam logic [7:0] REG_RESULTS = 8'h04;
    localparam logic [7:0] REG_CAP_LO = 8'h05;
    localparam logic [7:0] REG_CAP_HI = 8'h06;
    localparam logic [15:0] ID_VALUE = 16'hAC51;

    function automatic bit mapped(logic [7:0] address);
        return address <= REG_CAP_HI;
    endfunction

    // STATUS bits
    localparam int ST_VALID = 0;
    localparam int ST_CAPTURE = 1;
    localparam int ST_REFUSED = 2;
    localparam int ST_PASS = 3;
    localparam int ST_QUEUE_EMPTY = 4;
    localparam int ST_FIFO_EMPTY = 5;

    // Ring status codes; 11 never appears on the ring, we use it for a missing answer
    localparam logic [1:0] DONE = 2'b00;
    localparam logic [1:0] IN_RESET = 2'b01;
    localparam logic [1:0] NO_REGISTER = 2'b10;
    localparam logic [1:0] NO_ANSWER = 2'b11;

    // Run sizes
    localparam int MAX_CANDS = 256;
    localparam int RING_TIMEOUT = 100;
    localparam int SUSTAINED_GROUPS = 10;
    localparam int PASS_LIMIT = PASS_BEATS + 2000;
    localparam longint WATCHDOG_CYCLES = 200_000;
    localparam longint FIFO_WATCHDOG_CYCLES = 600_000;

    // Clocks and resets
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    // Ports
    logic smp_valid = 1'b0;
    logic [31:0] smp_data = '0;
    logic smp_ready;
    logic cand_valid = 1'b0;
    logic [63:0] cand_data = '0;
    logic cand_ready;
    logic res_valid;
    logic [63:0] res_data;
    logic res_ready = 1'b0;
    logic ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic ring_out_valid;
    logic [15:0] ring_out_data;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    logic [SCAN_CHAINS-1:0] scan_out;
    logic mbist_en = 1'b0;
    logic mbist_done;
    logic mbist_fail;

    braille_acq dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .smp_valid(smp_valid),
        .smp_data(smp_data),
        .smp_ready(smp_ready),
        .cand_valid(cand_valid),
        .cand_data(cand_data),
        .cand_ready(cand_ready),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(res_ready),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .mbist_en(mbist_en),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

    // Run settings
    string test_name = "";
    string case_dir = "tests/cases";
    real period_ns = 1.0;
    // Ring clock a little under 100 MHz, so that its phase sweeps across clk
    real ring_half_ns = 5.002;
    real drive_ns;
    real ring_drive_ns;
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("ERROR %t: %s", $realtime, message);
    endfunction

    // Test vectors
    typedef logic [31:0] beat_t;

    logic [32:0] snap_a [SNAP_BEATS];
    logic [32:0] snap_b [SNAP_BEATS];
    logic [64:0] cand_a [MAX_CANDS];
    logic [64:0] res_a [MAX_CANDS];
    logic [64:0] cand_b [MAX_CANDS];
    logic [64:0] res_b [MAX_CANDS];
    int count_a = 0;
    int count_b = 0;

    // Bit 32 or 64 marks entries that the file did not fill
    task automatic load_snapshot(string path, bit second);
        for (int i = 0; i < SNAP_BEATS; i++) begin
            if (second)
                snap_b[i] = {1'b1, 32'd0};
            else
                snap_a[i] = {1'b1, 32'd0};
        end
        if (second)
            $readmemh(path, snap_b);
        else
            $readmemh(path, snap_a);
        if (second ? snap_b[SNAP_BEATS-1][32] : snap_a[SNAP_BEATS-1][32])
            fail($sformatf("%s is missing or holds fewer than %0d beats", path, SNAP_BEATS));
    endtask

    task automatic load_candidates(string cand_path, string res_path, bit second);
        int count;
        int results;
        for (int i = 0; i < MAX_CANDS; i++) begin
            if (second) begin
                cand_b[i] = {1'b1, 64'd0};
                res_b[i] = {1'b1, 64'd0};
            end else begin
                cand_a[i] = {1'b1, 64'd0};
                res_a[i] = {1'b1, 64'd0};
            end
        end
        if (second) begin
            $readmemh(cand_path, cand_b);
            $readmemh(res_path, res_b);
        end else begin
            $readmemh(cand_path, cand_a);
            $readmemh(res_path, res_a);
        end

        count = 0;
        results = 0;
        for (int i = 0; i < MAX_CANDS; i++) begin
            if (!(second ? cand_b[i][64] : cand_a[i][64]))
                count = i + 1;
            if (!(second ? res_b[i][64] : res_a[i][64]))
                results = i + 1;
        end
        if (count == 0 || count != results)
            fail($sformatf("%s has %0d candidates and %s has %0d results", cand_path, count, res_path, results));
        for (int i = 0; i < count; i++) begin
            if ((second ? cand_b[i][63:57] : cand_a[i][63:57]) != (second ? res_b[i][63:57] : res_a[i][63:57]))
                fail($sformatf("%s line %0d: result tag differs from the candidate's", res_path, i + 1));
        end
        if (second)
            count_b = count;
        else
            count_a = count;
    endtask

    task automatic load_case(string name, bit second, string suffix = "", string snap_case = name);
        string folder;
        folder = {case_dir, "/", name};
        load_snapshot({case_dir, "/", snap_case, "/snap", suffix, ".hex"}, second);
        load_candidates({folder, "/cand", suffix, ".hex"}, {folder, "/res", suffix, ".hex"}, second);
        $display("case %s%s: %0d candidates", name, suffix, second ? count_b : count_a);
    endtask

    // Core-side traffic
    beat_t smp_q [$];
    logic [63:0] cand_q [$];
    logic [63:0] cand_exp_q [$];
    logic [63:0] exp_q [$];
    logic [6:0] recent_tags [$];
    longint result_cycles [$];
    longint cycle = 0;
    longint beats = 0;
    int cands_taken = 0;
    int results_taken = 0;
    int smp_gap_pct = 0;
    int cand_gap_pct = 0;
    bit res_ready_want = 1'b1;
    bit mbist_seen = 1'b0;

    // Reset windows of the interface document, in edges of each clock
    localparam int CORE_ENTER_EDGES = 2;
    localparam int CORE_LEAVE_EDGES = 4;
    localparam int RING_ENTER_EDGES = 1;
    localparam int RING_LEAVE_EDGES = 3;

    // Outputs are judged once the first reset has acted
    bit core_judged = 1'b0;
    bit ring_judged = 1'b0;
    bit core_known = 1'b0;
    bit core_in_reset = 1'b0;
    bit core_left = 1'b0;
    int mbist_low_edges = 0;
    int rise_edges = 0;
    int fall_edges = 0;
    int ring_rise_edges = 0;
    int ring_fall_edges = 0;
    real clk_edge_ns = 0.0;

    // Core edges are counted from each change of rst_n, which may be shorter than a cycle
    always @(negedge rst_n) begin
        fall_edges = 0;
        rise_edges = 0;
    end

    always @(posedge rst_n)
        rise_edges = 0;

    // Port samples taken half a cycle before the edge
    bit smp_fire = 1'b0;
    bit cand_fire = 1'b0;
    bit res_fire = 1'b0;
    logic [63:0] res_sample;
    bit res_hold = 1'b0;
    logic [63:0] res_hold_data;

    function automatic logic [63:0] renamed_result(int index, int tag_step, bit second = 1'b0);
        logic [63:0] expected;
        expected = second ? res_b[index][63:0] : res_a[index][63:0];
        expected[63:57] += 7'(tag_step);
        return expected;
    endfunction

    // Queue a candidate with its expected result; a tag step renames a reused candidate
    task automatic queue_candidate(bit second, int index, int tag_step = 0);
        logic [63:0] word;
        logic [63:0] expected;
        logic [6:0] tag;
        word = second ? cand_b[index][63:0] : cand_a[index][63:0];
        expected = renamed_result(index, tag_step, second);
        tag = word[63:57] + 7'(tag_step);
        word[63:57] = tag;
        foreach (recent_tags[i])
            if (recent_tags[i] == tag)
                fail($sformatf("bench vectors: tag %0d repeats within four candidates", tag));
        recent_tags.push_back(tag);
        if (recent_tags.size() > 3)
            void'(recent_tags.pop_front());
        cand_q.push_back(word);
        cand_exp_q.push_back(expected);
    endtask

    function automatic string fields(logic [63:0] word);
        return $sformatf("tag %0d peak %0d runner %0d noise %0d delay %0d bin %0d pattern %0d",
                         word[63:57], word[56:41], word[40:25], word[24:9], word[8:4], word[3], word[2:0]);
    endfunction

    // A result may overtake only results of its own pass, so we look at the first four
    task automatic take_result(logic [63:0] word);
        int hit;
        hit = -1;
        results_taken++;
        result_cycles.push_back(cycle);
        for (int i = 0; i < 4 && i < exp_q.size(); i++)
            if (hit < 0 && exp_q[i][63:57] == word[63:57])
                hit = i;
        if (hit < 0) begin
            fail($sformatf("cycle %0d: unexpected result %016h (%s)", cycle, word, fields(word)));
            return;
        end
        if (exp_q[hit] != word)
            fail($sformatf("cycle %0d: result %016h, expected %016h\n    seen     %s\n    expected %s",
                           cycle, word, exp_q[hit], fields(word), fields(exp_q[hit])));
        exp_q.delete(hit);
    endtask

    // Sample the core ports, and check the reset rules on them
    always @(negedge clk) begin
        bit running;
        running = core_known && !core_in_reset;
        if (core_known && core_in_reset && (smp_ready || cand_ready || res_valid))
            fail($sformatf("port active in core reset, %0d edges after rst_n fell, %0d after it rose: smp_ready %b cand_ready %b res_valid %b",
                           fall_edges, rise_edges, smp_ready, cand_ready, res_valid));
        if (running && !mbist_seen && !smp_ready)
            fail($sformatf("smp_ready low out of reset, %0d edges after rst_n fell, %0d after it rose",
                           fall_edges, rise_edges));

        // The queue is empty and no dispatch can read it, so cand_ready rises with smp_ready
        if (core_left && !cand_ready)
            fail($sformatf("cand_ready low %0d edges after rst_n rose", rise_edges));
        if (running && mbist_low_edges >= 4 && (mbist_done || mbist_fail))
            fail($sformatf("mbist_done %b mbist_fail %b with mbist_en low", mbist_done, mbist_fail));
        if (res_hold && running && (!res_valid || res_data != res_hold_data))
            fail($sformatf("result %016h withdrawn or changed before it was taken", res_hold_data));
        res_hold = running && res_valid && !res_ready;
        res_hold_data = res_data;
        smp_fire = smp_valid && smp_ready;
        cand_fire = cand_valid && cand_ready;
        res_fire = res_valid && res_ready;
        res_sample = res_data;
    end

    // Drive the core ports just after each edge
    task automatic core_driver();
        forever begin
            @(posedge clk);
            cycle++;
            clk_edge_ns = $realtime;

            // The core enters reset on the second edge after rst_n falls and leaves it on the fourth after it rises
            fall_edges++;
            if (rst_n)
                rise_edges++;
            core_left = 1'b0;
            if (core_judged && fall_edges == CORE_ENTER_EDGES) begin
                core_known = 1'b1;
                core_in_reset = 1'b1;
            end else if (core_known && core_in_reset && rst_n && rise_edges == CORE_LEAVE_EDGES) begin
                core_in_reset = 1'b0;
                core_left = 1'b1;
            end
            mbist_low_edges = mbist_en ? 0 : mbist_low_edges + 1;
            #(drive_ns);

            // Transfers of this edge; before the first reset the core's state means nothing
            if (!rst_n || !core_judged) begin
                exp_q.delete();
                beats = 0;
            end else begin
                if (smp_fire) begin
                    beats++;
                    void'(smp_q.pop_front());
                end
                if (cand_fire) begin
                    exp_q.push_back(cand_exp_q.pop_front());
                    void'(cand_q.pop_front());
                    cands_taken++;
                end
                if (res_fire)
                    take_result(res_sample);
            end

            // Next offers; an offer holds until taken or the run empties the queue
            if (!smp_valid || smp_fire) begin
                smp_valid = smp_q.size() > 0 && $urandom_range(99) >= smp_gap_pct;
                if (smp_valid)
                    smp_data = smp_q[0];
            end
            if (!cand_valid || cand_fire || cand_q.size() == 0) begin
                cand_valid = cand_q.size() > 0 && $urandom_range(99) >= cand_gap_pct;
                if (cand_valid)
                    cand_data = cand_q[0];
            end
            res_ready = res_ready_want && core_judged;
        end
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // Ring traffic
    typedef struct packed {
        logic [15:0] data;
        logic through;
        logic request;
    } ring_tx_t;

    typedef struct packed {
        longint cycle;
        logic [15:0] data;
    } ring_rx_t;

    ring_tx_t ring_tx_q [$];
    ring_rx_t through_q [$];
    ring_rx_t ring_rx_q [$];
    longint ring_cycle = 0;
    longint ring_request_cycle = 0;
    longint ring_response_cycle = 0;

    task automatic ring_driver();
        ring_tx_t beat;
        forever begin
            @(posedge ring_clk);
            ring_cycle++;
            if (ring_rst_n) begin
                ring_rise_edges++;
                ring_fall_edges = 0;
            end else begin
                ring_fall_edges++;
                ring_rise_edges = 0;
            end
            #(ring_drive_ns);
            if (ring_tx_q.size() > 0) begin
                beat = ring_tx_q.pop_front();
                ring_in_valid = 1'b1;
                ring_in_data = beat.data;
                if (beat.request)
                    ring_request_cycle = ring_cycle;
                if (beat.through)
                    through_q.push_back('{cycle: ring_cycle + 1, data: beat.data});
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data = 16'($urandom);
            end
        end
    endtask

    // Watch ring_out: passed beats must appear one cycle after they entered
    always @(negedge ring_clk) begin
        bit quiet;
        quiet = ring_judged && ((!ring_rst_n && ring_fall_edges >= RING_ENTER_EDGES)
                                || (ring_rst_n && ring_rise_edges < RING_LEAVE_EDGES));
        if (ring_out_valid && quiet)
            fail($sformatf("ring_out_valid in ring reset, beat %04h", ring_out_data));
        else if (ring_out_valid && ring_judged && ring_rst_n) begin
            if (through_q.size() > 0 && through_q[0].cycle == ring_cycle) begin
                if (through_q[0].data != ring_out_data)
                    fail($sformatf("ring beat %04h passed as %04h", through_q[0].data, ring_out_data));
                void'(through_q.pop_front());
            end else
                ring_rx_q.push_back('{cycle: ring_cycle, data: ring_out_data});
        end
        if (through_q.size() > 0 && through_q[0].cycle <= ring_cycle) begin
            fail($sformatf("ring beat %04h not passed through one cycle later", through_q[0].data));
            void'(through_q.pop_front());
        end
    end

    function automatic logic [15:0] request_header(logic [3:0] node, bit write, logic [7:0] address);
        return {1'b1, node, write, 2'b00, address};
    endfunction

    // Send a request for this node, without waiting for the answer
    task automatic ring_request(bit write, logic [7:0] address, logic [15:0] wdata);
        if (ring_rx_q.size() != 0) begin
            fail($sformatf("ring beat %04h arrived with no access in flight", ring_rx_q[0].data));
            ring_rx_q.delete();
        end
        ring_tx_q.push_back('{data: request_header(NODE, write, address), through: 1'b0, request: 1'b1});
        ring_tx_q.push_back('{data: write ? wdata : 16'h0000, through: 1'b0, request: 1'b0});
    endtask

    // Wait for the answer to the request in flight
    task automatic ring_response(bit write, logic [7:0] address, output logic [1:0] status, output logic [15:0] rdata);
        ring_rx_t header;
        ring_rx_t data;
        int waited;
        waited = 0;
        while (ring_rx_q.size() < 2 && waited < RING_TIMEOUT) begin
            @(posedge ring_clk);
            waited++;
        end
        if (ring_rx_q.size() < 2) begin
            fail($sformatf("no answer to the %s of register 0x%02h", write ? "write" : "read", address));
            ring_rx_q.delete();
            status = NO_ANSWER;
            rdata = 16'h0000;
            return;
        end
        header = ring_rx_q.pop_front();
        data = ring_rx_q.pop_front();
        ring_response_cycle = data.cycle;
        if (header.data[15] || header.data[14:11] != NODE || header.data[10] != write
                || header.data[7:0] != address || header.data[9:8] == 2'b11)
            fail($sformatf("answer header %04h to the %s of register 0x%02h", header.data,
                           write ? "write" : "read", address));
        if (data.cycle != header.cycle + 1)
            fail("answer beats not in consecutive cycles");
        status = header.data[9:8];
        rdata = data.data;
        if ((write || status != DONE) && rdata != 16'h0000)
            fail($sformatf("answer data %04h after a write or an error", rdata));
    endtask

    task automatic ring_access(bit write, logic [7:0] address, logic [15:0] wdata,
                               output logic [1:0] status, output logic [15:0] rdata);
        ring_request(write, address, wdata);
        ring_response(write, address, status, rdata);
    endtask

    task automatic reg_read(logic [7:0] address, output logic [15:0] value);
        logic [1:0] status;
        ring_access(1'b0, address, 16'h0000, status, value);
        if (status != DONE)
            fail($sformatf("read of register 0x%02h: status %b", address, status));
    endtask

    task automatic reg_write(logic [7:0] address, logic [15:0] value);
        logic [1:0] status;
        logic [15:0] rdata;
        ring_access(1'b1, address, value, status, rdata);
        if (status != DONE)
            fail($sformatf("write of register 0x%02h: status %b", address, status));
    endtask

    task automatic expect_reg(logic [7:0] address, logic [15:0] mask, logic [15:0] value, string what);
        logic [15:0] seen;
        reg_read(address, seen);
        if ((seen & mask) != value)
            fail($sformatf("%s: register 0x%02h is %04h, expected %04h under mask %04h",
                           what, address, seen, value, mask));
    endtask

    task automatic wait_status(int index, bit value, longint timeout, string what);
        logic [15:0] status;
        longint deadline;
        deadline = cycle + timeout;
        reg_read(REG_STATUS, status);
        while (status[index] != value && cycle < deadline)
            reg_read(REG_STATUS, status);
        if (status[index] != value)
            fail($sformatf("timed out waiting for %s", what));
    endtask

    // The last pass is running once nothing is pending and a pass is on
    task automatic wait_last_pass(longint timeout);
        logic [15:0] status;
        logic [15:0] pending;
        longint deadline;
        deadline = cycle + timeout;
        forever begin
            reg_read(REG_PENDING, pending);
            reg_read(REG_STATUS, status);
            if ((pending == 0 && status[ST_PASS] && cand_q.size() == 0) || cycle >= deadline)
                break;
        end
        if (cycle >= deadline)
            fail("timed out waiting for the last pass");
    endtask

    // Capture
    task automatic wait_stream_idle();
        while (smp_q.size() != 0 || smp_valid)
            @(posedge clk);
    endtask

    task automatic arm(bit accepted, string what);
        logic [15:0] status;
        reg_write(REG_CMD, 16'h0001);
        reg_read(REG_STATUS, status);
        if (accepted && (!status[ST_CAPTURE] || status[ST_REFUSED] || status[ST_VALID]))
            fail($sformatf("%s: arm not accepted, STATUS %04h", what, status));
        if (!accepted && !status[ST_REFUSED])
            fail($sformatf("%s: arm not refused, STATUS %04h", what, status));
    endtask

    // Arm with the stream idle, so the next beat we send is the first stored one
    task automatic arm_capture(bit second);
        logic [15:0] low;
        logic [15:0] high;
        longint first;
        wait_stream_idle();
        arm(1'b1, "capture");
        first = beats;
        for (int i = 0; i < SNAP_BEATS; i++)
            smp_q.push_back(second ? snap_b[i][31:0] : snap_a[i][31:0]);
        reg_read(REG_CAP_LO, low);
        reg_read(REG_CAP_HI, high);
        if ({high, low} != first[31:0])
            fail($sformatf("CAP_START %0d, bench counted %0d beats before the first stored one",
                           {high, low}, first));
    endtask

    task automatic finish_capture();
        wait_stream_idle();
        wait_status(ST_VALID, 1'b1, 1000, "the snapshot valid flag");
        expect_reg(REG_STATUS, 16'h0002, 16'h0000, "after the capture");
    endtask

    task automatic filler_beats(int count);
        for (int i = 0; i < count; i++)
            smp_q.push_back($urandom);
    endtask

    task automatic wait_result_valid(longint timeout);
        longint deadline;
        deadline = cycle + timeout;
        while (!res_valid && cycle < deadline)
            @(posedge clk);
        if (!res_valid)
            fail("timed out waiting for a result");
    endtask

    task automatic wait_result_count(int count, longint timeout);
        longint deadline;
        deadline = cycle + timeout;
        while (results_taken < count && cycle < deadline)
            @(posedge clk);
        if (results_taken < count)
            fail($sformatf("%0d of %0d results", results_taken, count));
    endtask

    task automatic wait_results(longint timeout);
        longint deadline;
        deadline = cycle + timeout;
        while ((exp_q.size() != 0 || cand_q.size() != 0) && cycle < deadline)
            @(posedge clk);
        if (exp_q.size() != 0 || cand_q.size() != 0)
            fail($sformatf("%0d results missing, %0d candidates not taken", exp_q.size(), cand_q.size()));
    endtask

    // Nothing left in the core, and no stray result; the last pass may end after its results
    task automatic expect_idle();
        res_ready_want = 1'b1;
        core_cycles(200);
        wait_status(ST_PASS, 1'b0, PASS_LIMIT, "the last pass to end");
        expect_reg(REG_STATUS, 16'h0038, 16'h0030, "at the end");
        expect_reg(REG_PENDING, 16'hffff, 16'h0000, "at the end");
        expect_reg(REG_RESULTS, 16'hffff, 16'h0000, "at the end");
    endtask

    // Resets, released away from the clock edges
    task automatic core_reset(bit level);
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = level;
    endtask

    // A reset edge on a clk edge could be taken on either, so we move it by a fifth of a cycle
    task automatic off_clk_edge();
        real phase;
        phase = ($realtime - clk_edge_ns) / period_ns;
        if (phase < 0.1 || phase > 0.9)
            #(0.2 * period_ns);
    endtask

    task automatic ring_reset(bit level);
        @(posedge ring_clk);
        #(0.1 * ring_half_ns);
        ring_rst_n = level;
    endtask

    task automatic start_up();
        ring_reset(1'b0);
        ring_judged = 1'b1;
        core_reset(1'b0);
        core_judged = 1'b1;
        repeat (4) @(posedge ring_clk);
        ring_reset(1'b1);
        core_reset(1'b1);
        repeat (4) @(posedge ring_clk);
    endtask

    // Runs

    task automatic test_sustained();
        int total;
        int groups;
        longint span;
        // The stream starts during the capture, so that every pass is full and a group is a pass.
        // The last eight arrive with gaps as the capture ends, while the first jobs are dispatched.
        load_case("basic", 1'b0);
        arm_capture(1'b0);
        total = 4 * SUSTAINED_GROUPS;
        for (int i = 0; i < total - 8; i++)
            queue_candidate(1'b0, i % count_a, (i / count_a) * count_a);
        while (smp_q.size() > 8)
            @(posedge clk);
        cand_gap_pct = 50;
        for (int i = total - 8; i < total; i++)
            queue_candidate(1'b0, i % count_a, (i / count_a) * count_a);
        finish_capture();
        wait_results(longint'(SUSTAINED_GROUPS + 2) * PASS_LIMIT);

        // We time each group by its first result: the spread of results within one pass
        // would otherwise swing the mean by hundreds of cycles
        groups = results_taken / 4;
        if (groups < 6)
            fail($sformatf("only %0d groups of four results", groups));
        else begin
            span = result_cycles[4 * groups - 4] - result_cycles[16];
            $display("FIGURE cycles_per_four %0d", (span + (groups - 5) / 2) / (groups - 5));
        end
        expect_idle();
    endtask

    // All partitions busy while a capture writes a beat every cycle
    task automatic test_virus();
        // Candidates wait for the capture, so that both passes are full
        load_case("virus", 1'b0);
        arm_capture(1'b0);
        for (int i = 0; i < 8; i++)
            queue_candidate(1'b0, i % count_a, (i / count_a) * count_a);
        finish_capture();
        wait_last_pass(4 * PASS_LIMIT);
        arm_capture(1'b0);
        $display("FIGURE virus_from_ns %0d", longint'($realtime));
        wait_status(ST_PASS, 1'b0, PASS_LIMIT, "the end of the last pass");
        $display("FIGURE virus_to_ns %0d", longint'($realtime));
        finish_capture();
        wait_results(2 * PASS_LIMIT);
        expect_idle();
    endtask

    // Longer than a whole BIST run, so that an engine that starts over shows on mbist_done
    localparam int BIST_HOLD = 3300;

    task automatic test_mbist(bit planted, int hold = 50);
        longint deadline;
        core_cycles(20);
        if (mbist_done)
            fail("mbist_done high before the run");
        mbist_seen = 1'b1;
        @(posedge clk);
        #(drive_ns);
        mbist_en = 1'b1;

        deadline = cycle + 100_000;
        do begin
            @(negedge clk);
            if (!planted && mbist_fail)
                fail("mbist_fail high with no fault planted");
        end while (!mbist_done && cycle < deadline);
        if (!mbist_done)
            fail("mbist_done never rose");
        else if (mbist_fail != planted)
            fail($sformatf("mbist_fail %b at mbist_done, expected %b", mbist_fail, planted));
        $display("BIST finished after %0d cycles, fail %b", cycle, mbist_fail);

        repeat (hold) begin
            @(negedge clk);
            if (!mbist_done || mbist_fail != planted)
                fail("mbist_done or mbist_fail changed while mbist_en was high");
        end

        @(posedge clk);
        #(drive_ns);
        mbist_en = 1'b0;
        core_cycles(10);
        @(negedge clk);
        if (mbist_done || mbist_fail)
            fail("mbist_done or mbist_fail still high after mbist_en fell");
    endtask

    // One BIST run for each name in +mbist_fault, with the fault planted only in
    // the macros whose path holds that name, so that every engine must raise mbist_fail
    task automatic test_mbist_faults();
        string names;
        int from;
        if (!$value$plusargs("mbist_fault=%s", names)) begin
            test_mbist(1'b1);
            return;
        end
        from = 0;
        for (int i = 0; i <= names.len(); i++)
            if (i == names.len() || names[i] == ",") begin
                $display("fault in %s", names.substr(from, i - 1));
                test_mbist(1'b1);
                from = i + 1;
            end
    endtask

    task automatic test_reset_core();
        logic [1:0] status;
        logic [15:0] rdata;
        real pulse_delay_ns [9] = '{1.0, 4.0, 7.0, 10.0, 13.0, 16.0, 19.0, 22.0, 25.0};
        string what;
        longint deadline;
        load_case("basic", 1'b0);

        // Mid-traffic: a pass running, candidates queued, results waiting
        filler_beats(37);
        arm_capture(1'b0);
        finish_capture();
        res_ready_want = 1'b0;
        for (int i = 0; i < count_a; i++)
            queue_candidate(1'b0, i);
        wait_result_valid(3 * PASS_LIMIT);
        arm(1'b0, "arm with candidates pending");
        expect_reg(REG_STATUS, 16'h000f, 16'h000d, "before the core reset");

        // Offer a beat and a candidate through the reset
        core_reset(1'b0);
        smp_q.push_back($urandom);
        queue_candidate(1'b0, 0);
        ring_access(1'b0, REG_ID, 16'h0000, status, rdata);
        if (status != IN_RESET)
            fail($sformatf("ring access in core reset answered with status %b", status));
        ring_access(1'b1, REG_CMD, 16'h0001, status, rdata);
        if (status != IN_RESET)
            fail($sformatf("ring write in core reset answered with status %b", status));

        // A ring access right as the reset ends
        core_reset(1'b1);
        ring_access(1'b0, REG_ID, 16'h0000, status, rdata);
        if (!(status == IN_RESET || (status == DONE && rdata == ID_VALUE)))
            fail($sformatf("access at the end of core reset: status %b data %04h", status, rdata));
        wait_stream_idle();
        if (beats != 1 || cand_q.size() != 0)
            fail($sformatf("after core reset: %0d beats counted, %0d candidates not taken", beats, cand_q.size()));

        // Reset state, with the candidate taken after the reset waiting for a capture
        expect_reg(REG_STATUS, 16'h003f, 16'h0020, "after core reset");
        expect_reg(REG_PENDING, 16'hffff, 16'h0001, "after core reset");
        expect_reg(REG_RESULTS, 16'hffff, 16'h0000, "after core reset");
        expect_reg(REG_CAP_LO, 16'hffff, 16'h0000, "after core reset");
        expect_reg(REG_CAP_HI, 16'hffff, 16'h0000, "after core reset");
        res_ready_want = 1'b1;

        // Short reset pulses catch an arm in flight, at offsets that span the handshake
        foreach (pulse_delay_ns[i]) begin
            ring_request(1'b1, REG_CMD, 16'h0001);
            while (ring_tx_q.size() != 0)
                @(posedge ring_clk);
            #(pulse_delay_ns[i]);
            off_clk_edge();
            what = $sformatf("reset pulse at %t, %0.1f ns after the data beat of an arm", $realtime, pulse_delay_ns[i]);
            rst_n = 1'b0;
            #3.0;
            off_clk_edge();
            rst_n = 1'b1;
            ring_response(1'b1, REG_CMD, status, rdata);
            if (status != IN_RESET)
                fail($sformatf("%s: status %b", what, status));
            filler_beats(5);
            wait_stream_idle();
            core_cycles(20);
            expect_reg(REG_STATUS, 16'h003f, 16'h0030, what);
            expect_reg(REG_PENDING, 16'hffff, 16'h0000, what);
            expect_reg(REG_CAP_LO, 16'hffff, 16'h0000, what);

            // Abandon a capture that the arm may have started, so the next pulse starts clean
            core_reset(1'b0);
            core_cycles(4);
            core_reset(1'b1);
            core_cycles(40);
        end

        // Core reset with a result waiting in the result slice of partition 2. The
        // collector takes the slices in turn from partition 0 after a reset, so a pass of
        // three leaves its turn at partition 3 and the next full pass is taken in the order
        // 3, 0, 1, 2. Copies of one candidate finish in the same cycle, and the reset
        // falls a cycle after the first result of the pass appears, while partition 2
        // still waits about five cycles for its turn.
        arm_capture(1'b0);
        for (int i = 0; i < 3; i++)
            queue_candidate(1'b0, 8, 32 * i);
        finish_capture();
        wait_results(2 * PASS_LIMIT);
        for (int i = 0; i < 4; i++)
            queue_candidate(1'b0, 9, 32 * i);
        deadline = cycle + 2 * PASS_LIMIT;
        do
            @(negedge clk);
        while (!res_valid && cycle < deadline);
        if (!res_valid)
            fail("timed out waiting for the first result of the full pass");
        core_reset(1'b0);
        core_cycles(4);
        core_reset(1'b1);
        core_cycles(40);
        expect_reg(REG_STATUS, 16'h003f, 16'h0030, "after a core reset with results in the slices");
        expect_reg(REG_RESULTS, 16'hffff, 16'h0000, "after a core reset with results in the slices");

        // Recapture and check
        arm_capture(1'b0);
        finish_capture();
        for (int i = 4; i < 8; i++)
            queue_candidate(1'b0, i);
        wait_results(2 * PASS_LIMIT);
        expect_idle();
    endtask

    task automatic test_reset_ring();
        logic [1:0] status;
        logic [15:0] rdata;
        load_case("basic", 1'b0);
        cand_gap_pct = 50;
        arm_capture(1'b0);
        finish_capture();
        for (int i = 0; i < 8; i++)
            queue_candidate(1'b0, i);
        wait_status(ST_PASS, 1'b1, PASS_LIMIT, "the first pass");
        core_cycles(500);

        // Ring reset with a read in flight; no answer may follow
        ring_request(1'b0, REG_STATUS, 16'h0000);
        while (ring_tx_q.size() != 0)
            @(posedge ring_clk);
        ring_reset(1'b0);

        // Beats in the ring reset are ignored from its first edge on, an arm among them too
        ring_tx_q.push_back('{data: 16'h1234, through: 1'b0, request: 1'b0});
        ring_tx_q.push_back('{data: request_header(NODE, 1'b1, REG_CMD), through: 1'b0, request: 1'b0});
        ring_tx_q.push_back('{data: 16'h0001, through: 1'b0, request: 1'b0});
        repeat (8) @(posedge ring_clk);
        if (ring_rx_q.size() != 0)
            fail("answer sent after the ring reset caught the access");
        ring_rx_q.delete();

        // An access on the edges before the node leaves reset is ignored, and a foreign
        // message on the edge it leaves must pass
        ring_reset(1'b1);
        ring_tx_q.push_back('{data: request_header(NODE, 1'b0, REG_ID), through: 1'b0, request: 1'b1});
        for (int i = 2; i < RING_LEAVE_EDGES; i++)
            ring_tx_q.push_back('{data: 16'h0000, through: 1'b0, request: 1'b0});
        foreign_message(request_header(4'd3, 1'b0, REG_STATUS), 16'($urandom));
        repeat (RING_TIMEOUT) @(posedge ring_clk);
        if (through_q.size() != 0)
            fail("foreign message after the ring reset not passed through");
        if (ring_rx_q.size() != 0)
            fail($sformatf("access in the ring reset window gave %0d beats, first %04h", ring_rx_q.size(), ring_rx_q[0].data));
        ring_rx_q.delete();

        expect_reg(REG_ID, 16'hffff, ID_VALUE, "after the ring reset");
        expect_reg(REG_STATUS, 16'h0007, 16'h0001, "after the ring reset");
        wait_results(3 * PASS_LIMIT);
        expect_idle();
    endtask

    // With res_ready low the FIFO fills, passes stop, the queue fills and cand_ready falls
    task automatic test_fifo_full();
        logic [15:0] results;
        int stalled;
        int extra;

        // The fifo case runs on the basic snapshot
        load_case("fifo", 1'b0, "", "basic");
        res_ready_want = 1'b0;

        // The queue fills before the capture
        for (int i = 0; i < count_a; i++)
            queue_candidate(1'b0, i);
        core_cycles(300);
        if (cands_taken != QUEUE_DEPTH || !cand_valid || cand_ready)
            fail($sformatf("queue took %0d candidates before the capture, cand_ready %b", cands_taken, cand_ready));
        expect_reg(REG_PENDING, 16'hffff, 16'(QUEUE_DEPTH), "with the queue full");

        arm_capture(1'b0);
        finish_capture();

        // Passes stop once the FIFO is full
        do begin
            core_cycles(2000);
            reg_read(REG_RESULTS, results);
        end while (results < FIFO_DEPTH && cycle < 40 * PASS_LIMIT);
        if (results != FIFO_DEPTH)
            fail($sformatf("RESULTS %0d with res_ready low", results));
        expect_reg(REG_PENDING, 16'hffff, 16'(count_a - FIFO_DEPTH), "with the FIFO full");
        core_cycles(PASS_LIMIT);
        expect_reg(REG_STATUS, 16'h0028, 16'h0000, "with the FIFO full");
        expect_reg(REG_RESULTS, 16'hffff, 16'(FIFO_DEPTH), "with the FIFO full");
        expect_reg(REG_PENDING, 16'hffff, 16'(count_a - FIFO_DEPTH), "with the FIFO full");
        if (results_taken != 0 || cands_taken != count_a)
            fail($sformatf("%0d results taken, %0d candidates taken", results_taken, cands_taken));

        // More candidates, renamed to tags 2, 3 and so on, until the queue stops taking them
        extra = QUEUE_DEPTH + 8;
        for (int i = 0; i < extra; i++)
            queue_candidate(1'b0, i % count_a, i + 2 - int'(cand_a[i % count_a][63:57]));
        stalled = 0;
        while (stalled < 300 && cand_q.size() != 0) begin
            int before_edge;
            before_edge = cands_taken;
            @(posedge clk);
            stalled = cands_taken == before_edge ? stalled + 1 : 0;
        end
        if (cand_q.size() == 0)
            fail($sformatf("cand_ready stayed high for %0d candidates with the FIFO full", extra));
        $display("cand_ready fell with %0d candidates pending", cands_taken - FIFO_DEPTH);
        expect_reg(REG_PENDING, 16'hffff, 16'(cands_taken - FIFO_DEPTH), "with the queue and the FIFO full");
        if (cands_taken - FIFO_DEPTH < QUEUE_DEPTH || cands_taken - FIFO_DEPTH > QUEUE_DEPTH + PARTITIONS)
            fail($sformatf("%0d candidates pending when cand_ready fell", cands_taken - FIFO_DEPTH));

        // Four results taken make room for one pass, which starts at once
        res_ready_want = 1'b1;
        wait (results_taken >= PARTITIONS);
        res_ready_want = 1'b0;
        core_cycles(300);
        expect_reg(REG_STATUS, 16'h0008, 16'h0008, "with room in the FIFO for one pass");

        // Drain to two results, one at a time near the end: STATUS must not read empty
        res_ready_want = 1'b1;
        wait (results_taken >= FIFO_DEPTH - 8);
        res_ready_want = 1'b0;
        core_cycles(10);
        reg_read(REG_RESULTS, results);
        while (results > 2) begin
            int before_take;
            before_take = results_taken;
            res_ready_want = 1'b1;
            wait (results_taken != before_take);
            res_ready_want = 1'b0;
            core_cycles(10);
            reg_read(REG_RESULTS, results);
        end
        if (results != 2)
            fail($sformatf("RESULTS %0d while draining one at a time", results));
        expect_reg(REG_STATUS, 16'h0020, 16'h0000, "with two results in the FIFO");

        // Drain up to the pass with the last two fifo candidates, then drop the rest by a reset
        res_ready_want = 1'b1;
        wait_result_count(count_a + 2, 3 * PASS_LIMIT);
        if (exp_q.size() == 0 || exp_q[0] != renamed_result(2, 4 - int'(cand_a[2][63:57])))
            fail("results of the fifo case lost or out of place");
        cand_q.delete();
        cand_exp_q.delete();
        core_reset(1'b0);
        core_cycles(8);
        core_reset(1'b1);
        core_cycles(40);
        expect_idle();
    endtask

    task automatic test_rearm();
        load_case("rearm", 1'b0, "A");
        load_case("rearm", 1'b1, "B");
        arm_capture(1'b0);
        for (int i = 0; i < count_a; i++)
            queue_candidate(1'b0, i);
        finish_capture();

        // Refused while candidates for the old snapshot are pending
        wait_status(ST_PASS, 1'b1, PASS_LIMIT, "the first pass");
        expect_reg(REG_PENDING, 16'hffff, 16'(count_a - 4), "in the first pass");
        arm(1'b0, "arm with candidates pending");
        expect_reg(REG_STATUS, 16'h0007, 16'h0005, "after the refused arm");

        // Accepted in the last pass, which still reads the old snapshot
        wait_last_pass(2 * PASS_LIMIT);
        arm_capture(1'b1);
        for (int i = 0; i < count_b; i++)
            queue_candidate(1'b1, i);
        finish_capture();
        wait_results(3 * PASS_LIMIT);
        expect_idle();
    endtask

    // Gaps in both streams, so candidates arrive while others are dispatched
    task automatic test_edges();
        int probes;
        load_case("edges", 1'b0);
        load_case("tie", 1'b1, "", "edges");
        smp_gap_pct = 20;
        cand_gap_pct = 50;
        arm_capture(1'b0);
        finish_capture();

        for (int i = 0; i < count_a; i++)
            queue_candidate(1'b0, i);

        // Tie candidates twice, renamed: any four in a row hold the first job of a pass,
        // which partition 0 takes
        for (int i = 0; i < 2 * count_b; i++)
            queue_candidate(1'b1, i % count_b, i / count_b * count_b);
        probes = 2 * count_b;

        // Skip candidates on the same snapshot
        load_case("skip", 1'b1, "", "edges");
        for (int i = 0; i < count_b; i++)
            queue_candidate(1'b1, i);
        probes += count_b;
        wait_results(longint'((count_a + probes) / 4 + 2) * PASS_LIMIT);
        expect_idle();
    endtask

    task automatic test_early_cand();
        load_case("basic", 1'b0);
        for (int i = 0; i < 4; i++)
            queue_candidate(1'b0, i);
        core_cycles(300);
        if (exp_q.size() != 4)
            fail($sformatf("%0d of 4 early candidates waiting", exp_q.size()));
        expect_reg(REG_STATUS, 16'h003f, 16'h0020, "with early candidates");
        expect_reg(REG_PENDING, 16'hffff, 16'h0004, "with early candidates");

        // Accepted whatever the queue holds, refused while the capture runs
        arm_capture(1'b0);
        arm(1'b0, "arm during a capture");
        finish_capture();
        expect_reg(REG_STATUS, 16'h0004, 16'h0004, "after the capture");

        // The four waiting candidates start together
        wait_status(ST_PASS, 1'b1, PASS_LIMIT, "the first pass");
        expect_reg(REG_PENDING, 16'hffff, 16'h0000, "in the first pass");
        wait_results(2 * PASS_LIMIT);
        expect_idle();
    endtask

    task automatic foreign_message(logic [15:0] header, logic [15:0] data);
        ring_tx_q.push_back('{data: header, through: 1'b1, request: 1'b0});
        ring_tx_q.push_back('{data: data, through: 1'b1, request: 1'b0});
    endtask

    task automatic test_ring();
        logic [1:0] status;
        logic [15:0] rdata;
        logic [15:0] low;
        logic [15:0] high;
        longint count_before;
        longint count_after;
        longint start;
        longint last_response;
        logic [7:0] missing [6] = '{8'h07, 8'h08, 8'h10, 8'h42, 8'h80, 8'hff};

        // Identity and reset values
        expect_reg(REG_ID, 16'hffff, ID_VALUE, "ID");
        expect_reg(REG_CMD, 16'hffff, 16'h0000, "CMD read");
        expect_reg(REG_STATUS, 16'hffff, 16'h0030, "STATUS after reset");
        expect_reg(REG_PENDING, 16'hffff, 16'h0000, "PENDING after reset");
        expect_reg(REG_RESULTS, 16'hffff, 16'h0000, "RESULTS after reset");
        expect_reg(REG_CAP_LO, 16'hffff, 16'h0000, "CAP_LO after reset");
        expect_reg(REG_CAP_HI, 16'hffff, 16'h0000, "CAP_HI after reset");

        // Read-only registers ignore writes
        for (int address = 0; address <= 6; address++)
            if (address != REG_CMD)
                reg_write(8'(address), 16'hffff);
        expect_reg(REG_ID, 16'hffff, ID_VALUE, "ID after a write");
        expect_reg(REG_STATUS, 16'hffff, 16'h0030, "STATUS after a write");
        expect_reg(REG_PENDING, 16'hffff, 16'h0000, "PENDING after a write");
        expect_reg(REG_CAP_LO, 16'hffff, 16'h0000, "CAP_LO after a write");

        // No register
        foreach (missing[i]) begin
            ring_access(1'b0, missing[i], 16'h0000, status, rdata);
            if (status != NO_REGISTER)
                fail($sformatf("read of 0x%02h: status %b", missing[i], status));
            ring_access(1'b1, missing[i], 16'h5a5a, status, rdata);
            if (status != NO_REGISTER)
                fail($sformatf("write of 0x%02h: status %b", missing[i], status));
        end

        // Every other address, and an arm written next to CMD, answered with status 10
        for (int address = 0; address < 256; address++)
            if (!mapped(8'(address))) begin
                ring_access(1'b0, 8'(address), 16'h0000, status, rdata);
                if (status != NO_REGISTER)
                    fail($sformatf("read of 0x%02h: status %b", address, status));
            end
        for (int bit_index = 1; bit_index < 8; bit_index++)
            if (!mapped(REG_CMD ^ 8'(1 << bit_index))) begin
                ring_access(1'b1, REG_CMD ^ 8'(1 << bit_index), 16'h0001, status, rdata);
                if (status != NO_REGISTER)
                    fail($sformatf("arm written to 0x%02h: status %b", REG_CMD ^ 8'(1 << bit_index), status));
            end
        expect_reg(REG_STATUS, 16'hffff, 16'h0030, "after arms written next to CMD");

        // Messages for other nodes and responses pass through, data beats that look like our header too
        foreign_message(request_header(4'd0, 1'b0, REG_ID), 16'h0000);
        repeat (3) @(posedge ring_clk);
        foreign_message(request_header(4'd2, 1'b1, REG_CMD), request_header(NODE, 1'b1, REG_CMD));
        foreign_message(request_header(4'd15, 1'b1, REG_STATUS), request_header(NODE, 1'b0, REG_ID));
        foreign_message({1'b0, NODE, 1'b0, 2'b00, REG_ID}, ID_VALUE);
        foreign_message({1'b0, 4'd3, 1'b1, 2'b10, 8'h77}, request_header(NODE, 1'b1, REG_CMD));
        repeat (5) @(posedge ring_clk);
        for (int i = 0; i < 12; i++) begin
            logic [15:0] header;
            header = 16'($urandom);
            if (header[15] && header[14:11] == NODE)
                header[11] = 1'b0;
            foreign_message(header, 16'($urandom));
            repeat ($urandom_range(2)) @(posedge ring_clk);
        end
        while (ring_tx_q.size() != 0 || through_q.size() != 0)
            @(posedge ring_clk);
        repeat (RING_TIMEOUT) @(posedge ring_clk);
        if (ring_rx_q.size() != 0)
            fail($sformatf("%0d ring beats out that were not passed through", ring_rx_q.size()));
        ring_rx_q.delete();
        expect_reg(REG_STATUS, 16'hffff, 16'h0030, "after foreign messages");

        // Back-to-back accesses, each request in the cycle after the previous answer
        expect_reg(REG_ID, 16'hffff, ID_VALUE, "back-to-back");
        for (int i = 0; i < 12; i++) begin
            logic [7:0] address;
            last_response = ring_response_cycle;
            address = 8'(i % 8);
            if (i % 3 == 2)
                ring_access(1'b1, address == REG_CMD ? REG_ID : address, 16'h0000, status, rdata);
            else
                ring_access(1'b0, address, 16'h0000, status, rdata);
            if (ring_request_cycle != last_response + 1)
                fail($sformatf("back-to-back request %0d cycles after the answer", ring_request_cycle - last_response));
            if (status != (address == 8'h07 ? NO_REGISTER : DONE))
                fail($sformatf("back-to-back access of 0x%02h: status %b", address, status));
            if (i % 3 != 2 && address == REG_ID && rdata != ID_VALUE)
                fail($sformatf("back-to-back read of ID: %04h", rdata));
        end

        // Arm with the stream running: CAP_START lies between our counts around the access
        filler_beats(3000);
        core_cycles(500);
        count_before = beats;
        ring_access(1'b1, REG_CMD, 16'h0001, status, rdata);
        count_after = beats;
        if (status != DONE)
            fail($sformatf("arm: status %b", status));
        reg_read(REG_CAP_LO, low);
        reg_read(REG_CAP_HI, high);
        start = {high, low};
        if (start < count_before || start > count_after)
            fail($sformatf("CAP_START %0d outside the beats counted around the arm, %0d to %0d", start, count_before, count_after));

        // The capture ends with its 10,230th beat
        wait_stream_idle();
        filler_beats(int'(start + SNAP_BEATS - 1 - beats));
        wait_stream_idle();
        core_cycles(100);
        expect_reg(REG_STATUS, 16'h0003, 16'h0002, "one beat before the end of the capture");
        filler_beats(1);
        wait_stream_idle();
        wait_status(ST_VALID, 1'b1, 200, "the end of the capture");
        expect_reg(REG_STATUS, 16'h0003, 16'h0001, "after the capture");
        expect_reg(REG_CAP_LO, 16'hffff, low, "CAP_LO after the capture");

        // Stream past 2^16 beats, stop, arm: CAP_START is exactly our count, CAP_HI included
        filler_beats(int'(65536 + 1234 - beats));
        arm_capture(1'b0);
        finish_capture();
        $display("captures at beats %0d and %0d", start, beats - SNAP_BEATS);
    endtask

    task automatic finish_run();
        $display("SUMMARY test=%s cycles=%0d candidates=%0d results=%0d errors=%0d",
                 test_name, cycle, cands_taken, results_taken, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("cases=%s", case_dir));
        drive_ns = 0.1 * period_ns;
        ring_drive_ns = 0.4 * ring_half_ns;

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(0.37 * ring_half_ns);
                forever #(ring_half_ns) ring_clk = ~ring_clk;
            end
            core_driver();
            ring_driver();
            begin
                #((test_name == "fifo_full" ? FIFO_WATCHDOG_CYCLES : WATCHDOG_CYCLES) * period_ns);
                fail("watchdog expired");
                finish_run();
            end
        join_none

        start_up();
        case (test_name)
            "sustained": test_sustained();
            "virus": test_virus();
            "mbist": test_mbist(1'b0, BIST_HOLD);
            "mbist_fault": test_mbist_faults();
            "reset_core": test_reset_core();
            "reset_ring": test_reset_ring();
            "fifo_full": test_fifo_full();
            "rearm": test_rearm();
            "edges": test_edges();
            "early_cand": test_early_cand();
            "ring": test_ring();
            default: fail($sformatf("no run named '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
