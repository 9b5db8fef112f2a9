// Self-checking top-level testbench of the Ovada-ALPG chip
// verilator lint_off ZERODLY
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module ovada_tb;

    // Register map
    localparam logic [15:0] REG_ID           = 16'h0000;
    localparam logic [15:0] REG_CTRL         = 16'h0001;
    localparam logic [15:0] REG_STATUS       = 16'h0002;
    localparam logic [15:0] REG_LATENCY      = 16'h0003;
    localparam logic [15:0] REG_CMP_MASK     = 16'h0004;
    localparam logic [15:0] REG_WIN_BASE     = 16'h0005;
    localparam logic [15:0] REG_ROW_THRESH   = 16'h0006;
    localparam logic [15:0] REG_COL_THRESH   = 16'h0007;
    localparam logic [15:0] REG_X_START      = 16'h0008;
    localparam logic [15:0] REG_X_LO         = 16'h0009;
    localparam logic [15:0] REG_X_HI         = 16'h000A;
    localparam logic [15:0] REG_X_STEP       = 16'h000B;
    localparam logic [15:0] REG_Y_START      = 16'h000C;
    localparam logic [15:0] REG_Y_LO         = 16'h000D;
    localparam logic [15:0] REG_Y_HI         = 16'h000E;
    localparam logic [15:0] REG_Y_STEP       = 16'h000F;
    localparam logic [15:0] REG_BITSEL0      = 16'h0010;
    localparam logic [15:0] REG_TOPO_CTRL    = 16'h0014;
    localparam logic [15:0] REG_SEQ_START    = 16'h0015;
    localparam logic [15:0] REG_FAIL_COUNT   = 16'h0016;
    localparam logic [15:0] REG_WIN_MISS     = 16'h0017;
    localparam logic [15:0] REG_FAIL_BITS    = 16'h0018;
    localparam logic [15:0] REG_BIST_RESULT  = 16'h0019;
    localparam logic [15:0] REG_VECTOR_COUNT = 16'h001A;

    localparam logic [15:0] MEM_DESCRIPTOR   = 16'h0200;
    localparam logic [15:0] MEM_X_SCRAMBLE   = 16'h0400;
    localparam logic [15:0] MEM_Y_SCRAMBLE   = 16'h0800;
    localparam logic [15:0] MEM_TOPOLOGY     = 16'h0C00;
    localparam logic [15:0] MEM_BITMAP       = 16'h1000;
    localparam logic [15:0] MEM_ROW_COUNTER  = 16'h2000;
    localparam logic [15:0] MEM_COL_COUNTER  = 16'h2400;

    localparam logic [31:0] CTRL_START = 32'h1;
    localparam logic [31:0] CTRL_STOP  = 32'h2;
    localparam logic [31:0] CTRL_CLEAR = 32'h4;

    localparam logic [31:0] STATUS_RUNNING  = 32'h01;
    localparam logic [31:0] STATUS_CLEARING = 32'h02;
    localparam logic [31:0] STATUS_VALID    = 32'h04;
    localparam logic [31:0] STATUS_STARTED  = 32'h08;
    localparam logic [31:0] STATUS_FIFO_ERROR = 32'h10;
    localparam logic [31:0] STATUS_SELF_TEST_DONE  = 32'h20;
    localparam logic [31:0] STATUS_SELF_TEST_FAIL  = 32'h40;

    localparam logic [1:0] OP_NOP   = 2'b00;
    localparam logic [1:0] OP_WRITE = 2'b01;
    localparam logic [1:0] OP_READ  = 2'b10;

    localparam logic [1:0] ANSWER_NONE    = 2'b00;
    localparam logic [1:0] ANSWER_DONE    = 2'b01;
    localparam logic [1:0] ANSWER_REFUSED = 2'b10;
    localparam logic [1:0] ANSWER_OVERRUN = 2'b11;

    localparam logic [2:0] STROBE_READ  = 3'b101;
    localparam logic [2:0] STROBE_WRITE = 3'b110;

    localparam logic [31:0] ID_UPPER = 32'h0A1F_0000;
    localparam realtime RESET_NS = 400.0;
    localparam int RING_HALF_NS = 25;

    // Chip pins
    logic        clk_core;
    logic        rst_core_n = 1'b0;
    logic        clk_rx;
    logic        rst_rx_n = 1'b0;
    logic        ring_clk;
    logic        rst_ring_n = 1'b0;
    logic        ring_sdi = 1'b0;
    wire         ring_load;
    logic [1:0]  test_mode = 2'b00;
    logic        scan_en = 1'b0;
    wire  [15:0] rtn_data;
    wire  [19:0] pat_addr;
    wire  [15:0] pat_data;
    wire  [2:0]  pat_strobe;
    wire         pat_clk;
    wire         ring_sdo;
    wire         fail_flag;

    ovada_chip dut (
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
        .pat_addr   (pat_addr),
        .pat_data   (pat_data),
        .pat_strobe (pat_strobe),
        .pat_clk    (pat_clk),
        .rtn_data   (rtn_data),
        .fail_flag  (fail_flag)
    );

    // Run control
    string   test_name;
    string   case_directory;
    int      errors = 0;
    int      seed;
    realtime period_ns;
    realtime rx_delay_ns;
    int      round_trip;
    int      delay_depth = 32;
    int      latency = 4;

    function automatic realtime now_ns();
        return $realtime / 1ns;
    endfunction

    function automatic void fail_check(string message);
        errors++;
        if (errors <= 60)
            $display("[%0t] CHECK FAILED: %s", $realtime, message);
        else if (errors == 61)
            $display("[%0t] further failed checks are counted but not printed", $realtime);
    endfunction

    task automatic finish_run();
        $display("%s: %0d failed checks, %0t simulated", test_name, errors, $realtime);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Watchdog
    // Every run is far shorter than this, so reaching it means the design or the bench hung.
    initial begin : watchdog
        #(30ms);
        fail_check("watchdog expired");
        finish_run();
    end

    // Clocks
    // clk_core and ring_clk start with unrelated phases. clk_rx is pat_clk returned by the pin
    // electronics after rx_delay_ns, and rx_clock_on stops it at its low level.
    bit rx_clock_on = 1'b1;

    initial begin : core_clock
        clk_core = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 10.0;
        forever #(period_ns / 2.0 * 1ns) clk_core = ~clk_core;
    end

    initial begin : ring_clock
        ring_clk = 1'b0;
        #(7.3ns);
        forever #(RING_HALF_NS * 1ns) ring_clk = ~ring_clk;
    end

    initial clk_rx = 1'b0;

    always @(pat_clk)
        if (rx_clock_on || !pat_clk)
            clk_rx <= #(rx_delay_ns * 1ns) pat_clk;

    // Pin electronics and DUT
    // Vectors are sampled at the falling edge of pat_clk, halfway through their valid window.
    // A read is answered round_trip pat_clk cycles later, and the word changes at the falling edge
    // of clk_rx so that it is stable around the rising edge at which the chip samples it.
    typedef struct packed {
        longint      cycle;
        logic [2:0]  strobe;
        logic [19:0] address;
        logic [15:0] data;
    } vector_t;

    real         first_vector_ns;
    real         last_vector_ns;
    logic [15:0] dut_memory [int unsigned];
    logic [15:0] dut_xor [int unsigned];
    logic [15:0] global_xor = 16'h0;
    logic [15:0] return_pipe [0:15];
    logic [15:0] returned_word = 16'h0;
    logic [15:0] scan_fill = 16'h0;
    bit          scan_fill_on = 1'b0;
    logic [15:0] compare_mask = 16'h0;

    longint      pat_cycle = 0;
    bit          outputs_checked = 1'b0;
    bit          vectors_expected = 1'b0;
    bit          flags_expected = 1'b0;
    bit          flag_stuck_expected = 1'b0;
    vector_t     vectors_seen [$];
    longint      flag_cycles [$];
    bit          read_fails [longint];
    longint      last_vector_cycle = 0;

    assign rtn_data = scan_fill_on ? scan_fill : returned_word;

    function automatic logic [15:0] dut_answer(logic [19:0] address);
        logic [15:0] word;
        word = dut_memory.exists(address) ? dut_memory[address] : 16'h0000;
        if (dut_xor.exists(address))
            word ^= dut_xor[address];
        return word ^ global_xor;
    endfunction

    always @(negedge pat_clk) begin : pin_electronics
        logic [15:0] answer;
        vector_t     vector;
        pat_cycle++;
        answer = 16'($urandom);
        if (pat_strobe == STROBE_WRITE)
            dut_memory[pat_addr] = pat_data;
        if (pat_strobe == STROBE_READ)
            answer = dut_answer(pat_addr);
        for (int stage = 15; stage > 0; stage--)
            return_pipe[stage] = return_pipe[stage - 1];
        return_pipe[0] = answer;

        if (outputs_checked) begin
            if (pat_strobe == 3'b000) begin
                if (pat_addr != 20'h0 || pat_data != 16'h0)
                    fail_check($sformatf("idle cycle shows address 0x%05h data 0x%04h", pat_addr, pat_data));
            end else if (pat_strobe != STROBE_READ && pat_strobe != STROBE_WRITE) begin
                fail_check($sformatf("illegal strobe %03b", pat_strobe));
            end else if (!vectors_expected) begin
                fail_check($sformatf("vector %03b 0x%05h 0x%04h while no pattern runs",
                                     pat_strobe, pat_addr, pat_data));
            end else begin
                vector.cycle = pat_cycle;
                vector.strobe = pat_strobe;
                vector.address = pat_addr;
                vector.data = pat_data;
                vectors_seen.push_back(vector);
                if (vectors_seen.size() == 1)
                    first_vector_ns = $realtime / 1ns;
                last_vector_ns = $realtime / 1ns;
                last_vector_cycle = pat_cycle;
                if (pat_strobe == STROBE_READ)
                    read_fails[pat_cycle] = ((answer ^ pat_data) & compare_mask) != 16'h0;
            end

            if (fail_flag && !flag_stuck_expected) begin
                if (flags_expected)
                    flag_cycles.push_back(pat_cycle);
                else
                    fail_check("fail_flag raised where no compare may act");
            end
        end
    end

    always @(negedge clk_rx)
        returned_word <= return_pipe[round_trip - 1];

    task automatic clear_dut();
        dut_memory.delete();
        dut_xor.delete();
        global_xor = 16'h0000;
    endtask

    task automatic clear_capture();
        vectors_seen.delete();
        flag_cycles.delete();
        read_fails.delete();
    endtask

    task automatic wait_core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Ring driver
    // The bench drives ring_sdi and ring_load at the falling edge of ring_clk and samples
    // ring_sdo there. A load puts the answer to the request before into the frame, and that
    // answer leaves on ring_sdo over the next 50 edges whether or not a new frame is being
    // shifted in, so the driver samples it at every edge after a load. Answers therefore trail
    // requests by two frames. Each request queues what its answer must be, and the driver
    // judges every answer as soon as its last bit is out.
    localparam int JUDGE_EXACT = 0;
    localparam int JUDGE_ANY = 1;
    localparam int JUDGE_DROPPED = 2;
    localparam int JUDGE_POLL = 3;

    typedef struct {
        int          mode;
        int          tag;
        logic [1:0]  op;
        logic [1:0]  status;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] data_mask;
        string       label;
    } answer_t;

    answer_t     answers [$];
    answer_t     judged_answer;
    logic [49:0] tagged_frames [int];
    int          request_tag = 0;
    longint      ring_loads = 0;
    int          ring_shift_index = 0;

    function automatic answer_t answer_to(int mode, int tag, logic [1:0] op, logic [1:0] status, logic [15:0] address,
                                          logic [31:0] data, logic [31:0] mask, string label);
        answer_t answer;
        answer.mode = mode;
        answer.tag = tag;
        answer.op = op;
        answer.status = status;
        answer.address = address;
        answer.data = data;
        answer.data_mask = mask;
        answer.label = label;
        return answer;
    endfunction

    // A request dropped by a reset may come back done, refused or as no request, never as overrun.
    // +ring_trace prints every load and answer.
    function automatic void judge_answer(answer_t answer, logic [49:0] frame);
        string what;
        what = $sformatf("ring %s of 0x%04h (%s)", answer.op == OP_WRITE ? "write" : answer.op == OP_READ ? "read" : "frame",
                         answer.address, answer.label);
        if (answer.tag != 0)
            tagged_frames[answer.tag] = frame;
        if (answer.mode == JUDGE_ANY)
            return;
        if (answer.mode == JUDGE_DROPPED) begin
            if (frame[49:48] == ANSWER_OVERRUN)
                fail_check({what, " answered overrun"});
            return;
        end
        if (frame[49:48] != answer.status) begin
            fail_check($sformatf("%s answered status %0d, expected %0d (frame 0x%013h)", what, frame[49:48],
                                 answer.status, frame));
            return;
        end
        if (answer.status != ANSWER_NONE && frame[47:32] != answer.address)
            fail_check($sformatf("%s answered for address 0x%04h", what, frame[47:32]));
        if ((frame[31:0] & answer.data_mask) != (answer.data & answer.data_mask))
            fail_check($sformatf("%s gave 0x%08h, expected 0x%08h under mask 0x%08h", what, frame[31:0], answer.data,
                                 answer.data_mask));
    endfunction

    // Frame driver
    // One process shifts every frame and judges every answer, so that the many register accesses
    // of the tests stay small calls. A raw frame of fewer than 50 bits leaves the answer queue to
    // its caller and hands it the part of the answer that came out before its load.
    logic [49:0] frame_bits = '0;
    logic [49:0] frame_seen = '0;
    logic [49:0] answer_bits = '0;
    int          answer_taken = 50;
    int          frame_shifts = 50;
    int          frame_position = 0;
    bit          frame_raw = 1'b0;
    bit          frame_requested = 1'b0;
    bit          frame_load = 1'b0;
    bit          extra_load = 1'b0;
    bit          answers_restart = 1'b0;
    bit          ring_trace = 1'b0;
    answer_t     frame_answer;

    assign ring_load = frame_load | extra_load;

    initial begin : frame_driver
        @(negedge ring_clk);
        forever begin
            frame_load = 1'b0;
            if (answers_restart) begin
                answer_taken = 0;
                answer_bits = '0;
                answers_restart = 1'b0;
            end
            if (frame_requested && frame_position == frame_shifts) begin
                ring_shift_index = frame_shifts;
                frame_load = 1'b1;
                ring_sdi = 1'b0;
                @(posedge ring_clk);
                ring_loads++;
                ring_shift_index = -1;
                if (ring_trace)
                    $display("[%0t] ring load 0x%013h", $realtime, frame_bits);
                if (frame_raw)
                    frame_seen = answer_bits;
                else
                    answers.push_back(frame_answer);
                answer_taken = 0;
                answer_bits = '0;
                frame_position = 0;
                frame_requested = 1'b0;
            end else begin
                if (answer_taken < 50) begin
                    answer_bits[49 - answer_taken] = ring_sdo;
                    answer_taken++;
                    if (answer_taken == 50) begin
                        if (answers.size() > 0)
                            judged_answer = answers.pop_front();
                        else
                            judged_answer = answer_to(JUDGE_EXACT, 0, OP_NOP, ANSWER_NONE, 16'h0, 32'h0, '1, "idle");
                        judge_answer(judged_answer, answer_bits);
                        if (ring_trace)
                            $display("[%0t] ring answer 0x%013h to 0x%04h (%s)", $realtime, answer_bits,
                                     judged_answer.address, judged_answer.label);
                    end
                end
                if (frame_requested) begin
                    ring_shift_index = frame_position;
                    ring_sdi = frame_bits[frame_shifts - 1 - frame_position];
                    frame_position++;
                end else
                    ring_sdi = 1'b0;
            end
            @(negedge ring_clk);
        end
    end

    // After a ring reset the frame is cleared, and the first load answers no request
    task automatic ring_answers_reset();
        answers.delete();
        answers.push_back(answer_to(JUDGE_EXACT, 0, OP_NOP, ANSWER_NONE, 16'h0, 32'h0, '1, "frame after ring reset"));
        answers.push_back(answer_to(JUDGE_EXACT, 0, OP_NOP, ANSWER_NONE, 16'h0, 32'h0, '1, "first load after ring reset"));
        answers_restart = 1'b1;
        @(negedge ring_clk);
    endtask

    task automatic ring_frame(input logic [49:0] bits, input int shifts, output logic [49:0] seen);
        frame_bits = bits;
        frame_shifts = shifts;
        frame_raw = 1'b1;
        frame_requested = 1'b1;
        wait (!frame_requested);
        seen = frame_seen;
    endtask

    task automatic ring_request(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                input int mode, input logic [1:0] status, input logic [31:0] value,
                                input logic [31:0] mask, input string label);
        frame_bits = {op, address, data};
        frame_shifts = 50;
        frame_raw = 1'b0;
        frame_answer = answer_to(mode, request_tag, op, status, address, value, mask, label);
        frame_requested = 1'b1;
        wait (!frame_requested);
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data, string label = "");
        if (address == REG_CMP_MASK)
            compare_mask = data[15:0];
        ring_request(OP_WRITE, address, data, JUDGE_EXACT, ANSWER_DONE, 32'h0, '1, label);
    endtask

    task automatic reg_write_refused(logic [15:0] address, logic [31:0] data, string label);
        ring_request(OP_WRITE, address, data, JUDGE_EXACT, ANSWER_REFUSED, 32'h0, '1, label);
    endtask

    task automatic reg_check(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string label);
        ring_request(OP_READ, address, 32'h0, JUDGE_EXACT, ANSWER_DONE, value, mask, label);
    endtask

    task automatic reg_read_refused(logic [15:0] address, string label);
        ring_request(OP_READ, address, 32'h0, JUDGE_EXACT, ANSWER_REFUSED, 32'h0, '1, label);
    endtask

    task automatic ring_nop();
        ring_request(OP_NOP, 16'h0, 32'h0, JUDGE_EXACT, ANSWER_NONE, 32'h0, '1, "no operation");
    endtask

    task automatic ring_flush();
        ring_nop();
        ring_nop();
    endtask

    // A read whose answer the caller needs: the answer is tagged and collected two frames later
    int read_serial = 0;

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input string label = "");
        int tag;
        read_serial++;
        tag = -read_serial;
        request_tag = tag;
        ring_request(OP_READ, address, 32'h0, JUDGE_EXACT, ANSWER_DONE, 32'h0, 32'h0, label);
        request_tag = 0;
        ring_flush();
        data = tagged_frames.exists(tag) ? tagged_frames[tag][31:0] : 32'h0;
        tagged_frames.delete(tag);
    endtask

    // Poll STATUS until (STATUS & mask) == value, one read per frame. Only answers to this call's
    // own polls count.
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int frames,
                               input string what);
        int          tag;
        logic [31:0] status;
        read_serial++;
        tag = -read_serial;
        status = 32'h0;
        for (int n = 0; n < frames + 2; n++) begin
            request_tag = tag;
            ring_request(OP_READ, REG_STATUS, 32'h0, JUDGE_POLL, ANSWER_DONE, 32'h0, 32'h0, what);
            request_tag = 0;
            if (tagged_frames.exists(tag)) begin
                if (tagged_frames[tag][49:48] == ANSWER_DONE) begin
                    status = tagged_frames[tag][31:0];
                    if ((status & mask) == value) begin
                        tagged_frames.delete(tag);
                        return;
                    end
                end
                tagged_frames.delete(tag);
            end
        end
        fail_check($sformatf("STATUS never showed %s (last 0x%02h)", what, status));
    endtask

    // Case files
    // A case is read whole before it runs. Every file ends with an all-ones sentinel word.
    localparam int MAX_PROG   = 4096;
    localparam int MAX_DUT    = 4096;
    localparam int MAX_VECTOR = 65536;
    localparam int MAX_CHECK  = 4096;

    logic [51:0] prog_words   [0:MAX_PROG-1];
    logic [35:0] dut_words    [0:MAX_DUT-1];
    logic [39:0] vector_words [0:MAX_VECTOR-1];
    logic [47:0] check_words  [0:MAX_CHECK-1];
    int          prog_count;
    int          dut_count;
    int          vector_count;
    int          check_count;
    string       loaded_case;

    function automatic bit readable(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(string name);
        string stem;
        stem = {case_directory, "/", name};
        loaded_case = name;
        foreach (prog_words[k])   prog_words[k] = '1;
        foreach (dut_words[k])    dut_words[k] = '1;
        foreach (vector_words[k]) vector_words[k] = '1;
        foreach (check_words[k])  check_words[k] = '1;
        prog_count = 0;
        dut_count = 0;
        vector_count = 0;
        check_count = 0;
        if (!readable({stem, ".prog"}) || !readable({stem, ".dut"}) || !readable({stem, ".vec"})
            || !readable({stem, ".chk"})) begin
            fail_check($sformatf("case %s is missing a file in %s", name, case_directory));
            return;
        end
        $readmemh({stem, ".prog"}, prog_words);
        $readmemh({stem, ".dut"}, dut_words);
        $readmemh({stem, ".vec"}, vector_words);
        $readmemh({stem, ".chk"}, check_words);
        while (prog_count < MAX_PROG && prog_words[prog_count] != '1)
            prog_count++;
        while (dut_count < MAX_DUT && dut_words[dut_count] != '1)
            dut_count++;
        while (vector_count < MAX_VECTOR && vector_words[vector_count] != '1)
            vector_count++;
        while (check_count < MAX_CHECK && check_words[check_count] != '1)
            check_count++;
        if (prog_count == MAX_PROG || dut_count == MAX_DUT || vector_count == MAX_VECTOR
            || check_count == MAX_CHECK || dut_count == 0)
            fail_check($sformatf("case %s has no sentinel or exceeds the bench's arrays", name));
    endtask

    task automatic load_dut();
        clear_dut();
        global_xor = dut_words[0][15:0];
        for (int k = 1; k < dut_count; k++)
            dut_xor[dut_words[k][35:16]] = dut_words[k][15:0];
    endtask

    task automatic send_prog();
        for (int k = 0; k < prog_count; k++) begin
            logic [1:0]  op;
            logic [15:0] address;
            logic [31:0] data;
            op = prog_words[k][49:48];
            address = prog_words[k][47:32];
            data = prog_words[k][31:0];
            if (address == REG_LATENCY || address == REG_CTRL || op != OP_WRITE) begin
                fail_check($sformatf("case %s frame %0d is not a table or register write", loaded_case, k));
                continue;
            end
            if (address == REG_CMP_MASK)
                compare_mask = data[15:0];
            ring_request(op, address, data, JUDGE_EXACT, ANSWER_DONE, 32'h0, '1, loaded_case);
        end
    endtask

    // Pattern start and end
    // Vectors and flags are taken from the frame that carries the start command until
    // STATUS.running falls.
    task automatic start_pattern(bit compares_act);
        clear_capture();
        vectors_expected = 1'b1;
        flags_expected = compares_act;
        reg_write(REG_CTRL, CTRL_START, "start");
    endtask

    task automatic finish_pattern(int cycles_allowed);
        wait_status(STATUS_RUNNING, 32'h0, cycles_allowed / (51 * 5) + 8, "pattern ended");
        vectors_expected = 1'b0;
        flags_expected = 1'b0;
    endtask

    task automatic clear_map();
        reg_write(REG_CTRL, CTRL_CLEAR, "clear map");
        wait_status(STATUS_CLEARING, 32'h0, 12, "clear map done");
    endtask

    // Vectors against the case's .vec, in order and in consecutive cycles
    function automatic void check_vectors(string label);
        int shown;
        shown = 0;
        if (vectors_seen.size() != vector_count)
            fail_check($sformatf("%s issued %0d vectors, expected %0d", label, vectors_seen.size(), vector_count));
        for (int k = 0; k < vectors_seen.size() && k < vector_count; k++) begin
            vector_t vector;
            vector = vectors_seen[k];
            if ({1'b0, vector.strobe, vector.address, vector.data} != vector_words[k] && shown < 4) begin
                fail_check($sformatf("%s vector %0d is %03b 0x%05h 0x%04h, expected 0x%010h", label, k,
                                     vector.strobe, vector.address, vector.data, vector_words[k]));
                shown++;
            end
            if (vector.cycle != vectors_seen[0].cycle + k && shown < 4) begin
                fail_check($sformatf("%s vector %0d left %0d cycles after the first", label, k,
                                     vector.cycle - vectors_seen[0].cycle));
                shown++;
            end
        end
    endfunction

    // Every fail_flag cycle must follow a read whose returned word fails under CMP_MASK, at a
    // fixed distance L + D with D of three to five cycles. The bench looks for a D that explains
    // all flags of the case, preferring one inside that range, because a pattern that reads every
    // other cycle is explained by two distances.
    int flag_distance = 3;

    function automatic void check_flag_timing(string label);
        int chosen;
        if (flag_cycles.size() == 0)
            return;
        chosen = -1;
        for (int distance = 1; distance <= 10; distance++) begin
            bit explained;
            explained = 1'b1;
            foreach (flag_cycles[k]) begin
                longint source;
                source = flag_cycles[k] - latency - distance;
                if (!read_fails.exists(source) || !read_fails[source])
                    explained = 1'b0;
            end
            if (explained && (chosen < 0 || (distance >= 3 && distance <= 5 && (chosen < 3 || chosen > 5))))
                chosen = distance;
        end
        if (chosen < 0) begin
            fail_check($sformatf("%s: fail_flag cycles match no failing read at any distance", label));
            return;
        end
        if (chosen < 3 || chosen > 5)
            fail_check($sformatf("%s: fail_flag comes %0d cycles after the FIFO word, outside 3 to 5",
                                 label, chosen));
        flag_distance = chosen;
    endfunction

    // Case readback, with must-repair flags recomputed when the bench overrides the thresholds.
    // A flag that the case preloads stays set, and a counter that no fail moved keeps its flag.
    logic [31:0] preload_words [logic [15:0]];

    task automatic check_results(int row_threshold, int column_threshold);
        for (int k = 0; k < check_count; k++) begin
            logic [15:0] address;
            logic [31:0] value;
            logic [31:0] preload;
            address = check_words[k][47:32];
            value = check_words[k][31:0];
            preload = preload_words.exists(address) ? preload_words[address] : 32'h0;
            if (row_threshold >= 0 && address >= MEM_ROW_COUNTER && address < MEM_COL_COUNTER)
                value[16] = preload[16] | (value[15:0] != preload[15:0] && int'(value[15:0]) > row_threshold);
            if (column_threshold >= 0 && address >= MEM_COL_COUNTER && address < MEM_COL_COUNTER + 16'h200) begin
                value[15] = preload[15] | (value[14:0] != preload[14:0] && int'(value[14:0]) > column_threshold);
                value[31] = preload[31] | (value[30:16] != preload[30:16] && int'(value[30:16]) > column_threshold);
            end
            reg_check(address, value, 32'hFFFF_FFFF, $sformatf("%s result", loaded_case));
        end
        ring_flush();
    endtask

    // Table read-back
    // Every table word that the case wrote must read back as written, also once the fail map
    // holds data, so that no other memory answers for a table address.
    task automatic check_tables_read_back(string label);
        for (int k = 0; k < prog_count; k++) begin
            logic [15:0] address;
            logic [31:0] data;
            address = prog_words[k][47:32];
            data = prog_words[k][31:0];
            if (address >= 16'h0200 && address < 16'h0400)
                reg_check(address, data, 32'hFFFF_FFFF, label);
            else if (address >= 16'h0400 && address < 16'h1000)
                reg_check(address, data, 32'h0000_FFFF, label);
        end
        ring_flush();
    endtask

    task automatic run_loaded_case(int row_threshold = -1, int column_threshold = -1);
        logic [31:0] fail_count;
        string       label;
        label = loaded_case;
        load_dut();
        clear_map();
        send_prog();
        if (row_threshold >= 0)
            reg_write(REG_ROW_THRESH, row_threshold, "row threshold");
        if (column_threshold >= 0)
            reg_write(REG_COL_THRESH, column_threshold, "column threshold");
        start_pattern(1'b1);
        finish_pattern(vector_count + 200);
        check_vectors(label);
        check_flag_timing(label);
        check_results(row_threshold, column_threshold);
        reg_read(REG_FAIL_COUNT, fail_count, "fail count");
        if (fail_count != flag_cycles.size())
            fail_check($sformatf("%s: FAIL_COUNT %0d but fail_flag rose in %0d cycles", label, fail_count,
                                 flag_cycles.size()));
        $display("[%0t] case %s: %0d vectors, %0d fails", $realtime, label, vectors_seen.size(),
                 flag_cycles.size());
    endtask

    task automatic run_case(string name);
        load_case(name);
        run_loaded_case();
    endtask

    // Calibration of L
    // As the interface specification describes: the map is cleared, and the calibrate case runs
    // once for every legal L, exactly one of which may pass. The bench reads FAIL_COUNT after
    // every run and takes the difference, so each run costs three frames. The read is loaded a
    // whole frame after the start, long after the 32 vectors have retired.
    localparam int CALIBRATION_TAG = 1000;

    int fails_by_latency [int];

    task automatic wait_receive_started();
        wait_status(STATUS_STARTED, STATUS_STARTED, 10, "receive started");
    endtask

    task automatic calibrate();
        int     passing;
        int     flags_by_latency [int];
        longint previous;
        wait_receive_started();
        load_case("calibrate");
        load_dut();
        clear_map();
        send_prog();
        vectors_expected = 1'b1;
        flags_expected = 1'b1;
        for (int candidate = 4; candidate < delay_depth; candidate++) begin
            reg_write(REG_LATENCY, candidate, "calibration");
            clear_capture();
            reg_write(REG_CTRL, CTRL_START, "calibration start");
            request_tag = CALIBRATION_TAG + candidate;
            ring_request(OP_READ, REG_FAIL_COUNT, 32'h0, JUDGE_EXACT, ANSWER_DONE, 32'h0, 32'h0, "calibration");
            request_tag = 0;
            check_vectors($sformatf("calibrate L=%0d", candidate));
            flags_by_latency[candidate] = flag_cycles.size();
        end
        reg_check(REG_STATUS, 32'h0, STATUS_RUNNING | STATUS_CLEARING, "after the calibration runs");
        ring_flush();
        vectors_expected = 1'b0;
        flags_expected = 1'b0;

        passing = 0;
        previous = 0;
        fails_by_latency.delete();
        for (int candidate = 4; candidate < delay_depth; candidate++) begin
            longint count;
            count = tagged_frames.exists(CALIBRATION_TAG + candidate) ? tagged_frames[CALIBRATION_TAG + candidate][31:0] : 0;
            fails_by_latency[candidate] = int'(count - previous);
            previous = count;
            if (fails_by_latency[candidate] != flags_by_latency[candidate])
                fail_check($sformatf("calibration L=%0d: FAIL_COUNT grew by %0d but fail_flag rose in %0d cycles",
                                     candidate, fails_by_latency[candidate], flags_by_latency[candidate]));
            if (fails_by_latency[candidate] == 0) begin
                latency = candidate;
                passing++;
            end
            tagged_frames.delete(CALIBRATION_TAG + candidate);
        end
        if (passing != 1) begin
            fail_check($sformatf("calibration found %0d latencies without fails", passing));
            latency = 4;
        end
        reg_write(REG_LATENCY, latency, "calibrated");
        reg_check(REG_STATUS, STATUS_VALID | STATUS_STARTED, STATUS_VALID | STATUS_STARTED | STATUS_FIFO_ERROR,
                  "receive valid after LATENCY");
        ring_flush();
        $display("[%0t] calibrated L = %0d", $realtime, latency);
    endtask

    // Bench patterns
    // Two small patterns that the bench writes itself, at one address with the default
    // registers: a write and a read once (pair), or 256 x 256 times through two nested loops of
    // one element (loop). Both need only one word of each table.
    localparam logic [15:0] BENCH_X_WORD = 16'h8155;
    localparam logic [15:0] BENCH_Y_WORD = 16'h42AA;
    localparam logic [19:0] BENCH_ADDRESS = {BENCH_X_WORD[9:0], BENCH_Y_WORD[9:0]};
    localparam logic [15:0] BENCH_DATA = 16'hC3A5;
    localparam int LOOP_VECTORS = 2 * 256 * 256;

    function automatic logic [63:0] descriptor(int operations, logic [7:0] op_bits, int mode, bit compare,
                                               bit last, bit loop0, int loop0_count, bit loop1, int loop1_count);
        logic [63:0] word;
        word = '0;
        word[1:0] = 2'(operations - 1);
        word[9:2] = op_bits;
        word[12:11] = 2'(mode);
        word[14] = compare;
        word[15] = last;
        word[16] = loop0;
        word[17] = loop0;
        word[25:18] = 8'(loop0_count);
        word[26] = loop1;
        word[27] = loop1;
        word[35:28] = 8'(loop1_count);
        return word;
    endfunction

    function automatic logic [31:0] identity_bitsel(int register);
        logic [31:0] value;
        value = '0;
        for (int slot = 0; slot < 6; slot++) begin
            int bit_index;
            bit_index = 6 * register + slot;
            if (bit_index < 20)
                value[5 * slot +: 5] = 5'(bit_index < 10 ? 16 + bit_index : bit_index - 10);
        end
        return value;
    endfunction

    // Write then read, hold mode (1)
    localparam logic [7:0] OPS_WRITE_READ = 8'b0000_0001;

    task automatic program_bench_tables();
        reg_write(MEM_X_SCRAMBLE, BENCH_X_WORD, "bench X table");
        reg_write(MEM_Y_SCRAMBLE, BENCH_Y_WORD, "bench Y table");
        reg_write(MEM_TOPOLOGY + 16'(BENCH_ADDRESS[9:0]), BENCH_DATA, "bench topology");
    endtask

    task automatic program_bench_descriptor(bit looped);
        logic [63:0] word;
        word = descriptor(2, OPS_WRITE_READ, 1, 1'b1, 1'b1, looped, 255, looped, 255);
        reg_write(MEM_DESCRIPTOR, word[31:0], "bench descriptor low");
        reg_write(MEM_DESCRIPTOR + 16'h1, word[63:32], "bench descriptor high");
    endtask

    // Registers that the bench patterns use, all at their reset values except the compare mask
    task automatic program_bench_registers();
        reg_write(REG_CMP_MASK, 32'hFFFF, "bench");
        reg_write(REG_WIN_BASE, BENCH_ADDRESS[19:17], "bench");
        reg_write(REG_ROW_THRESH, 32'hFFFF, "bench");
        reg_write(REG_COL_THRESH, 32'h7FFF, "bench");
        for (int k = 0; k < 8; k++)
            reg_write(REG_X_START + 16'(k), 32'h0, "bench");
        for (int k = 0; k < 4; k++)
            reg_write(REG_BITSEL0 + 16'(k), identity_bitsel(k), "bench");
        reg_write(REG_TOPO_CTRL, 32'h0, "bench");
        reg_write(REG_SEQ_START, 32'h0, "bench");
    endtask

    function automatic logic [31:0] bench_register_value(logic [15:0] address);
        case (address)
            REG_CMP_MASK:   return 32'hFFFF;
            REG_WIN_BASE:   return 32'(BENCH_ADDRESS[19:17]);
            REG_ROW_THRESH: return 32'hFFFF;
            REG_COL_THRESH: return 32'h7FFF;
            REG_TOPO_CTRL:  return 32'h0;
            REG_SEQ_START:  return 32'h0;
            default:
                if (address >= REG_BITSEL0 && address < REG_BITSEL0 + 16'h4)
                    return identity_bitsel(int'(address - REG_BITSEL0));
                else
                    return 32'h0;
        endcase
    endfunction

    task automatic check_bench_registers(string label);
        for (logic [15:0] address = REG_CMP_MASK; address <= REG_SEQ_START; address++)
            reg_check(address, bench_register_value(address), '1, label);
    endtask

    // Every read of the bench address fails in bit 0
    task automatic bench_dut(bit failing);
        clear_dut();
        if (failing)
            dut_xor[BENCH_ADDRESS] = 16'h0001;
    endtask

    function automatic void check_bench_vectors(string label, int expected);
        int shown;
        shown = 0;
        if (expected >= 0 && vectors_seen.size() != expected)
            fail_check($sformatf("%s issued %0d vectors, expected %0d", label, vectors_seen.size(), expected));
        if (vectors_seen.size() == 0) begin
            if (expected != 0)
                fail_check($sformatf("%s issued no vector", label));
            return;
        end
        for (int k = 0; k < vectors_seen.size() && shown < 4; k++) begin
            vector_t vector;
            vector = vectors_seen[k];
            if (vector.strobe != (k % 2 == 0 ? STROBE_WRITE : STROBE_READ) || vector.address != BENCH_ADDRESS
                || vector.data != BENCH_DATA) begin
                fail_check($sformatf("%s vector %0d is %03b 0x%05h 0x%04h", label, k, vector.strobe,
                                     vector.address, vector.data));
                shown++;
            end
            if (vector.cycle != vectors_seen[0].cycle + k) begin
                fail_check($sformatf("%s vector %0d left %0d cycles after the first", label, k,
                                     vector.cycle - vectors_seen[0].cycle));
                shown++;
            end
        end
    endfunction

    task automatic wait_vectors(int count);
        while (vectors_seen.size() < count)
            @(negedge pat_clk);
    endtask

    // Resets
    int     rx_edges = 0;
    longint pat_clk_rises = 0;

    always @(posedge clk_rx) rx_edges++;
    always @(posedge pat_clk) pat_clk_rises++;

    task automatic wait_rx_edges(int count);
        int first;
        first = rx_edges;
        for (int k = 0; k < 8 * count && rx_edges - first < count; k++)
            @(posedge clk_core);
        if (rx_edges - first < count)
            fail_check("clk_rx does not run");
    endtask

    // The receive side needs its clock while in reset, and clk_rx only runs while pat_clk does,
    // so rst_rx_n is released after 400 ns of running clk_rx.
    task automatic release_rx_reset();
        wait_rx_edges(int'(RESET_NS / period_ns) + 1);
        rst_rx_n = 1'b1;
    endtask

    task automatic power_up(logic [1:0] mode, bit shift);
        outputs_checked = 1'b0;
        vectors_expected = 1'b0;
        flags_expected = 1'b0;
        flag_stuck_expected = 1'b0;
        test_mode = mode;
        scan_en = shift;
        rst_core_n = 1'b0;
        rst_rx_n = 1'b0;
        rst_ring_n = 1'b0;
        ring_sdi = 1'b0;
        compare_mask = 16'h0;
        #(RESET_NS * 1ns);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        if (mode == 2'b10)
            return;
        ring_answers_reset();
        wait_core_cycles(4);
        outputs_checked = 1'b1;
        release_rx_reset();
    endtask

    task automatic read_identity();
        logic [31:0] id;
        reg_read(REG_ID, id, "ID");
        if (id[31:8] != ID_UPPER[31:8])
            fail_check($sformatf("ID reads 0x%08h", id));
        delay_depth = int'(id[7:0]);
        if (delay_depth < 16 || delay_depth > 48) begin
            fail_check($sformatf("ID gives DELAY_DEPTH %0d, outside 16 to 48", delay_depth));
            delay_depth = 32;
        end
    endtask

    // Registers after a core reset
    task automatic check_reset_values(string label);
        reg_check(REG_STATUS, 32'h0, ~STATUS_STARTED, {label, " STATUS"});
        reg_check(REG_CTRL, 32'h0, '1, {label, " CTRL"});
        for (logic [15:0] address = REG_LATENCY; address <= REG_VECTOR_COUNT; address++) begin
            logic [31:0] value;
            value = 32'h0;
            if (address >= REG_BITSEL0 && address < REG_BITSEL0 + 16'h4)
                value = identity_bitsel(int'(address - REG_BITSEL0));
            reg_check(address, value, '1, $sformatf("%s reset value", label));
        end
        compare_mask = 16'h0;
    endtask

    // Tests

    task automatic test_workload();
        longint first_cycle;
        longint last_cycle;
        int     longest;
        int     run_start;
        int     best_start;
        int     updates;
        real    vectors_per_cycle;
        real    updates_per_cycle;
        power_up(2'b00, 1'b0);
        read_identity();
        calibrate();
        run_case("workload");
        check_tables_read_back("workload tables after the fail map filled");

        // Table and register writes must leave the fail map as the pattern left it.
        send_prog();
        check_results(-1, -1);

        // Throughput over the span of the pattern
        vectors_per_cycle = 0.0;
        if (vectors_seen.size() > 0) begin
            first_cycle = vectors_seen[0].cycle;
            last_cycle = vectors_seen[vectors_seen.size() - 1].cycle;
            vectors_per_cycle = real'(vectors_seen.size()) / real'(last_cycle - first_cycle + 1);
        end

        // Fail-map updates over the longest run of failing reads in consecutive cycles
        longest = 0;
        best_start = 0;
        run_start = -1;
        for (int k = 0; k <= vectors_seen.size(); k++) begin
            bit failing;
            failing = k < vectors_seen.size() && vectors_seen[k].strobe == STROBE_READ
                      && read_fails[vectors_seen[k].cycle]
                      && (run_start < 0 || vectors_seen[k].cycle == vectors_seen[k - 1].cycle + 1);
            if (failing && run_start < 0)
                run_start = k;
            if (!failing && run_start >= 0) begin
                if (k - run_start > longest) begin
                    longest = k - run_start;
                    best_start = run_start;
                end
                run_start = (k < vectors_seen.size() && vectors_seen[k].strobe == STROBE_READ
                             && read_fails[vectors_seen[k].cycle]) ? k : -1;
            end
        end
        updates = 0;
        if (longest > 0) begin
            longint window_first;
            longint window_last;
            window_first = vectors_seen[best_start].cycle + latency + flag_distance;
            window_last = window_first + longest - 1;
            foreach (flag_cycles[k])
                if (flag_cycles[k] >= window_first && flag_cycles[k] <= window_last)
                    updates++;
        end
        updates_per_cycle = longest > 0 ? real'(updates) / real'(longest) : 0.0;
        if (longest < 256)
            fail_check($sformatf("workload has only %0d failing reads in a row", longest));
        $display("workload: %0d vectors in %0d cycles, %0d updates over %0d failing reads",
                 vectors_seen.size(), vectors_seen.size() > 0 ? last_cycle - first_cycle + 1 : 0, updates, longest);
        $display("FIGURE vectors_per_cycle %0.4f", vectors_per_cycle);
        $display("FIGURE updates_per_cycle %0.4f", updates_per_cycle);

        // Power window: the march from its first vector to its last fail-map update
        $display("FIGURE power_start_ns %0.1f", first_vector_ns);
        $display("FIGURE power_end_ns %0.1f", last_vector_ns + 10.0 * (latency + flag_distance + 2));
    endtask

    task automatic test_patterns();
        power_up(2'b00, 1'b0);
        read_identity();
        calibrate();
        run_case("march_c");
        run_case("march_fail");
        run_case("loops_short");
        run_case("loop_replay");
        run_case("address_modes");
        run_case("scramble");
        run_case("topology");
    endtask

    // Clear map: status while it runs, refusals, and an all-zero map afterwards
    task automatic check_clear_map();
        reg_write(REG_CTRL, CTRL_CLEAR, "clear map");
        reg_check(REG_STATUS, STATUS_CLEARING, STATUS_CLEARING | STATUS_RUNNING, "while clearing");
        reg_write_refused(REG_CTRL, CTRL_CLEAR, "clear map while clearing");
        reg_write_refused(REG_CTRL, CTRL_START, "start while clearing");
        wait_status(STATUS_CLEARING, 32'h0, 12, "clear map done");
        reg_write(REG_CTRL, CTRL_CLEAR, "second clear map");
        reg_read_refused(MEM_BITMAP + 16'h20, "map read while clearing");
        reg_write_refused(MEM_ROW_COUNTER, 32'h1, "counter write while clearing");
        wait_status(STATUS_CLEARING, 32'h0, 12, "second clear map done");
        for (int k = 0; k < check_count; k++)
            if (check_words[k][47:32] >= MEM_BITMAP)
                reg_check(check_words[k][47:32], 32'h0, '1, "cleared map word");
        for (int k = 0; k < 24; k++) begin
            reg_check(MEM_BITMAP + 16'($urandom_range(0, 4095)), 32'h0, '1, "cleared bitmap");
            reg_check(MEM_ROW_COUNTER + 16'($urandom_range(0, 1023)), 32'h0, '1, "cleared row counter");
            reg_check(MEM_COL_COUNTER + 16'($urandom_range(0, 511)), 32'h0, '1, "cleared column counter");
        end
        reg_check(REG_FAIL_COUNT, 32'h0, '1, "FAIL_COUNT after clear map");
        reg_check(REG_WIN_MISS, 32'h0, '1, "WIN_MISS after clear map");
        reg_check(REG_FAIL_BITS, 32'h0, '1, "FAIL_BITS after clear map");
        reg_check(REG_VECTOR_COUNT, vector_count, '1, "VECTOR_COUNT kept by clear map");
        ring_flush();
    endtask

    task automatic test_failmap();
        power_up(2'b00, 1'b0);
        read_identity();
        calibrate();
        run_case("failmap_forward");
        run_case("window");
        check_clear_map();

        // Thresholds against the counts of failmap_forward: flags are recomputed per counter
        load_case("failmap_forward");
        threshold_preloads();
        run_loaded_case(3, 3);
        run_loaded_case(1, 4);
    endtask


    task automatic threshold_preloads();
        preload_words.delete();
        for (int k = 0; k < prog_count; k++)
            if (prog_words[k][47:32] >= MEM_ROW_COUNTER && prog_words[k][47:32] < MEM_COL_COUNTER + 16'h200)
                preload_words[prog_words[k][47:32]] = prog_words[k][31:0];
    endtask

    // Register access and refusals
    typedef struct {
        logic [15:0] address;
        logic [31:0] mask;
    } register_t;

    task automatic check_read_write_registers();
        register_t registers [$];
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0};
        logic [31:0] topology_patterns [4] = '{32'h5A, 32'hA5, 32'hFA, 32'h0};
        registers.push_back('{REG_CMP_MASK, 32'hFFFF});
        registers.push_back('{REG_WIN_BASE, 32'h7});
        registers.push_back('{REG_ROW_THRESH, 32'hFFFF});
        registers.push_back('{REG_COL_THRESH, 32'h7FFF});
        for (int k = 0; k < 8; k++)
            registers.push_back('{REG_X_START + 16'(k), 32'h3FF});
        for (int k = 0; k < 3; k++)
            registers.push_back('{REG_BITSEL0 + 16'(k), 32'h3FFF_FFFF});
        registers.push_back('{REG_BITSEL0 + 16'h3, 32'h3FF});
        registers.push_back('{REG_SEQ_START, 32'hFF});
        foreach (registers[r])
            foreach (patterns[p]) begin
                reg_write(registers[r].address, patterns[p], "readback");
                reg_check(registers[r].address, patterns[p] & registers[r].mask, '1, "readback");
            end
        foreach (topology_patterns[p]) begin
            reg_write(REG_TOPO_CTRL, topology_patterns[p], "readback");
            reg_check(REG_TOPO_CTRL, topology_patterns[p], '1, "readback");
        end

        // The data field of a read is ignored, so a read carrying data leaves the register as it was
        foreach (registers[r]) begin
            logic [31:0] value;
            value = patterns[r % 3] & registers[r].mask;
            reg_write(registers[r].address, value, "before reads with data");
            ring_request(OP_READ, registers[r].address, ~value, JUDGE_EXACT, ANSWER_DONE, value, '1, "read with data");
            reg_check(registers[r].address, value, '1, "after a read with data");
        end

        for (int k = 0; k < 4; k++)
            reg_write(REG_BITSEL0 + 16'(k), identity_bitsel(k), "identity");
        compare_mask = 16'h0;

        // LATENCY, legal and illegal
        reg_write(REG_LATENCY, 4, "least legal L");
        reg_check(REG_LATENCY, 4, '1, "least legal L");
        reg_write(REG_LATENCY, delay_depth - 1, "largest legal L");
        reg_check(REG_LATENCY, delay_depth - 1, '1, "largest legal L");
        foreach (patterns[p]) begin
            int illegal [4] = '{0, 3, delay_depth, 63};
            reg_write_refused(REG_LATENCY, illegal[p], $sformatf("illegal L %0d", illegal[p]));
        end
        reg_check(REG_LATENCY, delay_depth - 1, '1, "L kept after illegal writes");
        reg_check(REG_CTRL, 32'h0, '1, "CTRL reads 0");
        reg_check(REG_ID, ID_UPPER | 32'(delay_depth), '1, "ID");
    endtask

    task automatic check_refusals();
        logic [15:0] unmapped [8] = '{16'h001B, 16'h001F, 16'h0100, 16'h01FF, 16'h2600, 16'h3FFF, 16'h8000, 16'hFFFF};
        logic [31:0] control [4] = '{32'h3, 32'h5, 32'h6, 32'h7};
        foreach (unmapped[k])
            reg_read_refused(unmapped[k], "unmapped");
        reg_write_refused(16'h001B, 32'h1, "unmapped");
        reg_write_refused(16'h2600, 32'h1, "unmapped");
        reg_write_refused(16'hC000, 32'h1, "unmapped");

        // Unmapped addresses that repeat a register's low address bits write nothing
        program_bench_registers();
        for (logic [15:0] address = REG_CMP_MASK; address <= REG_SEQ_START; address++)
            reg_write_refused(16'h0100 | address, 32'h0000_0155, "unmapped alias of a register");
        check_bench_registers("after unmapped writes");
        foreach (control[k])
            reg_write_refused(REG_CTRL, control[k], "two CTRL bits");
        reg_check(REG_STATUS, 32'h0, STATUS_RUNNING | STATUS_CLEARING, "no refused command acted");

        // LATENCY before the receive FIFO has started
        rst_rx_n = 1'b0;
        wait_status(STATUS_STARTED, 32'h0, 6, "receive started cleared by rst_rx_n");
        reg_write_refused(REG_LATENCY, 8, "LATENCY before receive started");
        reg_check(REG_STATUS, 32'h0, STATUS_VALID, "no receive valid before receive started");
        release_rx_reset();
        wait_receive_started();
        reg_check(REG_LATENCY, delay_depth - 1, '1, "L kept after refused write");
        reg_check(REG_STATUS, STATUS_STARTED, STATUS_VALID | STATUS_STARTED, "receive valid needs a new L");
    endtask

    task automatic check_running_refusals();
        program_bench_tables();
        program_bench_descriptor(1'b1);
        program_bench_registers();
        bench_dut(1'b0);
        start_pattern(1'b0);
        reg_check(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "running");
        for (logic [15:0] address = REG_CMP_MASK; address <= REG_SEQ_START; address++)
            reg_write_refused(address, ~bench_register_value(address), "register write while running");
        reg_write_refused(REG_LATENCY, 32'h5, "LATENCY write while running");
        reg_read_refused(MEM_DESCRIPTOR, "descriptor read while running");
        reg_write_refused(MEM_X_SCRAMBLE + 16'h5, 32'h55, "table write while running");
        reg_read_refused(MEM_BITMAP, "bitmap read while running");
        reg_write_refused(MEM_COL_COUNTER, 32'h1, "counter write while running");
        reg_write_refused(REG_CTRL, CTRL_START, "start while running");
        reg_write_refused(REG_CTRL, CTRL_CLEAR, "clear map while running");
        reg_check(REG_CMP_MASK, 32'hFFFF, '1, "CMP_MASK after refused write");
        reg_check(REG_VECTOR_COUNT, 32'h0, 32'h0, "register read while running");
        reg_write(REG_CTRL, CTRL_STOP, "stop");
        finish_pattern(1000);
        check_bench_vectors("stopped loop", -1);
        if (vectors_seen.size() >= LOOP_VECTORS)
            fail_check("stop did not end the loop pattern");
        reg_check(REG_VECTOR_COUNT, vectors_seen.size(), '1, "VECTOR_COUNT after stop");
        reg_write(REG_CTRL, CTRL_STOP, "stop without a pattern");
        reg_check(REG_STATUS, 32'h0, STATUS_RUNNING | STATUS_CLEARING, "idle after stop");
        check_bench_registers("after refused writes while running");
        ring_flush();
    endtask

    // Loads closer than the least spacing
    // The frame still holds the answer to the request before, so the bench knows what a short
    // shift turns it into. After a write of CMP_MASK (0x0004) the answer {done, 0x0004, 0}
    // shifted by 15 places is a read of ID, and shifted by one place a read of X_START.
    task automatic check_load_spacing();
        logic [49:0] seen;
        answer_t     judged;
        ring_flush();

        // 16 cycles: the request before is complete, and the short frame runs normally
        reg_write(REG_CMP_MASK, 32'h3C5A, "before the spacing test");
        reg_write(REG_Y_START, 32'h2B7, "16 cycles before the next load");
        ring_frame(50'h0, 15, seen);
        judged = answers.pop_front();
        if (seen[49:48] != ANSWER_DONE || seen[47:35] != REG_CMP_MASK[15:3])
            fail_check($sformatf("answer before the 16-cycle load reads 0x%04h", seen[49:35]));
        answers.push_back(answer_to(JUDGE_EXACT, 0, OP_READ, ANSWER_DONE, REG_ID, ID_UPPER | 32'(delay_depth), '1,
                                    "ID read by a 16-cycle load"));
        ring_flush();
        reg_check(REG_Y_START, 32'h2B7, '1, "write before the 16-cycle load");

        // Two cycles: the request before is still pending, so the frame is answered overrun
        reg_write(REG_CMP_MASK, 32'h0F0F, "before the overrun test");
        reg_write(REG_Y_START, 32'h1C3, "two cycles before the next load");
        ring_frame(50'h0, 1, seen);
        judged = answers.pop_front();
        if (seen[49] != 1'b0)
            fail_check("answer before the overrun load has the wrong status");
        judged = answers.pop_front();
        answers.push_back(answer_to(JUDGE_EXACT, 0, OP_READ, ANSWER_OVERRUN, REG_X_START, 32'h0, '1,
                                    "frame loaded two cycles after a request"));
        answers.push_back(judged);
        ring_flush();
        reg_check(REG_Y_START, 32'h1C3, '1, "request completed behind an overrun");
        reg_check(REG_CMP_MASK, 32'h0F0F, '1, "CMP_MASK");
        ring_flush();
    endtask

    task automatic test_ring();
        power_up(2'b00, 1'b0);
        read_identity();
        wait_receive_started();
        check_reset_values("after power-up");
        check_read_write_registers();
        check_refusals();
        check_running_refusals();
        check_load_spacing();
    endtask

    // Memory self-test
    // The expected BIST_RESULT follows from the instance names in +sram_fault.
    function automatic logic [31:0] injected_faults();
        string names [10] = '{"u_descriptor_ram", "u_x_scramble_ram", "u_y_scramble_ram", "u_topology_ram",
                              "u_bitmap0", "u_bitmap1", "u_bitmap2", "u_bitmap3", "u_row_counters",
                              "u_column_counters"};
        string list;
        string item;
        logic [31:0] result;
        result = '0;
        if (!$value$plusargs("sram_fault=%s", list))
            return result;
        item = "";
        for (int k = 0; k <= list.len(); k++) begin
            if (k == list.len() || list[k] == ",") begin
                bit known;
                known = 1'b0;
                foreach (names[n])
                    if (item == names[n]) begin
                        result[n] = 1'b1;
                        known = 1'b1;
                    end
                if (!known)
                    fail_check($sformatf("+sram_fault names %s, which is no memory of the chip", item));
                item = "";
            end else
                item = {item, string'(list[k])};
        end
        return result;
    endfunction

    localparam int SELF_TEST_CYCLES = 2 * 10 * 1024;

    task automatic test_mbist();
        logic [31:0] expected;
        realtime     started;
        expected = injected_faults();
        if (test_name == "mbist_fault" && expected == 0)
            fail_check("the fault run names no memory in +sram_fault");
        power_up(2'b01, 1'b0);
        flag_stuck_expected = expected != 0;
        read_identity();
        reg_check(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT before self-test");
        reg_write(REG_CTRL, CTRL_START, "self-test start");
        started = now_ns();
        #((SELF_TEST_CYCLES * 9 / 10) * period_ns * 1ns);
        reg_check(REG_STATUS, 32'h0, STATUS_SELF_TEST_DONE, "self-test done too early");
        wait_status(STATUS_SELF_TEST_DONE, STATUS_SELF_TEST_DONE, 40, "self-test done");
        $display("[%0t] self-test done within %0.0f cycles", $realtime, (now_ns() - started) / period_ns);
        reg_check(REG_BIST_RESULT, expected, '1, "BIST_RESULT");
        reg_check(REG_STATUS, STATUS_SELF_TEST_DONE | (expected != 0 ? STATUS_SELF_TEST_FAIL : 32'h0), STATUS_SELF_TEST_DONE | STATUS_SELF_TEST_FAIL,
                  "self-test status");
        for (int k = 0; k < 8; k++) begin
            @(negedge pat_clk);
            if (fail_flag != (expected != 0))
                fail_check($sformatf("fail_flag is %0b after the self-test", fail_flag));
        end

        // Ring memory access in self-test mode
        reg_write_refused(MEM_X_SCRAMBLE + 16'h3, 32'h1234, "table write in self-test mode");
        reg_read_refused(MEM_DESCRIPTOR, "descriptor read in self-test mode");
        reg_read_refused(MEM_TOPOLOGY + 16'h10, "topology read in self-test mode");
        reg_read_refused(MEM_BITMAP + 16'h40, "bitmap read in self-test mode");
        reg_read_refused(MEM_ROW_COUNTER, "row counter read in self-test mode");
        reg_write_refused(MEM_COL_COUNTER + 16'h7, 32'h0, "column counter write in self-test mode");
        reg_write_refused(REG_CTRL, CTRL_CLEAR, "clear map in self-test mode");
        reg_check(REG_ID, ID_UPPER | 32'(delay_depth), '1, "register read in self-test mode");
        ring_flush();
    endtask

    // Resets in mid-traffic
    // A core reset stops the pattern within the synchronizer and the clearing edge, so
    // vectors and flags are refused from four cycles after the reset asserts.
    localparam int CORE_STOP_CYCLES = 4;

    // A compare that has left the FIFO may still raise fail_flag, so a receive-side loss is
    // judged this many cycles after it happens: synchronizer, FIFO depth and flag latency.
    localparam int RECEIVE_LOSS_CYCLES = 24;

    longint reset_cycle;

    task automatic assert_core_reset();
        rst_core_n = 1'b0;
        reset_cycle = pat_cycle;
        wait_core_cycles(CORE_STOP_CYCLES);
        vectors_expected = 1'b0;
        flags_expected = 1'b0;
    endtask

    task automatic release_core_reset();
        rst_core_n = 1'b1;
        compare_mask = 16'h0;
        if (last_vector_cycle > reset_cycle + CORE_STOP_CYCLES)
            fail_check("vectors continued after the core reset");
    endtask

    task automatic pulse_core_reset();
        assert_core_reset();
        #((RESET_NS - CORE_STOP_CYCLES * period_ns) * 1ns);
        release_core_reset();
    endtask

    // Load a frame at the first ring_clk edge after a core reset ends. The reset asserts 10 ns
    // after the falling edge at which the frame's 43rd bit is driven, so 400 ns later it releases
    // 15 ns ahead of the load edge.
    task automatic frame_after_core_reset(logic [1:0] op, logic [15:0] address, logic [31:0] data, string label);
        fork
            ring_request(op, address, data, JUDGE_EXACT, ANSWER_DONE, 32'h0, '1, label);
            begin
                wait (ring_shift_index == 42);
                #(10ns);
                pulse_core_reset();
            end
        join
    endtask

    task automatic check_pattern_stopped(string label);
        check_bench_vectors(label, -1);
        check_flag_timing(label);
        clear_capture();
    endtask

    task automatic program_bench_loop();
        program_bench_tables();
        program_bench_descriptor(1'b1);
        program_bench_registers();
    endtask

    // Ring requests while the core is held in reset
    // Every request that reaches the core in reset is answered refused and has no effect. The
    // reset is released only after the last refused request has been answered.
    task automatic check_ring_during_core_reset();
        logic [15:0] table_address;
        logic [31:0] table_word;
        table_address = MEM_X_SCRAMBLE + 16'h0021;
        table_word = 32'(16'($urandom));
        reg_write(table_address, table_word, "before a long core reset");
        ring_flush();
        assert_core_reset();
        reg_write_refused(REG_CMP_MASK, 32'h1234, "register write while the core is in reset");
        reg_read_refused(REG_ID, "ID read while the core is in reset");
        reg_write_refused(table_address, ~table_word, "table write while the core is in reset");
        reg_write_refused(REG_CTRL, CTRL_START, "start while the core is in reset");
        ring_nop();
        release_core_reset();
        ring_flush();
        wait_receive_started();
        reg_check(REG_CMP_MASK, 32'h0, '1, "CMP_MASK after a write refused in reset");
        reg_check(REG_STATUS, 32'h0, STATUS_RUNNING | STATUS_CLEARING, "no start from a frame refused in reset");
        reg_check(table_address, table_word, 32'hFFFF, "table word after a write refused in reset");
        ring_flush();
    endtask

    // Reset phase within a clock period
    // The core synchronizer samples rst_core_n at rising edges of clk_core, so a pin edge early or
    // late in one period must act at the same edge. Assertion is judged by the vectors that still
    // leave after the rising edge before the pin falls, release by the clk_core edge at which
    // pat_clk starts again.
    task automatic check_core_reset_phase();
        int vectors_after [2];
        int edges_to_clock [2];
        for (int k = 0; k < 2; k++) begin
            realtime offset;
            int      seen;
            longint  rises;
            offset = (k == 0 ? 0.1 : 0.9) * period_ns;
            program_bench_loop();
            bench_dut(1'b0);
            start_pattern(1'b0);
            wait_vectors(100);
            @(posedge clk_core);
            seen = vectors_seen.size();
            #(offset * 1ns);
            rst_core_n = 1'b0;
            wait_core_cycles(CORE_STOP_CYCLES + 4);
            vectors_after[k] = vectors_seen.size() - seen;
            vectors_expected = 1'b0;
            flags_expected = 1'b0;
            #(RESET_NS * 1ns);

            @(posedge clk_core);
            #(offset * 1ns);
            rises = pat_clk_rises;
            rst_core_n = 1'b1;
            compare_mask = 16'h0;
            edges_to_clock[k] = 0;
            while (pat_clk_rises == rises && edges_to_clock[k] < 10) begin
                @(posedge clk_core);
                edges_to_clock[k]++;
                #(0.1 * period_ns * 1ns);
            end
            if (pat_clk_rises == rises)
                fail_check("pat_clk did not start after the core reset");
            check_bench_vectors($sformatf("loop cut by a reset %0.1f ns after an edge", offset), -1);
            clear_capture();
            wait_receive_started();
        end
        $display("[%0t] core reset phase: %0d and %0d vectors after the edge, pat_clk at edge %0d and %0d", $realtime,
                 vectors_after[0], vectors_after[1], edges_to_clock[0], edges_to_clock[1]);
        if (vectors_after[0] != vectors_after[1])
            fail_check($sformatf("a core reset early in a period leaves %0d vectors, late in it %0d",
                                 vectors_after[0], vectors_after[1]));
        if (edges_to_clock[0] != edges_to_clock[1])
            fail_check($sformatf("pat_clk starts at edge %0d after a release early in a period, %0d after a late one",
                                 edges_to_clock[0], edges_to_clock[1]));
    endtask

    // Ring reset at a memory write's load
    // The pin falls in one of the two ring cycles before the load edge, so the reset reaches the
    // core side about when the request does, or while the write runs. Either way the word keeps
    // its old value or takes the new one, the answer is lost, and the next requests are answered
    // normally.
    task automatic check_ring_reset_at_load();
        logic [15:0] targets [2] = '{MEM_X_SCRAMBLE + 16'h0030, MEM_BITMAP + 16'h0155};
        for (int round = 0; round < 8; round++) begin
            logic [15:0] address;
            logic [31:0] mask;
            logic [31:0] old_word;
            logic [31:0] fresh;
            logic [31:0] value;
            int          delay_ns;
            address = targets[round % 2];
            mask = round % 2 == 0 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
            old_word = $urandom & mask;
            fresh = $urandom & mask;
            delay_ns = 30 + 25 * (round / 2);
            reg_write(address, old_word, "before a ring reset at the load");
            fork
                ring_request(OP_WRITE, address, fresh, JUDGE_DROPPED, ANSWER_DONE, 32'h0, '1, "write loaded at a ring reset");
                begin
                    wait (ring_shift_index == 48);
                    #(delay_ns * 1ns);
                    rst_ring_n = 1'b0;
                end
            join
            repeat (9) @(negedge ring_clk);
            #(5ns);
            rst_ring_n = 1'b1;
            ring_answers_reset();
            #(1ns);
            reg_read(address, value, "word written at a ring reset");
            if ((value & mask) != old_word && (value & mask) != fresh)
                fail_check($sformatf("ring reset %0d ns before the load: word reads 0x%08h, old 0x%08h, new 0x%08h",
                                     125 - delay_ns, value, old_word, fresh));
        end
    endtask

    task automatic test_resets();
        logic [31:0] count;
        power_up(2'b00, 1'b0);
        read_identity();
        calibrate();

        // Core reset in mid-pattern, with a ring request in flight
        program_bench_loop();
        bench_dut(1'b1);
        clear_map();
        start_pattern(1'b1);
        wait_vectors(200);
        ring_request(OP_READ, REG_STATUS, 32'h0, JUDGE_DROPPED, ANSWER_DONE, 32'h0, 32'h0, "in flight at a core reset");
        #(20ns);
        pulse_core_reset();
        check_pattern_stopped("loop cut by a core reset");
        wait_receive_started();
        check_reset_values("after a core reset");
        reg_check(MEM_X_SCRAMBLE, BENCH_X_WORD, '1, "X table kept through a core reset");
        reg_check(MEM_Y_SCRAMBLE, BENCH_Y_WORD, '1, "Y table kept through a core reset");
        reg_check(MEM_TOPOLOGY + 16'(BENCH_ADDRESS[9:0]), BENCH_DATA, '1, "topology kept through a core reset");
        reg_check(MEM_DESCRIPTOR, descriptor(2, OPS_WRITE_READ, 1, 1, 1, 1, 255, 1, 255) & 64'hFFFF_FFFF, '1,
                  "descriptor kept through a core reset");

        // No fail from stale data before LATENCY is written again
        program_bench_registers();
        start_pattern(1'b0);
        wait_vectors(300);
        reg_write(REG_CTRL, CTRL_STOP, "stop");
        finish_pattern(1000);
        check_bench_vectors("loop without receive valid", -1);
        reg_check(REG_FAIL_COUNT, 32'h0, '1, "no fail without receive valid");

        // A register write, then a start, loaded at the first ring edge after a core reset
        frame_after_core_reset(OP_WRITE, REG_SEQ_START, 32'h21, "right after a core reset");
        reg_check(REG_SEQ_START, 32'h21, '1, "write right after a core reset");
        program_bench_descriptor(1'b0);
        clear_capture();
        fork
            frame_after_core_reset(OP_WRITE, REG_CTRL, CTRL_START, "start right after a core reset");
            begin
                wait (rst_core_n == 1'b0);
                wait (rst_core_n == 1'b1);
                vectors_expected = 1'b1;
            end
        join
        finish_pattern(200);
        check_bench_vectors("pair started right after a core reset", 2);
        reg_check(REG_VECTOR_COUNT, 32'h2, '1, "pair started right after a core reset");

        // Core reset while the map is cleared, then a clear map right after it
        reg_write(REG_CTRL, CTRL_CLEAR, "clear map before a core reset");
        wait_core_cycles(300);
        pulse_core_reset();
        reg_check(REG_STATUS, 32'h0, STATUS_CLEARING | STATUS_RUNNING, "clear map ended by a core reset");
        frame_after_core_reset(OP_WRITE, REG_CTRL, CTRL_CLEAR, "clear map right after a core reset");
        reg_check(REG_STATUS, STATUS_CLEARING, STATUS_CLEARING, "clearing right after a core reset");
        wait_status(STATUS_CLEARING, 32'h0, 12, "clear map done");
        reg_check(MEM_BITMAP + 16'(BENCH_ADDRESS[16:5]), 32'h0, '1, "bitmap cleared after a core reset");
        reg_check(MEM_ROW_COUNTER + 16'(BENCH_ADDRESS[19:10]), 32'h0, '1, "row counter cleared after a core reset");

        // Ring requests during a long core reset, and resets early and late in a clock period
        check_ring_during_core_reset();
        check_core_reset_phase();

        // Receive reset in mid-pattern: the pattern runs on, and no compare acts until L is written.
        // L is not calibrated again after the core resets, so only the counts of fails are judged.
        program_bench_loop();
        reg_write(REG_LATENCY, latency, "receive valid for the receive reset");
        bench_dut(1'b1);
        clear_map();
        start_pattern(1'b1);
        wait_vectors(200);
        rst_rx_n = 1'b0;
        wait_core_cycles(RECEIVE_LOSS_CYCLES);
        flags_expected = 1'b0;
        #((RESET_NS - RECEIVE_LOSS_CYCLES * period_ns) * 1ns);
        rst_rx_n = 1'b1;
        wait_status(STATUS_STARTED, STATUS_STARTED, 6, "receive started after rst_rx_n");
        reg_check(REG_STATUS, STATUS_RUNNING | STATUS_STARTED, STATUS_RUNNING | STATUS_STARTED | STATUS_VALID | STATUS_FIFO_ERROR,
                  "after rst_rx_n");
        reg_write(REG_CTRL, CTRL_STOP, "stop");
        finish_pattern(1000);
        check_bench_vectors("loop through a receive reset", -1);
        reg_read(REG_FAIL_COUNT, count, "after a receive reset");
        if (count != flag_cycles.size())
            fail_check($sformatf("FAIL_COUNT %0d but fail_flag rose in %0d cycles", count, flag_cycles.size()));

        // Ring reset with a request in flight, in mid-pattern
        bench_dut(1'b0);
        start_pattern(1'b0);
        wait_vectors(200);
        ring_request(OP_READ, REG_STATUS, 32'h0, JUDGE_DROPPED, ANSWER_DONE, 32'h0, 32'h0, "in flight at a ring reset");
        @(negedge ring_clk);
        #(5ns);
        rst_ring_n = 1'b0;
        for (int k = 0; k < 8; k++) begin
            @(negedge ring_clk);
            if (k >= 3 && ring_sdo !== 1'b0)
                fail_check("ring_sdo is not 0 during a ring reset");
            extra_load = k == 5;
        end
        #(5ns);
        rst_ring_n = 1'b1;

        // The synchronizer takes two edges, and the first bit of the next frame is shifted at the third
        ring_answers_reset();
        #(1ns);
        reg_check(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "first frame after a ring reset");
        reg_write(REG_CTRL, CTRL_STOP, "stop");
        finish_pattern(1000);
        check_bench_vectors("loop through a ring reset", -1);
        reg_check(REG_VECTOR_COUNT, vectors_seen.size(), '1, "loop through a ring reset");

        // Ring resets around a memory write's load
        check_ring_reset_at_load();

        // All three resets together in mid-pattern
        program_bench_loop();
        reg_write(REG_LATENCY, latency, "receive valid for all resets");
        bench_dut(1'b1);
        clear_map();
        start_pattern(1'b1);
        wait_vectors(200);
        ring_request(OP_READ, REG_STATUS, 32'h0, JUDGE_DROPPED, ANSWER_DONE, 32'h0, 32'h0, "in flight at all resets");
        #(20ns);
        rst_rx_n = 1'b0;
        rst_ring_n = 1'b0;
        assert_core_reset();
        #((RESET_NS - CORE_STOP_CYCLES * period_ns) * 1ns);
        rst_ring_n = 1'b1;
        release_core_reset();
        ring_answers_reset();
        release_rx_reset();
        check_bench_vectors("loop cut by all resets", -1);
        clear_capture();
        wait_receive_started();
        check_reset_values("after all resets");
        calibrate();
        run_case("march_fail");
    endtask

    // Receive loss (design review R1) and a map read right after the sequencer stops (R10)
    // After the loss the pattern is stopped, because LATENCY and STATUS cannot be written while it
    // runs. Writing L again must bring the compares back.
    task automatic resume_after_loss(string label, bit clear_error);
        reg_write(REG_CTRL, CTRL_STOP, "stop");
        finish_pattern(1000);
        check_bench_vectors({"loop through ", label}, -1);
        check_loss_counts(label);
        if (clear_error) begin
            reg_write(REG_STATUS, STATUS_FIFO_ERROR, "clear FIFO error");
            reg_check(REG_STATUS, STATUS_STARTED, STATUS_FIFO_ERROR | STATUS_STARTED | STATUS_VALID, "FIFO error cleared");
        end
        reg_write(REG_LATENCY, latency, {"L written again after ", label});
        reg_check(REG_STATUS, STATUS_VALID, STATUS_VALID, {"receive valid after ", label});
        start_pattern(1'b1);
        wait_vectors(400);
        if (flag_cycles.size() == 0)
            fail_check($sformatf("compares did not resume after L was written again (%s)", label));
        reg_write(REG_CTRL, CTRL_STOP, "stop");
        finish_pattern(1000);
        check_bench_vectors({"loop after ", label}, -1);
    endtask

    task automatic check_loss_counts(string label);
        logic [31:0] count;
        reg_read(REG_FAIL_COUNT, count, label);
        if (count != flag_cycles.size())
            fail_check($sformatf("%s: FAIL_COUNT %0d but fail_flag rose in %0d cycles", label, count, flag_cycles.size()));
    endtask

    task automatic test_rx_loss();
        logic [31:0] early;
        logic [31:0] final_word;
        logic [49:0] seen;
        logic [15:0] word_address;
        logic [19:0] last_address;
        realtime     first_time;
        realtime     load_target;
        logic [31:0] count;
        logic [63:0] looped_read;
        power_up(2'b00, 1'b0);
        read_identity();
        calibrate();

        // rst_rx_n pulsed in mid-pattern
        program_bench_loop();
        bench_dut(1'b1);
        clear_map();
        start_pattern(1'b1);
        wait_vectors(300);
        rst_rx_n = 1'b0;
        wait_core_cycles(RECEIVE_LOSS_CYCLES);
        flags_expected = 1'b0;
        #((RESET_NS - RECEIVE_LOSS_CYCLES * period_ns) * 1ns);
        rst_rx_n = 1'b1;
        wait_vectors(vectors_seen.size() + 300);
        wait_status(STATUS_STARTED, STATUS_STARTED, 6, "receive started after rst_rx_n");
        reg_check(REG_STATUS, STATUS_RUNNING | STATUS_STARTED, STATUS_RUNNING | STATUS_STARTED | STATUS_VALID | STATUS_FIFO_ERROR,
                  "receive valid cleared by rst_rx_n");
        check_flag_timing("loop before rst_rx_n");
        resume_after_loss("rst_rx_n", 1'b0);

        // clk_rx stopped in mid-pattern. L was written again but not calibrated, so only the counts
        // of fails are judged.
        clear_map();
        start_pattern(1'b1);
        wait_vectors(300);
        rx_clock_on = 1'b0;
        wait_core_cycles(RECEIVE_LOSS_CYCLES);
        flags_expected = 1'b0;
        wait_core_cycles(100);
        rx_clock_on = 1'b1;
        wait_vectors(vectors_seen.size() + 300);
        wait_status(STATUS_STARTED, STATUS_STARTED, 6, "receive started after clk_rx returned");
        reg_check(REG_STATUS, STATUS_RUNNING | STATUS_STARTED | STATUS_FIFO_ERROR,
                  STATUS_RUNNING | STATUS_STARTED | STATUS_VALID | STATUS_FIFO_ERROR, "FIFO error after clk_rx stopped");
        resume_after_loss("clk_rx stop", 1'b1);

        // Map read loaded a few cycles after the last vector of the workload
        calibrate();
        load_case("workload");
        load_dut();
        clear_map();
        send_prog();
        start_pattern(1'b1);
        wait_vectors(1);
        first_time = now_ns();
        last_address = vector_words[vector_count - 1][35:16];
        word_address = MEM_BITMAP + 16'(last_address[16:5]);
        load_target = first_time + (vector_count + 1) * period_ns;
        #((load_target - 2550.0 - now_ns()) * 1ns);
        request_tag = 1;
        ring_request(OP_READ, word_address, 32'h0, JUDGE_ANY, ANSWER_DONE, 32'h0, 32'h0, "right after the last vector");
        request_tag = 0;
        ring_flush();
        seen = tagged_frames[1];
        early = seen[31:0];
        if (seen[49:48] != ANSWER_REFUSED && seen[49:48] != ANSWER_DONE)
            fail_check($sformatf("map read right after the last vector answered status %0d", seen[49:48]));
        finish_pattern(vector_count + 200);
        check_vectors("workload");
        check_flag_timing("workload");
        check_results(-1, -1);
        reg_read(word_address, final_word, "final bitmap word");
        if (seen[49:48] == ANSWER_DONE && early != final_word)
            fail_check($sformatf("map read before the pipeline drained gave 0x%08h, final 0x%08h", early, final_word));
        $display("[%0t] map read right after the last vector answered %s", $realtime,
                 seen[49:48] == ANSWER_REFUSED ? "refused" : "done");

        // clk_rx stopped while every read passes, in a sweep whose sixteen addresses hold distinct
        // words. Once the FIFO runs empty no word is left to compare, so no fail may be counted.
        load_case("calibrate");
        load_dut();
        clear_map();
        send_prog();
        looped_read = descriptor(1, 8'h00, 0, 1'b1, 1'b1, 1'b1, 255, 1'b0, 0);
        reg_write(MEM_DESCRIPTOR + 16'h2, looped_read[31:0], "looped read sweep low");
        reg_write(MEM_DESCRIPTOR + 16'h3, looped_read[63:32], "looped read sweep high");
        start_pattern(1'b1);
        wait_vectors(400);
        rx_clock_on = 1'b0;
        wait_core_cycles(RECEIVE_LOSS_CYCLES + 100);
        rx_clock_on = 1'b1;
        wait_vectors(vectors_seen.size() + 300);
        wait_status(STATUS_STARTED, STATUS_STARTED, 6, "receive started after clk_rx returned");
        reg_check(REG_STATUS, STATUS_RUNNING | STATUS_STARTED | STATUS_FIFO_ERROR,
                  STATUS_RUNNING | STATUS_STARTED | STATUS_VALID | STATUS_FIFO_ERROR, "FIFO error in a passing sweep");
        reg_write(REG_CTRL, CTRL_STOP, "stop");
        finish_pattern(1000);
        reg_read(REG_FAIL_COUNT, count, "passing sweep through a clk_rx stop");
        if (count != 0 || flag_cycles.size() != 0)
            fail_check($sformatf("passing sweep through a clk_rx stop: FAIL_COUNT %0d, fail_flag in %0d cycles", count,
                                 flag_cycles.size()));
        clear_capture();
    endtask

    // Scan shift with random fill on rtn_data
    // fail_flag must mark phases 0 and 1 of every four clk_core edges, and pat_clk must stay low.
    int marker_phase = -1;

    task automatic shift_cycles(int count, string label);
        longint rises;
        logic last_flag;
        rises = pat_clk_rises;
        last_flag = fail_flag;
        for (int k = 0; k < count; k++) begin
            @(negedge clk_core);
            scan_fill = 16'($urandom);
            if (marker_phase < 0) begin
                // The marker falls two edges after phase 0
                if (last_flag && !fail_flag)
                    marker_phase = (k + 2) % 4;
                else if (k >= 6)
                    fail_check($sformatf("%s: no phase marker in the first six edges", label));
            end else if (fail_flag != ((k - marker_phase + 4) % 4 < 2)) begin
                fail_check($sformatf("%s: fail_flag is %0b at edge %0d of shift", label, fail_flag, k));
            end
            if (pat_clk !== 1'b0)
                fail_check($sformatf("%s: pat_clk is high in shift", label));
            last_flag = fail_flag;
        end
        if (pat_clk_rises != rises)
            fail_check($sformatf("%s: pat_clk rose %0d times in shift", label, pat_clk_rises - rises));
    endtask

    // clk_core edges for one load of every chain: 400 shifts per group, above the longest chain
    localparam int SHIFT_LOAD_EDGES = 1600;

    task automatic test_shift();
        longint rises;
        scan_fill_on = 1'b1;
        power_up(2'b10, 1'b1);
        rst_rx_n = 1'b1;
        marker_phase = -1;

        // One full load of random fill, then the power window over a second one
        shift_cycles(SHIFT_LOAD_EDGES, "shift");
        $display("FIGURE power_start_ns %0.1f", $realtime / 1ns);
        shift_cycles(SHIFT_LOAD_EDGES, "shift, second load");
        $display("FIGURE power_end_ns %0.1f", $realtime / 1ns);

        // Capture from phase 0
        for (int k = 0; k < 4 && !fail_flag; k++)
            @(negedge clk_core);
        scan_en = 1'b0;
        rises = pat_clk_rises;
        repeat (3) @(negedge clk_core);
        if (pat_clk_rises - rises != 3)
            fail_check($sformatf("pat_clk rose %0d times in three capture cycles", pat_clk_rises - rises));

        // Back to shift: the phase was held at 0, so the marker is up before the first shift edge
        // and again at every fourth edge after it
        scan_en = 1'b1;
        #(1ns);
        if (fail_flag !== 1'b1)
            fail_check("phase-0 marker missing after capture");
        marker_phase = 3;
        shift_cycles(200, "shift after capture");
    endtask

    // Random reset timing
    // Each round writes one word of the X table and asserts one reset, or all three, at a random
    // time within seven and a half ring cycles after the frame's load, that is while the request
    // crosses into the core and its acknowledge crosses back. Some rounds run the loop pattern
    // meanwhile. The word written may keep its old value or take the new one, and its
    // neighbours must not change.
    localparam int RANDOM_ROUNDS = 10;
    localparam logic [15:0] RANDOM_WORDS = 16'h0010;

    task automatic test_reset_random();
        logic [15:0] table_words [0:9];
        logic [31:0] value;
        power_up(2'b00, 1'b0);
        read_identity();
        calibrate();
        program_bench_loop();
        bench_dut(1'b0);
        foreach (table_words[k]) begin
            table_words[k] = 16'($urandom);
            reg_write(MEM_X_SCRAMBLE + RANDOM_WORDS + 16'(k), table_words[k], "random round");
        end

        for (int round = 0; round < RANDOM_ROUNDS; round++) begin
            int          kind;
            bit          running;
            bit          core;
            bit          rx;
            bit          ring;
            int          word;
            longint      loads;
            real         offset_ns;
            logic [15:0] fresh;
            kind = $urandom_range(0, 3);
            core = kind == 0 || kind == 3;
            rx = kind == 1 || kind == 3;
            ring = kind == 2 || kind == 3;
            running = $urandom_range(0, 1);
            word = $urandom_range(1, 8);
            fresh = 16'($urandom);
            offset_ns = real'($urandom_range(0, 375_000)) / 1000.0;
            $display("[%0t] round %0d: %s%s%sreset %0.3f ns after the load, pattern %s", $realtime, round,
                     core ? "core " : "", rx ? "receive " : "", ring ? "ring " : "", offset_ns,
                     running ? "running" : "idle");
            reg_write(REG_CMP_MASK, 32'h1234, "before a random reset");
            if (running)
                start_pattern(1'b0);
            loads = ring_loads;
            fork
                ring_request(OP_WRITE, MEM_X_SCRAMBLE + RANDOM_WORDS + 16'(word), fresh, JUDGE_DROPPED, ANSWER_DONE,
                             32'h0, '1, "table write at a random reset");
                begin
                    wait (ring_loads > loads);
                    #(offset_ns * 1ns);
                    if (rx)
                        rst_rx_n = 1'b0;
                    if (ring)
                        rst_ring_n = 1'b0;
                    if (core)
                        assert_core_reset();
                    #((RESET_NS - (core ? CORE_STOP_CYCLES * period_ns : 0.0)) * 1ns);
                    if (ring)
                        rst_ring_n = 1'b1;
                    if (core)
                        release_core_reset();
                    if (rx && core)
                        release_rx_reset();
                    else if (rx)
                        rst_rx_n = 1'b1;
                end
            join
            if (ring) begin
                ring_answers_reset();
                repeat (2) @(posedge ring_clk);
                #(1ns);
            end
            if (core || rx)
                wait_receive_started();

            // A pattern that the reset left running is stopped first, since tables are refused while it runs
            if (running) begin
                if (!core)
                    reg_write(REG_CTRL, CTRL_STOP, "stop");
                finish_pattern(1000);
                if (!core || vectors_seen.size() > 0)
                    check_bench_vectors($sformatf("round %0d", round), -1);
            end
            clear_capture();

            reg_read(MEM_X_SCRAMBLE + RANDOM_WORDS + 16'(word), value, "word written at a random reset");
            if (value[15:0] != table_words[word] && (value[15:0] != fresh || (running && !core)))
                fail_check($sformatf("round %0d: table word reads 0x%04h, old 0x%04h, new 0x%04h", round, value[15:0],
                                     table_words[word], fresh));
            table_words[word] = value[15:0];
            reg_check(MEM_X_SCRAMBLE + RANDOM_WORDS + 16'(word - 1), table_words[word - 1], 32'hFFFF, "neighbour word");
            reg_check(MEM_X_SCRAMBLE + RANDOM_WORDS + 16'(word + 1), table_words[word + 1], 32'hFFFF, "neighbour word");
            reg_check(REG_CMP_MASK, core ? 32'h0 : 32'h1234, '1, "CMP_MASK after a random reset");
            if (rx || core)
                reg_check(REG_STATUS, 32'h0, STATUS_VALID, "receive valid after a random reset");
            if (core)
                program_bench_registers();
        end

        foreach (table_words[k])
            reg_check(MEM_X_SCRAMBLE + RANDOM_WORDS + 16'(k), table_words[k], 32'hFFFF, "table after random resets");
        calibrate();
        run_case("scramble");
    endtask

    // Run
    initial begin : main
        $timeformat(-9, 1, " ns", 12);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", case_directory))
            case_directory = "tests/cases";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 10.0;
        void'($urandom(seed));
        rx_delay_ns = period_ns * (test_name == "reset_random" ? real'($urandom_range(5, 95)) / 100.0 : 0.37);
        if (!$value$plusargs("round_trip=%d", round_trip))
            round_trip = 3;
        ring_trace = $test$plusargs("ring_trace");
        $display("%s: seed %0d, clk_core %0.2f ns, clk_rx %0.2f ns behind pat_clk, round trip %0d cycles",
                 test_name, seed, period_ns, rx_delay_ns, round_trip);

        case (test_name)
            "workload":     test_workload();
            "patterns":     test_patterns();
            "failmap":      test_failmap();
            "ring":         test_ring();
            "mbist":        test_mbist();
            "mbist_fault":  test_mbist();
            "resets":       test_resets();
            "rx_loss":      test_rx_loss();
            "shift":        test_shift();
            "reset_random": test_reset_random();
            default:        fail_check($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule

// verilator lint_on WIDTHTRUNC
// verilator lint_on WIDTHEXPAND
// verilator lint_on ZERODLY
