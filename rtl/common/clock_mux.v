// Static clock select between the functional clock and the scan clock.
module clock_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clock_out
);

wire functional_select;

// The kit has no two-input mux, so an AO22 with a static select takes both
// clocks. Instantiated cells keep synthesis from merging the select into the
// clock path.
INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_select)
);

AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clock_out)
);

endmodule
