// ----------------------------------------------------------------------------
// store_macro.sv : estimator store macro pins with free read words
// ----------------------------------------------------------------------------
// The macro registers its pins on the rising edge, and the read word appears
// after the falling edge and holds until the next read (tb/models/
// sram_macros.sv). Here the word of a read is read_word0 or read_word1,
// nets left undriven, which the proof exposes as free inputs of every cycle.
// A variable would be folded to x instead.
// channel_miter asks only that both sides read one word from one address in
// one cycle, so the proof covers every content of the store and every write.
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

    logic        csb0_reg;
    logic        web0_reg;
    logic [3:0]  wmask0_reg;
    logic [7:0]  addr0_reg;
    logic [31:0] din0_reg;
    logic        csb1_reg;
    logic [7:0]  addr1_reg;
    logic [31:0] dout0_held;
    logic [31:0] dout1_held;
    wire  [31:0] read_word0;
    wire  [31:0] read_word1;

    always_ff @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
        dout0_held <= dout0;
    end

    always_ff @(posedge clk1) begin
        csb1_reg   <= csb1;
        addr1_reg  <= addr1;
        dout1_held <= dout1;
    end

    assign dout0 = (!csb0_reg && web0_reg) ? read_word0 : dout0_held;
    assign dout1 = !csb1_reg ? read_word1 : dout1_held;

endmodule
