// Logical X and Y address ALUs
//
// The address is a one-cycle loop, so every candidate next value and both carry tests are worked
// out from the current address in parallel, and the last step is a select. The step, wrap addend
// and limit of each axis are registered when an element starts, which keeps the configuration
// arithmetic out of the loop.
module address_generator (
    input  wire       clk,

    input  wire       load_start,
    input  wire       element_start,
    input  wire [1:0] next_mode,
    input  wire       next_down,
    input  wire       next_stepped,
    input  wire       step_now,

    input  wire [9:0] cfg_x_start,
    input  wire [9:0] cfg_x_lo,
    input  wire [9:0] cfg_x_hi,
    input  wire [9:0] cfg_x_step,
    input  wire [9:0] cfg_y_start,
    input  wire [9:0] cfg_y_lo,
    input  wire [9:0] cfg_y_hi,
    input  wire [9:0] cfg_y_step,

    output wire       x_wrap,
    output wire [9:0] x_next,
    output wire [9:0] y_next
);

    localparam MODE_SWEEP = 2'd0;
    localparam MODE_LOAD  = 2'd3;

    reg [9:0] x;
    reg [9:0] y;

    // Range of each axis
    reg [9:0] x_range;
    reg [9:0] y_range;

    always @(posedge clk) begin
        x_range <= cfg_x_hi - cfg_x_lo + 10'd1;
        y_range <= cfg_y_hi - cfg_y_lo + 10'd1;
    end

    // Per-element step constants
    wire [9:0]  x_step = next_stepped ? cfg_x_step : 10'd1;
    wire [9:0]  y_step = next_stepped ? cfg_y_step : 10'd1;
    wire [10:0] x_up_limit = {1'b0, cfg_x_hi} - {1'b0, x_step};
    wire [10:0] y_up_limit = {1'b0, cfg_y_hi} - {1'b0, y_step};
    wire [10:0] x_down_limit = {1'b0, cfg_x_lo} + {1'b0, x_step};
    wire [10:0] y_down_limit = {1'b0, cfg_y_lo} + {1'b0, y_step};

    // Both carry tests become "value < limit". Going up, x > HI - s is the same as ~x < ~(HI - s).
    // A limit outside 0..1023 makes the carry unconditional.
    reg       down;
    reg [9:0] x_add;
    reg [9:0] x_add_wrap;
    reg [9:0] x_limit;
    reg       x_carry_always;
    reg [9:0] y_add;
    reg [9:0] y_add_wrap;
    reg [9:0] y_limit;
    reg       y_carry_always;

    always @(posedge clk) begin
        if (element_start) begin
            down <= next_down;
            if (next_down) begin
                x_add <= -x_step;
                x_add_wrap <= x_range - x_step;
                x_limit <= x_down_limit[9:0];
                x_carry_always <= x_down_limit[10];
                y_add <= -y_step;
                y_add_wrap <= y_range - y_step;
                y_limit <= y_down_limit[9:0];
                y_carry_always <= y_down_limit[10];
            end else begin
                x_add <= x_step;
                x_add_wrap <= x_step - x_range;
                x_limit <= ~x_up_limit[9:0];
                x_carry_always <= x_up_limit[10];
                y_add <= y_step;
                y_add_wrap <= y_step - y_range;
                y_limit <= ~y_up_limit[9:0];
                y_carry_always <= y_up_limit[10];
            end
        end
    end

    // Loop: candidates and carries in parallel
    wire [9:0] x_compare = down ? x : ~x;
    wire [9:0] y_compare = down ? y : ~y;
    wire       x_carry = x_carry_always | (x_compare < x_limit);
    wire       y_carry = y_carry_always | (y_compare < y_limit);
    wire [9:0] x_plain = x + x_add;
    wire [9:0] x_wrapped = x + x_add_wrap;
    wire [9:0] y_plain = y + y_add;
    wire [9:0] y_wrapped = y + y_add_wrap;

    assign x_wrap = y_carry & x_carry;

    // Final select
    wire [9:0] x_stepped = y_carry ? (x_carry ? x_wrapped : x_plain) : x;
    wire [9:0] y_stepped = y_carry ? y_wrapped : y_plain;
    wire [9:0] x_left = step_now ? x_stepped : x;
    wire [9:0] y_left = step_now ? y_stepped : y;

    reg [9:0] x_first;
    reg [9:0] y_first;

    always @* begin
        case (next_mode)
            MODE_SWEEP: begin
                x_first = next_down ? cfg_x_hi : cfg_x_lo;
                y_first = next_down ? cfg_y_hi : cfg_y_lo;
            end
            MODE_LOAD: begin
                x_first = cfg_x_start;
                y_first = cfg_y_start;
            end
            default: begin
                x_first = x_left;
                y_first = y_left;
            end
        endcase
    end

    assign x_next = load_start ? cfg_x_start : element_start ? x_first : x_left;
    assign y_next = load_start ? cfg_y_start : element_start ? y_first : y_left;

    always @(posedge clk) begin
        x <= x_next;
        y <= y_next;
    end

endmodule
