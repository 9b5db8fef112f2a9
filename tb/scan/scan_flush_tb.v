// Scan flush of every chain of the gate-level netlist, with an optional capture between passes

`timescale 1ns/1ps

module scan_flush_tb;

    parameter MAX_LENGTH = 4096;
    localparam CHAINS = 16;

    reg         clk_core = 1'b0;
    reg         clk_rx = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_rx_n = 1'b1;
    reg         rst_ring_n = 1'b1;
    reg         ring_sdi = 1'b0;
    reg         ring_load = 1'b0;
    reg  [1:0]  test_mode = 2'b10;
    reg         scan_en = 1'b1;
    reg  [15:0] rtn_data = 16'd0;
    wire [19:0] pat_addr;
    wire [15:0] pat_data;
    wire [2:0]  pat_strobe;
    wire        pat_clk;
    wire        ring_sdo;
    wire        fail_flag;

    ovada_chip dut (
        .pat_addr   (pat_addr),
        .pat_data   (pat_data),
        .pat_strobe (pat_strobe),
        .pat_clk    (pat_clk),
        .rtn_data   (rtn_data),
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_rx     (clk_rx),
        .rst_rx_n   (rst_rx_n),
        .ring_clk   (ring_clk),
        .rst_ring_n (rst_ring_n),
        .ring_sdi   (ring_sdi),
        .ring_load  (ring_load),
        .ring_sdo   (ring_sdo),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .fail_flag  (fail_flag)
    );

    // Clocks
    // The receive and ring clocks keep running at their own rates and phases. In scan mode the
    // clock muxes must shut them out, and a leak shows up as a corrupted chain.
    always #5 clk_core = ~clk_core;

    initial begin
        #3;
        forever #5 clk_rx = ~clk_rx;
    end

    initial begin
        #7;
        forever #25 ring_clk = ~ring_clk;
    end

    // Chains
    // Length, scan pins and group of every chain come from the chain table as plusargs.
    integer length [0:CHAINS-1];
    integer scan_in [0:CHAINS-1];
    integer scan_out [0:CHAINS-1];
    integer chain_group [0:CHAINS-1];
    integer max_length;
    integer given;
    integer chain;
    reg     capture_pass;

    initial begin
        max_length = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("ERROR: no +length%0d given", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("ERROR: chain %0d length %0d outside 1 to %0d", chain, length[chain], MAX_LENGTH);
                $finish;
            end
            if (!$value$plusargs($sformatf("in%0d=%%d", chain), given)) begin
                $display("ERROR: no +in%0d given", chain);
                $finish;
            end
            scan_in[chain] = given;
            if (!$value$plusargs($sformatf("out%0d=%%d", chain), given)) begin
                $display("ERROR: no +out%0d given", chain);
                $finish;
            end
            scan_out[chain] = given;
            if (!$value$plusargs($sformatf("group%0d=%%d", chain), given)) begin
                $display("ERROR: no +group%0d given", chain);
                $finish;
            end
            chain_group[chain] = given;
            if (scan_in[chain] < 0 || scan_in[chain] > 15 || scan_out[chain] < 0 || scan_out[chain] > 15
                    || chain_group[chain] < 0 || chain_group[chain] > 3) begin
                $display("ERROR: chain %0d pins %0d and %0d or group %0d out of range", chain, scan_in[chain],
                         scan_out[chain], chain_group[chain]);
                $finish;
            end
            if (length[chain] > max_length)
                max_length = length[chain];
        end
        capture_pass = $test$plusargs("capture");
    end

    // Shift stream
    // Each chain gets, at its own shift edges: zeros to flush the power-up state, a single one,
    // zeros, 0011 repeated, then pseudo-random bits, and zeros to unload. Offsets depend on the
    // chain, so a chain that reaches another chain's output is seen, and the single one measures
    // the length. The stream runs twice with a capture between if +capture is given.
    function [31:0] mix(input [31:0] value);
        reg [31:0] h;
        begin
            h = value;
            h = h ^ (h >> 16);
            h = h * 32'h7feb352d;
            h = h ^ (h >> 15);
            h = h * 32'h846ca68b;
            h = h ^ (h >> 16);
            mix = h;
        end
    endfunction

    function integer one_index(input integer c);
        one_index = length[c] + 4 + c;
    endfunction

    function integer pattern_start(input integer c);
        pattern_start = one_index(c) + 1 + length[c] + 4;
    endfunction

    function integer random_start(input integer c);
        random_start = pattern_start(c) + 4 * ((length[c] + 7) / 4);
    endfunction

    function integer stream_end(input integer c);
        stream_end = random_start(c) + length[c] + 16;
    endfunction

    function pass_bit(input integer c, input integer i, input integer salt);
        reg [31:0] h;
        begin
            if (i == one_index(c))
                pass_bit = 1'b1;
            else if (i < pattern_start(c))
                pass_bit = 1'b0;
            else if (i < random_start(c))
                pass_bit = ((i - pattern_start(c) + c) % 4) >= 2;
            else if (i < stream_end(c)) begin
                h = mix(i * 32'd65599 + c * 32'd977 + salt);
                pass_bit = h[7];
            end else
                pass_bit = 1'b0;
        end
    endfunction

    integer pass_rounds;
    integer load_rounds;
    integer capture_round;
    integer total_rounds;

    initial begin
        #1;
        pass_rounds = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (stream_end(chain) + length[chain] > pass_rounds)
                pass_rounds = stream_end(chain) + length[chain];
        load_rounds = max_length + 4;
        capture_round = pass_rounds + load_rounds;
        total_rounds = capture_pass ? capture_round + pass_rounds : pass_rounds;
    end

    function stream_bit(input integer c, input integer round);
        reg [31:0] h;
        begin
            if (round < pass_rounds)
                stream_bit = pass_bit(c, round, 0);
            else if (!capture_pass)
                stream_bit = 1'b0;
            else if (round < capture_round) begin
                h = mix(round * 32'd31 + c * 32'd7919 + 32'h5eed);
                stream_bit = h[11];
            end else
                stream_bit = pass_bit(c, round - capture_round, 32'h1234);
        end
    endfunction

    // Expected chain contents
    // Position 0 is next to the scan input. A bit is known once it has been shifted in; after
    // a capture every position holds a functional value, which must be 0 or 1, and the
    // contents before the capture are kept beside it to count what the capture changed.
    reg [MAX_LENGTH-1:0] model_value [0:CHAINS-1];
    reg [MAX_LENGTH-1:0] model_known [0:CHAINS-1];
    reg [MAX_LENGTH-1:0] model_captured [0:CHAINS-1];
    reg [MAX_LENGTH-1:0] model_before [0:CHAINS-1];

    integer shift_count [0:3];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer off_edge [0:CHAINS-1];
    integer captured_seen [0:CHAINS-1];
    integer captured_unknown [0:CHAINS-1];
    integer captured_changed [0:CHAINS-1];
    integer first_one [0:1];
    integer measured [0:1][0:CHAINS-1];
    integer marker_errors;
    integer pat_clk_in_shift;
    integer pat_clk_in_capture;
    integer shift_edges;
    integer capture_edges;
    integer edge_kind;
    integer group;
    integer tail;
    integer pass;
    integer in_index;
    reg        last_output [0:CHAINS-1];
    reg        expected_bit;

    // pat_clk is low in shift and runs in capture
    always @(posedge pat_clk) begin
        if (edge_kind == 4)
            pat_clk_in_capture = pat_clk_in_capture + 1;
        else if (edge_kind >= 0)
            pat_clk_in_shift = pat_clk_in_shift + 1;
    end

    // Inputs for the coming edge
    // The chains of the group that shifts get their next stream bit. Every other chain gets the
    // complement of its next bit, so a chain that also shifts on a foreign edge takes a wrong bit.
    task drive_inputs;
        integer c;
        reg [31:0] h;
        begin
            for (c = 0; c < CHAINS; c = c + 1) begin
                if (edge_kind == 4) begin
                    h = mix(c * 32'd101 + shift_edges);
                    rtn_data[scan_in[c]] = h[3];
                end else if (chain_group[c] == edge_kind)
                    rtn_data[scan_in[c]] = stream_bit(c, shift_count[chain_group[c]]);
                else
                    rtn_data[scan_in[c]] = ~stream_bit(c, shift_count[chain_group[c]]);
            end
        end
    endtask

    // Model and output check after one edge
    task after_edge;
        integer c;
        integer g;
        begin
            for (c = 0; c < CHAINS; c = c + 1) begin
                g = chain_group[c];
                tail = length[c] - 1;
                if (edge_kind == 4) begin
                    model_before[c] = model_value[c];
                    model_known[c] = {MAX_LENGTH{1'b0}};
                    model_captured[c] = {MAX_LENGTH{1'b1}};
                end else if (edge_kind == g) begin
                    model_value[c] = {model_value[c][MAX_LENGTH-2:0], rtn_data[scan_in[c]]};
                    model_known[c] = {model_known[c][MAX_LENGTH-2:0], 1'b1};
                    model_captured[c] = {model_captured[c][MAX_LENGTH-2:0], 1'b0};
                    model_before[c] = {model_before[c][MAX_LENGTH-2:0], 1'b0};
                end else if (pat_data[scan_out[c]] !== last_output[c]) begin
                    off_edge[c] = off_edge[c] + 1;
                    if (off_edge[c] <= 4)
                        $display("chain %0d output changed at an edge of group %0d, time %0t", c, edge_kind, $time);
                end

                if (edge_kind == 4 || edge_kind == g) begin
                    if (model_known[c][tail]) begin
                        compared[c] = compared[c] + 1;
                        expected_bit = model_value[c][tail];
                        if (pat_data[scan_out[c]] !== expected_bit) begin
                            mismatches[c] = mismatches[c] + 1;
                            if (mismatches[c] <= 4)
                                $display("chain %0d shift %0d: pat_data[%0d] %b, expected %b, time %0t",
                                         c, shift_count[g], scan_out[c], pat_data[scan_out[c]], expected_bit,
                                         $time);
                        end
                    end else if (model_captured[c][tail]) begin
                        captured_seen[c] = captured_seen[c] + 1;
                        if (pat_data[scan_out[c]] !== 1'b0 && pat_data[scan_out[c]] !== 1'b1)
                            captured_unknown[c] = captured_unknown[c] + 1;
                        else if (pat_data[scan_out[c]] !== model_before[c][tail])
                            captured_changed[c] = captured_changed[c] + 1;
                    end
                end

                // Single one at the output
                if (edge_kind == g) begin
                    for (pass = 0; pass < 2; pass = pass + 1) begin
                        in_index = one_index(c) + (pass == 1 ? capture_round : 0);
                        if (measured[pass][c] < 0 && shift_count[g] >= in_index && pat_data[scan_out[c]] === 1'b1
                                && (pass == 1 || shift_count[g] < pass_rounds))
                            measured[pass][c] = shift_count[g] - in_index + 1;
                    end
                end
            end
            for (c = 0; c < CHAINS; c = c + 1)
                last_output[c] = pat_data[scan_out[c]];
            if (edge_kind == 4)
                capture_edges = capture_edges + 1;
            else begin
                shift_edges = shift_edges + 1;
                shift_count[edge_kind] = shift_count[edge_kind] + 1;
            end
        end
    endtask

    // Run
    integer round;
    integer slot;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            model_value[chain] = {MAX_LENGTH{1'b0}};
            model_known[chain] = {MAX_LENGTH{1'b0}};
            model_captured[chain] = {MAX_LENGTH{1'b0}};
            model_before[chain] = {MAX_LENGTH{1'b0}};
            compared[chain] = 0;
            mismatches[chain] = 0;
            off_edge[chain] = 0;
            captured_seen[chain] = 0;
            captured_unknown[chain] = 0;
            captured_changed[chain] = 0;
            measured[0][chain] = -1;
            measured[1][chain] = -1;
        end
        for (group = 0; group < 4; group = group + 1)
            shift_count[group] = 0;
        marker_errors = 0;
        pat_clk_in_shift = 0;
        pat_clk_in_capture = 0;
        shift_edges = 0;
        capture_edges = 0;
        edge_kind = -1;

        // Phase counter cleared by the pin, released between edges
        repeat (4) @(posedge clk_core);
        #5;
        rst_core_n = 1'b1;
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            last_output[chain] = pat_data[scan_out[chain]];

        for (round = 0; round < total_rounds; round = round + 1) begin
            if (capture_pass && round == capture_round) begin
                // Capture at phase 0, then shift again from group 0
                scan_en = 1'b0;
                edge_kind = 4;
                drive_inputs;
                @(posedge clk_core);
                #5;
                after_edge;
                scan_en = 1'b1;
            end
            for (slot = 0; slot < 4; slot = slot + 1) begin
                edge_kind = slot;
                drive_inputs;
                #1;
                // The marker is high while the counter reads 0 or 1
                if (fail_flag !== (slot < 2)) begin
                    marker_errors = marker_errors + 1;
                    if (marker_errors <= 4)
                        $display("fail_flag %b before an edge of group %0d, time %0t", fail_flag, slot, $time);
                end
                @(posedge clk_core);
                #5;
                after_edge;
            end
        end
        edge_kind = -1;

        // Figures for the runner
        $display("ROUNDS pass %0d load %0d total %0d capture %0d", pass_rounds, load_rounds, total_rounds,
                 capture_pass);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("CHAIN %0d group %0d length %0d measured %0d compared %0d mismatches %0d off_edge %0d",
                     chain, chain_group[chain], length[chain], measured[0][chain], compared[chain], mismatches[chain],
                     off_edge[chain]);
        if (capture_pass)
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                $display("CAPTURE %0d measured %0d unloaded %0d unknown %0d changed %0d",
                         chain, measured[1][chain], captured_seen[chain], captured_unknown[chain],
                         captured_changed[chain]);
        $display("EDGES shift %0d capture %0d marker_errors %0d pat_clk_shift %0d pat_clk_capture %0d",
                 shift_edges, capture_edges, marker_errors, pat_clk_in_shift, pat_clk_in_capture);
        $display("DONE");
        $finish;
    end

endmodule
