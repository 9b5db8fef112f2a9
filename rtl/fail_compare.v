// Masked compare of the returned word against the delayed vector, with the fail counters
module fail_compare (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        func_mode,
    input  wire        rx_valid,
    input  wire [15:0] received,
    input  wire [15:0] expected,
    input  wire [15:0] mask,
    input  wire [19:0] address,
    input  wire        compare,
    input  wire [2:0]  win_base,
    input  wire        cmd_clear,
    output reg         fail_flag_func,
    output reg         update_valid,
    output reg  [19:0] update_address,
    output reg  [31:0] fail_count,
    output reg  [31:0] win_miss,
    output reg  [15:0] fail_bits
);

    // Compare stage

    wire [15:0] difference = (received ^ expected) & mask;
    wire        failing = compare & rx_valid & func_mode & (difference != 16'd0);
    wire        in_window = (address[19:17] == win_base);

    reg         failed;
    reg         missed;
    reg  [15:0] fail_vector;

    always @(posedge clk) begin
        if (!rst_n) begin
            failed <= 1'b0;
            missed <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            failed <= failing;
            missed <= failing & ~in_window;
            update_valid <= failing & in_window;
        end
    end

    always @(posedge clk) begin
        fail_vector <= difference;
        update_address <= address;
    end

    // Fail flag

    always @(posedge clk) begin
        if (!rst_n) begin
            fail_flag_func <= 1'b0;
        end else begin
            fail_flag_func <= failed;
        end
    end

    // Counters

    always @(posedge clk) begin
        if (!rst_n || cmd_clear) begin
            fail_count <= 32'd0;
            win_miss <= 32'd0;
            fail_bits <= 16'd0;
        end else begin
            if (failed && fail_count != 32'hFFFF_FFFF) begin
                fail_count <= fail_count + 32'd1;
            end
            if (missed && win_miss != 32'hFFFF_FFFF) begin
                win_miss <= win_miss + 32'd1;
            end
            if (failed) begin
                fail_bits <= fail_bits | fail_vector;
            end
        end
    end

endmodule
