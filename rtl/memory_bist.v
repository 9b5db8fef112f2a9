// March C- over the self-test ports of all ten SRAMs
//
// One engine steps pass, element, address and operation, and every memory follows it in lockstep,
// each enabled only below its own depth. In the first pass the two-port memories are written on
// port A and read on port B, in the second the other way round. Read data is registered out of
// the macros and compared one cycle later against the expected all-zeros or all-ones word.
module memory_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    output wire         busy,
    output reg          done,
    output reg  [9:0]   result,

    output reg  [3:0]   single_men,
    output reg          single_wen,
    output reg          single_ren,
    output wire [9:0]   single_addr,
    output reg          single_data,
    input  wire [63:0]  descriptor_q,
    input  wire [15:0]  x_table_q,
    input  wire [15:0]  y_table_q,
    input  wire [15:0]  topology_q,

    output reg  [5:0]   bist_a_men,
    output reg          bist_a_wen,
    output reg          bist_a_ren,
    output wire [9:0]   bist_a_addr,
    output wire [31:0]  bist_a_din,
    output reg  [5:0]   bist_b_men,
    output reg          bist_b_wen,
    output reg          bist_b_ren,
    output wire [9:0]   bist_b_addr,
    output wire [31:0]  bist_b_din,
    input  wire [191:0] fm_a_dout,
    input  wire [191:0] fm_b_dout
);

    // March state
    reg       active;
    reg       pass;
    reg [2:0] element;
    reg [9:0] address;
    reg       second_op;

    wire element_down = element == 3'd3 || element == 3'd4;
    wire single_op = element == 3'd0 || element == 3'd5;
    wire last_op = single_op || second_op;
    wire last_address = element_down ? address == 10'd0 : address == 10'd1023;
    wire last_element = element == 3'd5;
    wire finished = pass && last_element && last_address && last_op;

    reg       next_active;
    reg       next_pass;
    reg [2:0] next_element;
    reg [9:0] next_address;
    reg       next_second_op;

    always @* begin
        next_active = active & ~finished;
        next_pass = pass;
        next_element = element;
        next_address = address;
        next_second_op = 1'b0;
        if (start) begin
            next_active = 1'b1;
            next_pass = 1'b0;
            next_element = 3'd0;
            next_address = 10'd0;
        end else if (!last_op) begin
            next_second_op = 1'b1;
        end else if (!last_address) begin
            next_address = element_down ? address - 10'd1 : address + 10'd1;
        end else begin
            next_element = last_element ? 3'd0 : element + 3'd1;
            next_pass = pass ^ last_element;
            next_address = element == 3'd2 || element == 3'd3 ? 10'd1023 : 10'd0;
        end
    end

    // Next operation and the memories it enables
    wire next_write = next_element == 3'd0 || (next_second_op && next_element != 3'd5);
    wire next_data = next_second_op ? (next_element == 3'd1 || next_element == 3'd3) :
                                      (next_element == 3'd2 || next_element == 3'd4);
    wire next_read = next_active & ~next_write;
    wire [5:0] dual_depth = {~next_address[9], 5'b11111};
    wire       descriptor_depth = next_address[9:8] == 2'b00;

    always @(posedge clk) begin
        pass <= next_pass;
        element <= next_element;
        address <= next_address;
        second_op <= next_second_op;
        single_data <= next_data;

        if (!rst_n) begin
            active <= 1'b0;
            single_men <= 4'd0;
            single_wen <= 1'b0;
            single_ren <= 1'b0;
            bist_a_men <= 6'd0;
            bist_a_wen <= 1'b0;
            bist_a_ren <= 1'b0;
            bist_b_men <= 6'd0;
            bist_b_wen <= 1'b0;
            bist_b_ren <= 1'b0;
        end else begin
            active <= next_active;
            single_men <= {3'b111, descriptor_depth} & {4{next_active}};
            single_wen <= next_active & next_write;
            single_ren <= next_read;
            if (next_pass) begin
                bist_a_men <= dual_depth & {6{next_read}};
                bist_b_men <= dual_depth & {6{next_active & next_write}};
            end else begin
                bist_a_men <= dual_depth & {6{next_active & next_write}};
                bist_b_men <= dual_depth & {6{next_read}};
            end
            bist_a_wen <= next_active & next_write & ~next_pass;
            bist_a_ren <= next_read & next_pass;
            bist_b_wen <= next_active & next_write & next_pass;
            bist_b_ren <= next_read & ~next_pass;
        end
    end

    assign single_addr = address;
    assign bist_a_addr = single_addr;
    assign bist_b_addr = single_addr;
    assign bist_a_din = {32{single_data}};
    assign bist_b_din = {32{single_data}};

    // Read data of the two-port memories, straight out of the macros
    reg [191:0] dual_a_q;
    reg [191:0] dual_b_q;

    always @(posedge clk) begin
        dual_a_q <= fm_a_dout;
        dual_b_q <= fm_b_dout;
    end

    // Compare pipeline, two cycles behind the read
    reg [9:0] check_issue;
    reg [9:0] check_data;
    reg       expect_issue;
    reg       expect_data;
    reg       port_a_issue;
    reg       port_a_data;
    reg [1:0] tail;

    wire read_now = active & single_ren;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_issue <= 10'd0;
            check_data <= 10'd0;
            tail <= 2'b00;
        end else begin
            check_issue <= {~address[9], 5'b11111, 3'b111, ~address[9] & ~address[8]} & {10{read_now}};
            check_data <= check_issue;
            tail <= {tail[0], active};
        end
        expect_issue <= single_data;
        expect_data <= expect_issue;
        port_a_issue <= pass;
        port_a_data <= port_a_issue;
    end

    wire [15:0] expect16 = {16{expect_data}};
    wire [31:0] expect32 = {32{expect_data}};
    wire [63:0] expect64 = {64{expect_data}};
    wire [191:0] dual_q = port_a_data ? dual_a_q : dual_b_q;
    wire [9:0] mismatch;

    assign mismatch[0] = descriptor_q != expect64;
    assign mismatch[1] = x_table_q != expect16;
    assign mismatch[2] = y_table_q != expect16;
    assign mismatch[3] = topology_q != expect16;

    genvar memory;
    generate
        for (memory = 0; memory < 6; memory = memory + 1) begin : g_dual
            assign mismatch[4 + memory] = dual_q[32 * memory +: 32] != expect32;
        end
    endgenerate

    // Sticky result and completion
    always @(posedge clk) begin
        if (!rst_n || start) begin
            result <= 10'd0;
            done <= 1'b0;
        end else begin
            result <= result | (mismatch & check_data);
            if (tail == 2'b10)
                done <= 1'b1;
        end
    end

    assign busy = active | (|tail);

endmodule
