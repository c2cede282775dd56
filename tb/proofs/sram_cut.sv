// ----------------------------------------------------------------------------
// sram_cut.sv : SRAM macros with free read data, for proofs
// ----------------------------------------------------------------------------
// Read data is left undriven, so the proof scripts give it a free value in
// every cycle. Proofs that need equal data for equal reads constrain it.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);
endmodule

module sky130_fd_sc_hd__clkinv_8 (
    output logic Y,
    input  logic A
);

    assign Y = ~A;

endmodule
