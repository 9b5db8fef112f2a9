// Receive FIFO from the clk_rx capture registers to the core compare.
// The write side stores one returned word on every clk_rx edge, and the read side waits two core
// cycles after it first sees the synchronized write pointer move, then reads one word every cycle.
// A reset of either side, an underflow or an overflow clears both sides through a clear handshake,
// so the FIFO always restarts from empty with both pointers at zero.

module receive_fifo (
    input  wire        clk_rx,
    input  wire        rst_rx_n,
    input  wire [15:0] rtn_data,
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        latency_write,
    input  wire        fifo_error_clear,
    output reg  [15:0] read_data,
    output reg         rx_started,
    output reg         rx_valid,
    output reg         fifo_error
);

    // Write side

    reg  [15:0] captured;
    reg  [15:0] storage [0:7];
    reg  [3:0]  write_pointer;
    reg  [3:0]  write_gray;
    reg         rx_clear;
    wire        core_clear_rx;

    wire [3:0] write_pointer_next = write_pointer + 4'd1;
    wire       write_enable = rst_rx_n & ~rx_clear;

    always @(posedge clk_rx) begin
        captured <= rtn_data;
    end

    always @(posedge clk_rx) begin
        rx_clear <= ~rst_rx_n | core_clear_rx;
    end

    // The pointer is zeroed one edge after rx_clear rises, so the core sees rx_clear no later than
    // the pointer jump and never reads the jump as an underflow or overflow.
    always @(posedge clk_rx) begin
        if (rx_clear) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (rst_rx_n) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    always @(posedge clk_rx) begin
        if (write_enable) begin
            storage[write_pointer[2:0]] <= captured;
        end
    end

    // Crossings

    wire [3:0] write_gray_sync;
    wire       rx_clear_sync;
    reg        core_clear;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_pointer_sync
            synchronizer u_sync (
                .clk (clk_core),
                .d   (write_gray[bit_index]),
                .q   (write_gray_sync[bit_index])
            );
        end
    endgenerate

    synchronizer u_rx_clear_sync (
        .clk (clk_core),
        .d   (rx_clear),
        .q   (rx_clear_sync)
    );

    synchronizer u_core_clear_sync (
        .clk (clk_rx),
        .d   (core_clear),
        .q   (core_clear_rx)
    );

    // Read side

    reg  [3:0] read_pointer;
    reg  [1:0] start_delay;

    wire [3:0] write_binary;
    assign write_binary[3] = write_gray_sync[3];
    assign write_binary[2] = write_binary[3] ^ write_gray_sync[2];
    assign write_binary[1] = write_binary[2] ^ write_gray_sync[1];
    assign write_binary[0] = write_binary[1] ^ write_gray_sync[0];

    wire [3:0] fill = write_binary - read_pointer;
    wire       core_hold = core_clear | rx_clear_sync;
    wire       read_now = ~core_hold & (rx_started | (start_delay == 2'd2));
    wire       fault = read_now & ((fill == 4'd0) | (fill >= 4'd6));

    // core_clear stays high until the write side has answered with rx_clear, so that even a
    // one-cycle restart request clears the write pointer.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            core_clear <= 1'b1;
        end else if (fault) begin
            core_clear <= 1'b1;
        end else if (rx_clear_sync) begin
            core_clear <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_n || core_hold || fault) begin
            read_pointer <= 4'd0;
            start_delay <= 2'd0;
            rx_started <= 1'b0;
        end else if (read_now) begin
            read_pointer <= read_pointer + 4'd1;
            start_delay <= 2'd0;
            rx_started <= 1'b1;
        end else if (start_delay != 2'd0 || fill != 4'd0) begin
            start_delay <= start_delay + 2'd1;
        end
    end

    always @(posedge clk_core) begin
        if (read_now && !fault) begin
            read_data <= storage[read_pointer[2:0]];
        end
    end

    // Status

    always @(posedge clk_core) begin
        if (!rst_n || core_hold || fault) begin
            rx_valid <= 1'b0;
        end else if (latency_write && rx_started) begin
            rx_valid <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            fifo_error <= 1'b0;
        end else if (fault) begin
            fifo_error <= 1'b1;
        end else if (fifo_error_clear) begin
            fifo_error <= 1'b0;
        end
    end

endmodule
