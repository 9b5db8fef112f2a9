// Register file of the core: configuration, status, commands and ring access to the memories.
// Each request from the ring is decoded in the cycle it arrives. Register
// accesses are answered in that cycle, and memory accesses go out on the
// broadcast memory bus and are answered when the owning unit reports done.
// Every refusal rule of the register ring is checked here, before anything
// changes.

module register_file #(
    parameter DELAY_DEPTH = 48
) (
    input             clk,
    input             rst_n,
    input             func_mode,
    input             req_valid,
    input             req_write,
    input      [15:0] req_addr,
    input      [31:0] req_wdata,
    output reg        resp_valid,
    output reg        resp_refused,
    output reg [31:0] resp_rdata,
    output reg        cmd_start,
    output reg        cmd_stop,
    output reg        cmd_clear,
    output reg        fifo_error_clear,
    output reg        latency_write,
    output reg [7:0]  cfg_seq_start,
    output reg [9:0]  cfg_x_start,
    output reg [9:0]  cfg_x_lo,
    output reg [9:0]  cfg_x_hi,
    output reg [9:0]  cfg_x_step,
    output reg [9:0]  cfg_y_start,
    output reg [9:0]  cfg_y_lo,
    output reg [9:0]  cfg_y_hi,
    output reg [9:0]  cfg_y_step,
    output reg [99:0] cfg_bitsel,
    output reg [7:0]  cfg_topo_ctrl,
    output reg [15:0] cfg_cmp_mask,
    output reg [5:0]  cfg_latency,
    output reg [2:0]  cfg_win_base,
    output reg [15:0] cfg_row_thresh,
    output reg [14:0] cfg_col_thresh,
    input             pg_busy,
    input             clearing,
    input             rx_valid,
    input             rx_started,
    input             fifo_error,
    input             bist_done,
    input      [9:0]  bist_result,
    input      [31:0] fail_count,
    input      [31:0] win_miss,
    input      [15:0] fail_bits,
    input      [31:0] vector_count,
    output reg        rmem_req,
    output            rmem_write,
    output     [15:0] rmem_addr,
    output     [31:0] rmem_wdata,
    input             pg_rmem_done,
    input      [31:0] pg_rmem_rdata,
    input             fc_rmem_done,
    input      [31:0] fc_rmem_rdata
);

    // Register addresses
    localparam [4:0] ADDR_ID = 5'h00;
    localparam [4:0] ADDR_CTRL = 5'h01;
    localparam [4:0] ADDR_STATUS = 5'h02;
    localparam [4:0] ADDR_LATENCY = 5'h03;
    localparam [4:0] ADDR_CMP_MASK = 5'h04;
    localparam [4:0] ADDR_WIN_BASE = 5'h05;
    localparam [4:0] ADDR_ROW_THRESH = 5'h06;
    localparam [4:0] ADDR_COL_THRESH = 5'h07;
    localparam [4:0] ADDR_X_START = 5'h08;
    localparam [4:0] ADDR_X_LO = 5'h09;
    localparam [4:0] ADDR_X_HI = 5'h0A;
    localparam [4:0] ADDR_X_STEP = 5'h0B;
    localparam [4:0] ADDR_Y_START = 5'h0C;
    localparam [4:0] ADDR_Y_LO = 5'h0D;
    localparam [4:0] ADDR_Y_HI = 5'h0E;
    localparam [4:0] ADDR_Y_STEP = 5'h0F;
    localparam [4:0] ADDR_BITSEL0 = 5'h10;
    localparam [4:0] ADDR_BITSEL1 = 5'h11;
    localparam [4:0] ADDR_BITSEL2 = 5'h12;
    localparam [4:0] ADDR_BITSEL3 = 5'h13;
    localparam [4:0] ADDR_TOPO_CTRL = 5'h14;
    localparam [4:0] ADDR_SEQ_START = 5'h15;
    localparam [4:0] ADDR_FAIL_COUNT = 5'h16;
    localparam [4:0] ADDR_WIN_MISS = 5'h17;
    localparam [4:0] ADDR_FAIL_BITS = 5'h18;
    localparam [4:0] ADDR_BIST_RESULT = 5'h19;
    localparam [4:0] ADDR_VECTOR_COUNT = 5'h1A;

    localparam [7:0] DEPTH_FIELD = DELAY_DEPTH;
    localparam [5:0] LATENCY_MIN = 6'd4;
    localparam [5:0] LATENCY_MAX = DELAY_DEPTH - 1;

    // Identity map of the bit selects: address bit i takes table bit 16 + i
    // below bit 10 and table bit i - 10 from bit 10 up.
    localparam [99:0] BITSEL_RESET = {
        5'd9, 5'd8, 5'd7, 5'd6, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0,
        5'd25, 5'd24, 5'd23, 5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd16
    };

    // Running until the last vector has retired
    // pg_busy falls when the last vector leaves the output registers, and the
    // fail map takes up to L + 12 cycles more to retire it.
    reg [6:0] drain;

    always @(posedge clk) begin
        if (!rst_n) begin
            drain <= 7'd0;
        end else if (pg_busy) begin
            drain <= {1'b0, cfg_latency} + 7'd12;
        end else if (drain != 7'd0) begin
            drain <= drain - 7'd1;
        end
    end

    wire running = pg_busy || (drain != 7'd0);

    // Request decode
    wire [4:0] register_index = req_addr[4:0];
    wire register_hit = (req_addr < 16'h001B);
    wire memory_hit = (req_addr >= 16'h0200) && (req_addr < 16'h2600);
    wire memory_allowed = func_mode && !running && !clearing;
    wire memory_start = req_valid && memory_hit && memory_allowed;

    wire [2:0] command = req_wdata[2:0];
    wire command_start = (command == 3'b001);
    wire command_stop = (command == 3'b010);
    wire command_clear = (command == 3'b100);
    wire command_none = (command == 3'b000);
    wire start_allowed = !running && !clearing;
    wire clear_allowed = !running && !clearing && func_mode;
    wire command_ok = command_none || command_stop || (command_start && start_allowed) || (command_clear && clear_allowed);

    wire [5:0] latency_value = req_wdata[5:0];
    wire latency_ok = rx_started && (latency_value >= LATENCY_MIN) && (latency_value <= LATENCY_MAX);

    reg write_refused;

    always @(*) begin
        if (register_index == ADDR_CTRL) begin
            write_refused = !command_ok;
        end else if (running) begin
            write_refused = 1'b1;
        end else if (register_index == ADDR_LATENCY) begin
            write_refused = !latency_ok;
        end else begin
            write_refused = 1'b0;
        end
    end

    wire register_write = req_valid && register_hit && req_write && !write_refused;

    // Register read
    reg [31:0] read_data;

    always @(*) begin
        case (register_index)
            ADDR_ID: read_data = {24'h0A1F00, DEPTH_FIELD};
            ADDR_STATUS: read_data = {25'd0, |bist_result, bist_done, fifo_error, rx_started, rx_valid, clearing, running};
            ADDR_LATENCY: read_data = {26'd0, cfg_latency};
            ADDR_CMP_MASK: read_data = {16'd0, cfg_cmp_mask};
            ADDR_WIN_BASE: read_data = {29'd0, cfg_win_base};
            ADDR_ROW_THRESH: read_data = {16'd0, cfg_row_thresh};
            ADDR_COL_THRESH: read_data = {17'd0, cfg_col_thresh};
            ADDR_X_START: read_data = {22'd0, cfg_x_start};
            ADDR_X_LO: read_data = {22'd0, cfg_x_lo};
            ADDR_X_HI: read_data = {22'd0, cfg_x_hi};
            ADDR_X_STEP: read_data = {22'd0, cfg_x_step};
            ADDR_Y_START: read_data = {22'd0, cfg_y_start};
            ADDR_Y_LO: read_data = {22'd0, cfg_y_lo};
            ADDR_Y_HI: read_data = {22'd0, cfg_y_hi};
            ADDR_Y_STEP: read_data = {22'd0, cfg_y_step};
            ADDR_BITSEL0: read_data = {2'd0, cfg_bitsel[29:0]};
            ADDR_BITSEL1: read_data = {2'd0, cfg_bitsel[59:30]};
            ADDR_BITSEL2: read_data = {2'd0, cfg_bitsel[89:60]};
            ADDR_BITSEL3: read_data = {22'd0, cfg_bitsel[99:90]};
            ADDR_TOPO_CTRL: read_data = {24'd0, cfg_topo_ctrl};
            ADDR_SEQ_START: read_data = {24'd0, cfg_seq_start};
            ADDR_FAIL_COUNT: read_data = fail_count;
            ADDR_WIN_MISS: read_data = win_miss;
            ADDR_FAIL_BITS: read_data = {16'd0, fail_bits};
            ADDR_BIST_RESULT: read_data = {22'd0, bist_result};
            ADDR_VECTOR_COUNT: read_data = vector_count;
            default: read_data = 32'd0;
        endcase
    end

    // Configuration registers
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_latency <= 6'd0;
            cfg_cmp_mask <= 16'd0;
            cfg_win_base <= 3'd0;
            cfg_row_thresh <= 16'd0;
            cfg_col_thresh <= 15'd0;
            cfg_x_start <= 10'd0;
            cfg_x_lo <= 10'd0;
            cfg_x_hi <= 10'd0;
            cfg_x_step <= 10'd0;
            cfg_y_start <= 10'd0;
            cfg_y_lo <= 10'd0;
            cfg_y_hi <= 10'd0;
            cfg_y_step <= 10'd0;
            cfg_bitsel <= BITSEL_RESET;
            cfg_topo_ctrl <= 8'd0;
            cfg_seq_start <= 8'd0;
        end else if (register_write) begin
            case (register_index)
                ADDR_LATENCY: cfg_latency <= latency_value;
                ADDR_CMP_MASK: cfg_cmp_mask <= req_wdata[15:0];
                ADDR_WIN_BASE: cfg_win_base <= req_wdata[2:0];
                ADDR_ROW_THRESH: cfg_row_thresh <= req_wdata[15:0];
                ADDR_COL_THRESH: cfg_col_thresh <= req_wdata[14:0];
                ADDR_X_START: cfg_x_start <= req_wdata[9:0];
                ADDR_X_LO: cfg_x_lo <= req_wdata[9:0];
                ADDR_X_HI: cfg_x_hi <= req_wdata[9:0];
                ADDR_X_STEP: cfg_x_step <= req_wdata[9:0];
                ADDR_Y_START: cfg_y_start <= req_wdata[9:0];
                ADDR_Y_LO: cfg_y_lo <= req_wdata[9:0];
                ADDR_Y_HI: cfg_y_hi <= req_wdata[9:0];
                ADDR_Y_STEP: cfg_y_step <= req_wdata[9:0];
                ADDR_BITSEL0: cfg_bitsel[29:0] <= req_wdata[29:0];
                ADDR_BITSEL1: cfg_bitsel[59:30] <= req_wdata[29:0];
                ADDR_BITSEL2: cfg_bitsel[89:60] <= req_wdata[29:0];
                ADDR_BITSEL3: cfg_bitsel[99:90] <= req_wdata[9:0];
                ADDR_TOPO_CTRL: cfg_topo_ctrl <= req_wdata[7:0];
                ADDR_SEQ_START: cfg_seq_start <= req_wdata[7:0];
                default: ;
            endcase
        end
    end

    // Command pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_start <= 1'b0;
            cmd_stop <= 1'b0;
            cmd_clear <= 1'b0;
            fifo_error_clear <= 1'b0;
            latency_write <= 1'b0;
        end else begin
            cmd_start <= register_write && (register_index == ADDR_CTRL) && command_start;
            cmd_stop <= register_write && (register_index == ADDR_CTRL) && command_stop;
            cmd_clear <= register_write && (register_index == ADDR_CTRL) && command_clear;
            fifo_error_clear <= register_write && (register_index == ADDR_STATUS) && req_wdata[4];
            latency_write <= register_write && (register_index == ADDR_LATENCY);
        end
    end

    // Memory access
    // The owning unit answers within 8 cycles. After 16 cycles without an
    // answer the access is given up and refused, so that a request to a
    // unit that never answers cannot hang the ring.
    reg       waiting;
    reg [3:0] wait_cycles;

    wire memory_done = pg_rmem_done || fc_rmem_done;
    wire [31:0] memory_rdata = pg_rmem_rdata | fc_rmem_rdata;
    wire timed_out = (wait_cycles == 4'd15);

    always @(posedge clk) begin
        if (!rst_n) begin
            rmem_req <= 1'b0;
            waiting <= 1'b0;
            wait_cycles <= 4'd0;
        end else begin
            rmem_req <= memory_start;
            if (memory_start) begin
                waiting <= 1'b1;
                wait_cycles <= 4'd0;
            end else if (waiting) begin
                if (memory_done || timed_out) begin
                    waiting <= 1'b0;
                end
                wait_cycles <= wait_cycles + 4'd1;
            end
        end
    end

    // The request fields are held by the ring until it is answered
    assign rmem_write = req_write;
    assign rmem_addr = req_addr;
    assign rmem_wdata = req_wdata;

    // Response
    always @(*) begin
        if (waiting) begin
            resp_valid = memory_done || timed_out;
            resp_refused = !memory_done;
            resp_rdata = (memory_done && !req_write) ? memory_rdata : 32'd0;
        end else if (req_valid && register_hit) begin
            resp_valid = 1'b1;
            resp_refused = req_write && write_refused;
            resp_rdata = req_write ? 32'd0 : read_data;
        end else begin
            resp_valid = req_valid && !memory_start;
            resp_refused = 1'b1;
            resp_rdata = 32'd0;
        end
    end

endmodule
