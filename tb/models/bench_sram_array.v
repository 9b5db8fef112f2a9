// Bench storage shared by the SRAM macro models: two ports, bit-masked writes, stuck-at fault

module bench_sram_array #(
    parameter WIDTH = 32,
    parameter DEPTH = 1024,
    parameter ADDR_BITS = 10
) (
    input                      a_clk,
    input                      a_men,
    input                      a_wen,
    input                      a_ren,
    input      [ADDR_BITS-1:0] a_addr,
    input      [WIDTH-1:0]     a_din,
    input      [WIDTH-1:0]     a_bm,
    input                      a_functional,
    output reg [WIDTH-1:0]     a_dout,
    input                      any_enable,
    input                      b_clk,
    input                      b_men,
    input                      b_wen,
    input                      b_ren,
    input      [ADDR_BITS-1:0] b_addr,
    input      [WIDTH-1:0]     b_din,
    input      [WIDTH-1:0]     b_bm,
    input                      b_functional,
    output reg [WIDTH-1:0]     b_dout
);

    // verilator lint_off MULTIDRIVEN
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    // verilator lint_on MULTIDRIVEN
    reg [WIDTH-1:0] a_merged;
    reg [WIDTH-1:0] b_merged;

    // Same-word check
    // The macro has no conflict handling, so a functional read of the word that the other port
    // writes at the same edge is reported. Self-test accesses are left out, and so are the first
    // 400 ns, which the testbench spends in the power-up reset before the design has cleared its
    // enables.
    localparam realtime SETTLE_TIME = 400ns;
    realtime        a_time;
    realtime        b_time;
    reg [1:0]       a_access;
    reg [1:0]       b_access;
    reg [ADDR_BITS-1:0] a_word;
    reg [ADDR_BITS-1:0] b_word;

    // Clock edges with every enable low
    // The wrapper's clock gate opens only for a cycle in which one of the macro's enables is
    // high, so an edge at a port clock with all of them low is reported, once per macro.
    integer idle_edges;

    // Fault selection
    // The instance path is matched by substring so that one plusarg finds the macro in the RTL
    // hierarchy and in a flattened netlist, where the path becomes one escaped name.
    reg [8*512-1:0] path;
    reg [8*512-1:0] fault_list;
    reg             fault_here;
    reg             fault_all_words;
    integer         fault_bit;
    integer         fault_value;
    integer         fault_word;
    integer         index;
    reg [63:0]      noise;

    function automatic list_matches(input [8*512-1:0] list, input [8*512-1:0] name);
        integer start;
        integer stop;
        integer offset;
        integer length;
        integer position;
        reg     equal;
        begin
            list_matches = 1'b0;
            stop = 0;
            while (stop < 512 && list[8*stop +: 8] != 8'h00) begin
                start = stop;
                while (stop < 512 && list[8*stop +: 8] != 8'h00 && list[8*stop +: 8] != ",")
                    stop = stop + 1;
                length = stop - start;
                if (length > 0) begin
                    for (position = 0; position + length <= 512; position = position + 1) begin
                        equal = 1'b1;
                        for (offset = 0; offset < length; offset = offset + 1)
                            if (name[8*(position+offset) +: 8] != list[8*(start+offset) +: 8])
                                equal = 1'b0;
                        if (equal)
                            list_matches = 1'b1;
                    end
                end
                if (stop < 512 && list[8*stop +: 8] == ",")
                    stop = stop + 1;
            end
        end
    endfunction

    function automatic [WIDTH-1:0] with_fault(input [ADDR_BITS-1:0] word, input [WIDTH-1:0] value);
        begin
            with_fault = value;
            if (fault_here && (fault_all_words || word == fault_word[ADDR_BITS-1:0]))
                with_fault[fault_bit] = fault_value[0];
        end
    endfunction

    // Power-up contents
    // The contents are undefined at power-up, so every word starts random and a read of a word
    // that the design never wrote shows up as a mismatch.
    initial begin
        $sformat(path, "%m");
        fault_list = 0;
        fault_here = 1'b0;
        fault_bit = 0;
        fault_value = 0;
        fault_word = -1;
        if ($value$plusargs("sram_fault=%s", fault_list))
            fault_here = list_matches(fault_list, path);
        if (!$value$plusargs("fault_bit=%d", fault_bit))
            fault_bit = 0;
        if (!$value$plusargs("fault_value=%d", fault_value))
            fault_value = 0;
        if (!$value$plusargs("fault_addr=%d", fault_word))
            fault_word = -1;
        fault_all_words = fault_word < 0;
        if (fault_bit >= WIDTH)
            fault_bit = fault_bit % WIDTH;
        if (fault_here)
            $display("SRAM %0s: bit %0d stuck at %0d", path, fault_bit, fault_value);
        for (index = 0; index < DEPTH; index = index + 1) begin
            noise = {$random, $random};
            memory[index] = with_fault(index[ADDR_BITS-1:0], noise[WIDTH-1:0]);
        end
        noise = {$random, $random};
        a_dout = noise[WIDTH-1:0];
        b_dout = noise[WIDTH-1:0];
        a_time = -1.0;
        b_time = -1.0;
        idle_edges = 0;
    end

    always @(posedge a_clk or posedge b_clk) begin
        if (!any_enable && $realtime >= SETTLE_TIME) begin
            idle_edges = idle_edges + 1;
            if (idle_edges == 1)
                $error("SRAM %0s: clock edge with every enable low", path);
        end
    end

    // Port A
    always @(posedge a_clk) begin
        if (a_men && a_wen) begin
            a_merged = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
            memory[a_addr] <= with_fault(a_addr, a_merged);
            if (a_ren)
                a_dout <= with_fault(a_addr, a_merged);
        end else if (a_men && a_ren) begin
            a_dout <= memory[a_addr];
        end
        a_time = $realtime;
        a_access = {a_functional && a_men && a_ren && !a_wen && a_time >= SETTLE_TIME,
                    a_functional && a_men && a_wen && a_time >= SETTLE_TIME};
        a_word = a_addr;
        if (b_time == a_time && a_word == b_word && (a_access[1] && b_access[0] || a_access[0] && b_access[1]))
            $error("SRAM %0s: one port reads word %0d while the other writes it", path, a_word);
    end

    // Port B
    always @(posedge b_clk) begin
        if (b_men && b_wen) begin
            b_merged = (memory[b_addr] & ~b_bm) | (b_din & b_bm);
            memory[b_addr] <= with_fault(b_addr, b_merged);
            if (b_ren)
                b_dout <= with_fault(b_addr, b_merged);
        end else if (b_men && b_ren) begin
            b_dout <= memory[b_addr];
        end
        b_time = $realtime;
        b_access = {b_functional && b_men && b_ren && !b_wen && b_time >= SETTLE_TIME,
                    b_functional && b_men && b_wen && b_time >= SETTLE_TIME};
        b_word = b_addr;
        if (a_time == b_time && a_word == b_word && (a_access[1] && b_access[0] || a_access[0] && b_access[1]))
            $error("SRAM %0s: one port reads word %0d while the other writes it", path, a_word);
    end

endmodule
