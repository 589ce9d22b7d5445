// Writes the shadow words of both banks into the job's sum SRAM after each
// dump, one word a cycle from the end of the shadow chain. Every job gets
// exactly four dumps, so the last word of segment 3 hands the job to the
// peak search.
module dump_writer
    import acq_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        dump,
    input  logic [1:0]  dump_segment,
    input  logic [15:0] dump_offset,
    input  logic        job_sram,
    input  logic [6:0]  job_tag,
    input  logic [31:0] chain,
    output logic        shift,
    output logic        write,
    output logic        write_sram,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,
    output logic        done,
    output logic        done_sram,
    output logic [6:0]  done_tag
);

    logic busy;
    logic bin;
    logic [4:0] delay;
    logic [1:0] segment;
    logic [15:0] offset;
    logic sram;
    logic [6:0] tag;
    logic final_word;

    assign final_word = bin && delay == 5'(DELAYS - 1);
    assign shift = busy;

    // Bursts
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            write <= 1'b0;
            done <= 1'b0;
        end else begin
            write <= busy;
            done <= busy && final_word && segment == 2'd3;
            if (dump) begin
                busy <= 1'b1;
                segment <= dump_segment;
                offset <= dump_offset;
                bin <= 1'b0;
                delay <= '0;
            end else if (busy) begin
                busy <= ~final_word;
                if (delay == 5'(DELAYS - 1)) begin
                    bin <= 1'b1;
                    delay <= '0;
                end else begin
                    delay <= delay + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (dump) begin
            sram <= job_sram;
            tag <= job_tag;
        end
    end

    // Write word, offset of the correlators removed
    always_ff @(posedge clk) begin
        write_sram <= sram;
        write_address <= {bin, delay, segment};
        write_data <= {chain[31:16] - offset, chain[15:0] - offset};
        done_sram <= sram;
        done_tag <= tag;
    end

endmodule
