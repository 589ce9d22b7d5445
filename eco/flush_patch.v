// Flush logic that the ECO adds to the release 1.0 top, written against the nets it
// joins. An input ending in _n is a flop's QN, the inverse of the register that the
// RTL names, and one ending in _next is the net on a flop's D pin in release 1.0. An
// output ending in _d is the new D of that flop, so the release 1.0 logic stays and
// only feeds it. The read of FLUSHES is the exception: the status read multiplexer is
// the top's worst path, so the ECO script merges the select and the count into the
// multiplexer's last gate of each bit instead of adding a gate behind it.
module flush_patch (
    input  wire       regs_rst_n,
    input  wire       access_n,
    input  wire       write_n,
    input  wire       req_write_n,
    input  wire [7:0] req_addr_n,
    input  wire       req_wdata_1_n,
    input  wire       flush_command_n,
    input  wire       flushes_selected_n,
    input  wire [7:0] flushes_n,
    input  wire       resp_status_1_next,
    output wire       flush_command_d,
    output wire       flushes_selected_d,
    output wire [7:0] flushes_d,
    output wire       read_select,
    output wire [7:0] read_value,
    output wire       resp_status_1_d,

    input  wire       queue_rst_n,
    input  wire       arrived_n,
    input  wire       planned_n,
    input  wire       reading_n,
    input  wire [7:0] stored_n,
    input  wire [6:0] read_ptr_n,
    input  wire       planned_next,
    input  wire       cand_ready_next,
    input  wire [7:0] stored_next,
    input  wire [6:0] write_ptr_next,
    output wire       planned_d,
    output wire       cand_ready_d,
    output wire [7:0] stored_d,
    output wire [6:0] write_ptr_d,

    input  wire       pass_rst_n,
    input  wire [7:0] waiting_next,
    output wire [7:0] waiting_d
);

    // Register bank: the flush command and FLUSHES select beside the arm, the strobe and count
    wire [7:0] flushes = ~flushes_n;
    wire       flush = !access_n && !flush_command_n;
    wire       at_flushes = !access_n && !flushes_selected_n;

    assign flush_command_d = !req_write_n && ~req_addr_n == 8'h01 && !req_wdata_1_n;
    assign flushes_selected_d = ~req_addr_n == 8'h09;
    assign flushes_d = !regs_rst_n ? 8'd0 : flush ? flushes + 8'd1 : flushes;
    assign read_select = at_flushes && write_n;
    assign read_value = flushes;
    assign resp_status_1_d = resp_status_1_next && !at_flushes;

    // Queue: no read planned, nothing stored, pointers closed up behind a planned read
    wire       queue_flush = flush && queue_rst_n;
    wire [6:0] read_ptr = ~read_ptr_n;
    wire [6:0] after_read = read_ptr + {6'd0, !planned_n || !reading_n};

    assign planned_d = planned_next && !flush;
    assign cand_ready_d = cand_ready_next || queue_flush;
    assign stored_d = flush ? 8'd0 : stored_next;
    assign write_ptr_d = queue_flush ? after_read : write_ptr_next;

    // Pass control: PENDING loses what the queue drops
    wire [7:0] dropped = flush ? ~stored_n + {7'd0, !arrived_n} - {7'd0, !planned_n} : 8'd0;

    assign waiting_d = pass_rst_n ? waiting_next - dropped : 8'd0;

endmodule
