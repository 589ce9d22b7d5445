// Behavioural model of fakeram7_256x32: one read or write port, read data
// registered, a write returns the old word and replaces it in full.
module fakeram7_256x32 (
    input  logic              clk,
    input  logic              ce_in,
    input  logic              we_in,
    input  logic [7:0]        addr_in,
    input  logic [31:0]       wd_in,
    output logic [31:0]       rd_out
);

    logic [31:0] mem [0:255];

    // Planted fault for the BIST bench: bit 5 of word 37 stuck at 0, in every
    // macro with +test=mbist_fault alone. With +mbist_fault=NAME,NAME,... it
    // sits in BIST run k only in the macros whose path holds the k-th name.
    // A run counts once its first element has written zeros to every word in
    // order, a word a cycle. The gate netlist's power-up state may write zeros
    // to a few words before the reset, but never sweeps the whole macro.
    bit stuck;
    logic stuck_now;
    bit scheduled = 1'b0;
    bit [31:0] faulty_runs = '0;
    int bist_runs = 0;
    int zero_words = 0;

    // A name matches a path that holds its dot-separated parts in that order, so that
    // corr0.g_sram[0] finds the RTL's u_corr0.g_sram[0].u_sram.u_macro and the gate
    // netlist's u_corr0.\u_g_sram[0].u_sram.u_macro alike.
    function automatic bit holds(string text, string name);
        int at;
        int from;
        bit found;
        string part;
        if (name.len() == 0)
            return 1'b0;
        at = 0;
        from = 0;
        for (int j = 0; j <= name.len(); j++)
            if (j == name.len() || name[j] == ".") begin
                part = name.substr(from, j - 1);
                from = j + 1;
                found = 1'b0;
                for (int i = at; i + part.len() <= text.len() && !found; i++)
                    if (part.len() > 0 && text.substr(i, i + part.len() - 1) == part) begin
                        at = i + part.len();
                        found = 1'b1;
                    end
                if (!found)
                    return 1'b0;
            end
        return 1'b1;
    endfunction

    initial begin
        string names;
        string path;
        int from;
        int run;
        stuck = $test$plusargs("test=mbist_fault");
        path = $sformatf("%m");
        if ($value$plusargs("mbist_fault=%s", names)) begin
            scheduled = 1'b1;
            from = 0;
            run = 0;
            for (int i = 0; i <= names.len(); i++)
                if (i == names.len() || names[i] == ",") begin
                    if (run < 32 && holds(path, names.substr(from, i - 1)))
                        faulty_runs[run] = 1'b1;
                    from = i + 1;
                    run++;
                end
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && we_in && wd_in == '0 && int'(addr_in) == zero_words) begin
            if (zero_words == $size(mem) - 1) begin
                zero_words <= 0;
                bist_runs <= bist_runs + 1;
            end else
                zero_words <= zero_words + 1;
        end else
            zero_words <= ce_in && we_in && wd_in == '0 && addr_in == 0 ? 1 : 0;
    end

    assign stuck_now = scheduled ? bist_runs >= 1 && bist_runs <= 32 && faulty_runs[5'(bist_runs - 1)] : stuck;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= stuck_now && addr_in == 37 ? wd_in & ~(32'd1 << 5) : wd_in;
        end
    end

endmodule
