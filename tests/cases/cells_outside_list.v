// Netlist with removed cells

module cells_outside_list (
    input  wire       clk,
    input  wire [3:0] data_in,
    input  wire [1:0] select,
    output wire       data_out,
    output wire       flag
);

    wire selected;
    wire parity;
    wire held;
    wire strong;
    wire tie_low;
    wire tie_high;

    sky130_fd_sc_hd__mux4_1 u_select (
        .A0 (data_in[0]),
        .A1 (data_in[1]),
        .A2 (data_in[2]),
        .A3 (data_in[3]),
        .S0 (select[0]),
        .S1 (select[1]),
        .X  (selected)
    );

    sky130_fd_sc_hd__xor3_1 u_parity (
        .A (data_in[0]),
        .B (data_in[1]),
        .C (data_in[2]),
        .X (parity)
    );

    sky130_fd_sc_hd__dlxtp_1 u_hold (
        .D    (parity),
        .GATE (clk),
        .Q    (held)
    );

    sky130_fd_sc_hd__nand2_8 u_strong (
        .A (held),
        .B (tie_high),
        .Y (strong)
    );

    sky130_fd_sc_hd__nand2b_1 u_inverted (
        .A_N (strong),
        .B   (selected),
        .Y   (flag)
    );

    sky130_fd_sc_hd__dfxtp_1 \u_output.register  (
        .CLK (clk),
        .D   (selected),
        .Q   (data_out)
    );

    sky130_fd_sc_hd__conb_1 u_tie (
        .HI (tie_high),
        .LO (tie_low)
    );

    sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
    sky130_fd_sc_hd__fill_2 u_fill ();
    sky130_fd_sc_hd__diode_2 u_diode (
        .DIODE (tie_low)
    );

endmodule
