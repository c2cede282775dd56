// ----------------------------------------------------------------------------
// sram_bank.sv : 512x32 capture macro with its pin drivers
// ----------------------------------------------------------------------------
module sram_bank (
    input  logic        clk,
    input  logic        chip_select_n,
    input  logic        write_enable_n,
    input  logic [3:0]  write_mask_inv,
    input  logic [8:0]  addr_inv,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [3:0]  write_mask;
    logic [8:0]  addr;
    logic [31:0] port1_data;

    // Address and mask pins have a 40 ps slew limit. Each is driven by its own
    // strong clock inverter placed at the pin, so the registers hold inverted values.
    for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_addr_driver
        sky130_fd_sc_hd__clkinv_8 u_driver (
            .A (addr_inv[bit_index]),
            .Y (addr[bit_index])
        );
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_mask_driver
        sky130_fd_sc_hd__clkinv_8 u_driver (
            .A (write_mask_inv[bit_index]),
            .Y (write_mask[bit_index])
        );
    end

    // Port 1 is unused. Its clock follows port 0 so that its pins are timed, and
    // it stays deselected.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (chip_select_n),
        .web0   (write_enable_n),
        .wmask0 (write_mask),
        .addr0  (addr),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (port1_data)
    );

endmodule
