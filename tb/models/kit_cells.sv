// ----------------------------------------------------------------------------
// kit_cells.sv : behavioural models of kit cells used in the RTL
// ----------------------------------------------------------------------------
module sky130_fd_sc_hd__sdlclkp_4 (
    output logic GCLK,
    input  logic SCE,
    input  logic GATE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sky130_fd_sc_hd__clkinv_8 (
    output logic Y,
    input  logic A
);

    assign Y = ~A;

endmodule
