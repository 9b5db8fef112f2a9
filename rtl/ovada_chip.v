// Chip top: the pad ring around the core

module ovada_chip #(
    parameter DELAY_DEPTH = 48
) (
    output [19:0] pat_addr,
    output [15:0] pat_data,
    output [2:0]  pat_strobe,
    output        pat_clk,
    input  [15:0] rtn_data,
    input         clk_core,
    // The pin also clears the shift-phase counter directly
    // verilator lint_off SYNCASYNCNET
    input         rst_core_n,
    // verilator lint_on SYNCASYNCNET
    input         clk_rx,
    input         rst_rx_n,
    input         ring_clk,
    input         rst_ring_n,
    input         ring_sdi,
    input         ring_load,
    output        ring_sdo,
    input  [1:0]  test_mode,
    input         scan_en,
    output        fail_flag
);

    wire [19:0] pat_addr_c2p;
    wire [15:0] pat_data_c2p;
    wire [2:0]  pat_strobe_c2p;
    wire        pat_clk_c2p;
    wire [15:0] rtn_data_p2c;
    wire        clk_core_p2c;
    wire        rst_core_n_p2c;
    wire        clk_rx_p2c;
    wire        rst_rx_n_p2c;
    wire        ring_clk_p2c;
    wire        rst_ring_n_p2c;
    wire        ring_sdi_p2c;
    wire        ring_load_p2c;
    wire        ring_sdo_c2p;
    wire [1:0]  test_mode_p2c;
    wire        scan_en_p2c;
    wire        fail_flag_c2p;

    ovada_core #(
        .DELAY_DEPTH (DELAY_DEPTH)
    ) u_core (
        .clk_core   (clk_core_p2c),
        .rst_core_n (rst_core_n_p2c),
        .clk_rx     (clk_rx_p2c),
        .rst_rx_n   (rst_rx_n_p2c),
        .ring_clk   (ring_clk_p2c),
        .rst_ring_n (rst_ring_n_p2c),
        .ring_sdi   (ring_sdi_p2c),
        .ring_load  (ring_load_p2c),
        .ring_sdo   (ring_sdo_c2p),
        .test_mode  (test_mode_p2c),
        .scan_en    (scan_en_p2c),
        .pat_addr   (pat_addr_c2p),
        .pat_data   (pat_data_c2p),
        .pat_strobe (pat_strobe_c2p),
        .pat_clk    (pat_clk_c2p),
        .rtn_data   (rtn_data_p2c),
        .fail_flag  (fail_flag_c2p)
    );

    // Input pins
    // The pad terminal is inout, which lint takes for a second driver of an
    // input port, so every input reaches its pad through a wire. Lint also
    // misses the use of a bit of such a wire on an inout terminal.
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] rtn_data_pad = rtn_data;
    wire        clk_core_pad = clk_core;
    wire        rst_core_n_pad = rst_core_n;
    wire        clk_rx_pad = clk_rx;
    wire        rst_rx_n_pad = rst_rx_n;
    wire        ring_clk_pad = ring_clk;
    wire        rst_ring_n_pad = rst_ring_n;
    wire        ring_sdi_pad = ring_sdi;
    wire        ring_load_pad = ring_load;
    wire [1:0]  test_mode_pad = test_mode;
    wire        scan_en_pad = scan_en;
    // verilator lint_on UNUSEDSIGNAL

    // Pad supplies are left out here and connected by the flow, because the
    // kit's timing views carry them as supply pins and not as ports.
    // verilator lint_off PINMISSING

    // North pads
    sg13g2_IOPadOut16mA u_pad_pat_addr_0 (.pad(pat_addr[0]), .c2p(pat_addr_c2p[0]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_1 (.pad(pat_addr[1]), .c2p(pat_addr_c2p[1]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_2 (.pad(pat_addr[2]), .c2p(pat_addr_c2p[2]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_3 (.pad(pat_addr[3]), .c2p(pat_addr_c2p[3]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_4 (.pad(pat_addr[4]), .c2p(pat_addr_c2p[4]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_5 (.pad(pat_addr[5]), .c2p(pat_addr_c2p[5]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_6 (.pad(pat_addr[6]), .c2p(pat_addr_c2p[6]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_7 (.pad(pat_addr[7]), .c2p(pat_addr_c2p[7]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_8 (.pad(pat_addr[8]), .c2p(pat_addr_c2p[8]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_9 (.pad(pat_addr[9]), .c2p(pat_addr_c2p[9]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_10 (.pad(pat_addr[10]), .c2p(pat_addr_c2p[10]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_11 (.pad(pat_addr[11]), .c2p(pat_addr_c2p[11]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_12 (.pad(pat_addr[12]), .c2p(pat_addr_c2p[12]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_13 (.pad(pat_addr[13]), .c2p(pat_addr_c2p[13]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_14 (.pad(pat_addr[14]), .c2p(pat_addr_c2p[14]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_15 (.pad(pat_addr[15]), .c2p(pat_addr_c2p[15]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_16 (.pad(pat_addr[16]), .c2p(pat_addr_c2p[16]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_17 (.pad(pat_addr[17]), .c2p(pat_addr_c2p[17]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_18 (.pad(pat_addr[18]), .c2p(pat_addr_c2p[18]));
    sg13g2_IOPadOut16mA u_pad_pat_addr_19 (.pad(pat_addr[19]), .c2p(pat_addr_c2p[19]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    // East pads
    sg13g2_IOPadOut16mA u_pad_pat_data_0 (.pad(pat_data[0]), .c2p(pat_data_c2p[0]));
    sg13g2_IOPadOut16mA u_pad_pat_data_1 (.pad(pat_data[1]), .c2p(pat_data_c2p[1]));
    sg13g2_IOPadOut16mA u_pad_pat_data_2 (.pad(pat_data[2]), .c2p(pat_data_c2p[2]));
    sg13g2_IOPadOut16mA u_pad_pat_data_3 (.pad(pat_data[3]), .c2p(pat_data_c2p[3]));
    sg13g2_IOPadOut16mA u_pad_pat_data_4 (.pad(pat_data[4]), .c2p(pat_data_c2p[4]));
    sg13g2_IOPadOut16mA u_pad_pat_data_5 (.pad(pat_data[5]), .c2p(pat_data_c2p[5]));
    sg13g2_IOPadOut16mA u_pad_pat_data_6 (.pad(pat_data[6]), .c2p(pat_data_c2p[6]));
    sg13g2_IOPadOut16mA u_pad_pat_data_7 (.pad(pat_data[7]), .c2p(pat_data_c2p[7]));
    sg13g2_IOPadOut16mA u_pad_pat_data_8 (.pad(pat_data[8]), .c2p(pat_data_c2p[8]));
    sg13g2_IOPadOut16mA u_pad_pat_data_9 (.pad(pat_data[9]), .c2p(pat_data_c2p[9]));
    sg13g2_IOPadOut16mA u_pad_pat_data_10 (.pad(pat_data[10]), .c2p(pat_data_c2p[10]));
    sg13g2_IOPadOut16mA u_pad_pat_data_11 (.pad(pat_data[11]), .c2p(pat_data_c2p[11]));
    sg13g2_IOPadOut16mA u_pad_pat_data_12 (.pad(pat_data[12]), .c2p(pat_data_c2p[12]));
    sg13g2_IOPadOut16mA u_pad_pat_data_13 (.pad(pat_data[13]), .c2p(pat_data_c2p[13]));
    sg13g2_IOPadOut16mA u_pad_pat_data_14 (.pad(pat_data[14]), .c2p(pat_data_c2p[14]));
    sg13g2_IOPadOut16mA u_pad_pat_data_15 (.pad(pat_data[15]), .c2p(pat_data_c2p[15]));
    sg13g2_IOPadOut16mA u_pad_pat_strobe_0 (.pad(pat_strobe[0]), .c2p(pat_strobe_c2p[0]));
    sg13g2_IOPadOut16mA u_pad_pat_strobe_1 (.pad(pat_strobe[1]), .c2p(pat_strobe_c2p[1]));
    sg13g2_IOPadOut16mA u_pad_pat_strobe_2 (.pad(pat_strobe[2]), .c2p(pat_strobe_c2p[2]));
    sg13g2_IOPadOut16mA u_pad_pat_clk (.pad(pat_clk), .c2p(pat_clk_c2p));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

    // West pads
    sg13g2_IOPadIn u_pad_rtn_data_0 (.pad(rtn_data_pad[0]), .p2c(rtn_data_p2c[0]));
    sg13g2_IOPadIn u_pad_rtn_data_1 (.pad(rtn_data_pad[1]), .p2c(rtn_data_p2c[1]));
    sg13g2_IOPadIn u_pad_rtn_data_2 (.pad(rtn_data_pad[2]), .p2c(rtn_data_p2c[2]));
    sg13g2_IOPadIn u_pad_rtn_data_3 (.pad(rtn_data_pad[3]), .p2c(rtn_data_p2c[3]));
    sg13g2_IOPadIn u_pad_rtn_data_4 (.pad(rtn_data_pad[4]), .p2c(rtn_data_p2c[4]));
    sg13g2_IOPadIn u_pad_rtn_data_5 (.pad(rtn_data_pad[5]), .p2c(rtn_data_p2c[5]));
    sg13g2_IOPadIn u_pad_rtn_data_6 (.pad(rtn_data_pad[6]), .p2c(rtn_data_p2c[6]));
    sg13g2_IOPadIn u_pad_rtn_data_7 (.pad(rtn_data_pad[7]), .p2c(rtn_data_p2c[7]));
    sg13g2_IOPadIn u_pad_rtn_data_8 (.pad(rtn_data_pad[8]), .p2c(rtn_data_p2c[8]));
    sg13g2_IOPadIn u_pad_rtn_data_9 (.pad(rtn_data_pad[9]), .p2c(rtn_data_p2c[9]));
    sg13g2_IOPadIn u_pad_rtn_data_10 (.pad(rtn_data_pad[10]), .p2c(rtn_data_p2c[10]));
    sg13g2_IOPadIn u_pad_rtn_data_11 (.pad(rtn_data_pad[11]), .p2c(rtn_data_p2c[11]));
    sg13g2_IOPadIn u_pad_rtn_data_12 (.pad(rtn_data_pad[12]), .p2c(rtn_data_p2c[12]));
    sg13g2_IOPadIn u_pad_rtn_data_13 (.pad(rtn_data_pad[13]), .p2c(rtn_data_p2c[13]));
    sg13g2_IOPadIn u_pad_rtn_data_14 (.pad(rtn_data_pad[14]), .p2c(rtn_data_p2c[14]));
    sg13g2_IOPadIn u_pad_rtn_data_15 (.pad(rtn_data_pad[15]), .p2c(rtn_data_p2c[15]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

    // South pads
    // The two reserved pads belong to the process monitor and temperature
    // sensor in the keep-out and have no core connection.
    (* keep *) sg13g2_IOPadAnalog u_pad_ana0 ();
    (* keep *) sg13g2_IOPadAnalog u_pad_ana1 ();
    sg13g2_IOPadIn u_pad_clk_rx (.pad(clk_rx_pad), .p2c(clk_rx_p2c));
    sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core_pad), .p2c(clk_core_p2c));
    sg13g2_IOPadIn u_pad_rst_core_n (.pad(rst_core_n_pad), .p2c(rst_core_n_p2c));
    sg13g2_IOPadIn u_pad_rst_rx_n (.pad(rst_rx_n_pad), .p2c(rst_rx_n_p2c));
    sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk_pad), .p2c(ring_clk_p2c));
    sg13g2_IOPadIn u_pad_rst_ring_n (.pad(rst_ring_n_pad), .p2c(rst_ring_n_p2c));
    sg13g2_IOPadIn u_pad_ring_sdi (.pad(ring_sdi_pad), .p2c(ring_sdi_p2c));
    sg13g2_IOPadIn u_pad_ring_load (.pad(ring_load_pad), .p2c(ring_load_p2c));
    sg13g2_IOPadIn u_pad_test_mode_0 (.pad(test_mode_pad[0]), .p2c(test_mode_p2c[0]));
    sg13g2_IOPadIn u_pad_test_mode_1 (.pad(test_mode_pad[1]), .p2c(test_mode_p2c[1]));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_p2c));
    sg13g2_IOPadOut16mA u_pad_ring_sdo (.pad(ring_sdo), .c2p(ring_sdo_c2p));
    sg13g2_IOPadOut16mA u_pad_fail_flag (.pad(fail_flag), .c2p(fail_flag_c2p));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    // verilator lint_on PINMISSING

endmodule
