// Partial product cell

(* techmap_celltype = "$_AND_" *)
module partial_product (A, B, Y);
    input  A;
    input  B;
    output Y;

    sky130_fd_sc_hd__and2_1 _TECHMAP_REPLACE_ (
        .A (A),
        .B (B),
        .X (Y)
    );
endmodule
