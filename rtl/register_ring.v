// Register ring: the 50-bit frame on the ring clock and its handshake into the core.
// A ring_load with no request pending moves the frame into the request register
// and loads the frame with the last response. The request crosses into the core
// with a toggle, the core copies it and answers into a response register that it
// holds until the next request, and the answer returns with a second toggle.
// While the core is in reset its side acknowledges every request at once with
// status refused, so the two toggles never fall out of step and need no reset
// from the other domain. A ring reset does reach the core side, synchronized.

module register_ring (
    input             ring_clock,
    input             ring_rst_n,
    input             ring_sdi,
    input             ring_load,
    output            ring_sdo,
    input             clk,
    input             rst_n,
    output reg        req_valid,
    output reg        req_write,
    output reg [15:0] req_addr,
    output reg [31:0] req_wdata,
    input             resp_valid,
    input             resp_refused,
    input      [31:0] resp_rdata
);

    localparam [1:0] OP_WRITE = 2'b01;
    localparam [1:0] OP_READ = 2'b10;

    localparam [1:0] STATUS_NONE = 2'b00;
    localparam [1:0] STATUS_DONE = 2'b01;
    localparam [1:0] STATUS_REFUSED = 2'b10;
    localparam [1:0] STATUS_OVERRUN = 2'b11;

    // Ring side

    reg  [49:0] frame;
    reg         ring_write;
    reg  [15:0] ring_addr;
    reg  [31:0] ring_wdata;
    reg         ring_toggle;
    reg         pending;
    reg  [1:0]  ring_status;
    wire        ack_sync;

    reg         core_toggle;
    reg  [1:0]  core_status;
    reg  [31:0] core_rdata;

    wire [1:0]  frame_op = frame[49:48];
    wire        frame_request = (frame_op == OP_WRITE) || (frame_op == OP_READ);
    wire        answered = pending && (ack_sync == ring_toggle);
    wire        busy = pending && !answered;

    // A request that is answered at this very edge is reported at once,
    // instead of being counted as still pending.
    // The core's status and data are stable here, because the core changes
    // them only for the next request, which has not been sent yet.
    wire [1:0]  last_status = answered ? core_status : ring_status;
    wire [15:0] last_addr = (last_status == STATUS_NONE) ? 16'd0 : ring_addr;
    wire [31:0] last_data = (last_status == STATUS_DONE) ? core_rdata : 32'd0;

    synchronizer u_ack_sync (
        .clk (ring_clock),
        .d   (core_toggle),
        .q   (ack_sync)
    );

    always @(posedge ring_clock) begin
        if (!ring_rst_n) begin
            frame <= 50'd0;
            ring_toggle <= 1'b0;
            pending <= 1'b0;
            ring_status <= STATUS_NONE;
        end else begin
            if (answered) begin
                pending <= 1'b0;
                ring_status <= core_status;
            end

            if (ring_load && busy) begin
                frame <= {STATUS_OVERRUN, frame[47:32], 32'd0};
            end else if (ring_load) begin
                frame <= {last_status, last_addr, last_data};
                ring_status <= STATUS_NONE;
                if (frame_request) begin
                    ring_toggle <= !ring_toggle;
                    pending <= 1'b1;
                end
            end else begin
                frame <= {frame[48:0], ring_sdi};
            end
        end
    end

    assign ring_sdo = frame[49];

    // Request register
    // No reset, so that a ring reset in mid-request never changes the fields
    // that the core may still be reading.
    always @(posedge ring_clock) begin
        if (ring_rst_n && ring_load && !busy && frame_request) begin
            ring_write <= (frame_op == OP_WRITE);
            ring_addr <= frame[47:32];
            ring_wdata <= frame[31:0];
        end
    end

    // Core side

    wire request_sync;
    wire ring_rst_sync_n;
    reg  core_busy;
    reg  discard;

    synchronizer u_request_sync (
        .clk (clk),
        .d   (ring_toggle),
        .q   (request_sync)
    );

    synchronizer u_ring_reset_sync (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (ring_rst_sync_n)
    );

    wire new_request = ring_rst_sync_n && !core_busy && (request_sync != core_toggle);

    // A ring reset clears the core's toggle at once, but an access already
    // handed to the register file runs to its end and its answer is dropped,
    // so that the register file never sees a second request while busy.
    // Status and data change only together with the toggle, because the ring
    // samples them a few ring cycles after the toggle without a handshake.
    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            core_busy <= 1'b0;
            discard <= 1'b0;
            core_toggle <= ring_rst_sync_n && request_sync;
            if (ring_rst_sync_n && request_sync != core_toggle) begin
                core_status <= STATUS_REFUSED;
                core_rdata <= 32'd0;
            end
        end else begin
            req_valid <= new_request;

            if (new_request) begin
                core_busy <= 1'b1;
            end

            if (!ring_rst_sync_n) begin
                core_toggle <= 1'b0;
                if (core_busy && !resp_valid) begin
                    discard <= 1'b1;
                end
            end

            if (resp_valid) begin
                core_busy <= 1'b0;
                discard <= 1'b0;
                if (ring_rst_sync_n && !discard) begin
                    core_toggle <= !core_toggle;
                    core_status <= resp_refused ? STATUS_REFUSED : STATUS_DONE;
                    core_rdata <= resp_refused ? 32'd0 : resp_rdata;
                end
            end
        end
    end

    // Request copy in the core
    // Taken while the ring holds the fields stable, so that everything after
    // it is timed in the core domain.
    always @(posedge clk) begin
        if (new_request) begin
            req_write <= ring_write;
            req_addr <= ring_addr;
            req_wdata <= ring_wdata;
        end
    end

endmodule
