// ----------------------------------------------------------------------------
// sram_store.sv : 256x32 estimator store with its pin drivers
// ----------------------------------------------------------------------------
module sram_store (
    input  logic        clk,
    input  logic        port0_select_n,
    input  logic        port0_write_enable_n,
    input  logic [3:0]  port0_mask_inv,
    input  logic [7:0]  port0_addr_inv,
    input  logic [31:0] port0_write_data,
    output logic [31:0] port0_read_data,
    input  logic        port1_select_n,
    input  logic [7:0]  port1_addr_inv,
    output logic [31:0] port1_read_data
);

    logic [3:0] port0_mask;
    logic [7:0] port0_addr;
    logic [7:0] port1_addr;

    // Address and mask pins have a 40 ps slew limit. Each is driven by its own
    // strong clock inverter placed at the pin, so the registers hold inverted values.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_addr_driver
        sky130_fd_sc_hd__clkinv_8 u_port0_driver (
            .A (port0_addr_inv[bit_index]),
            .Y (port0_addr[bit_index])
        );
        sky130_fd_sc_hd__clkinv_8 u_port1_driver (
            .A (port1_addr_inv[bit_index]),
            .Y (port1_addr[bit_index])
        );
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_mask_driver
        sky130_fd_sc_hd__clkinv_8 u_driver (
            .A (port0_mask_inv[bit_index]),
            .Y (port0_mask[bit_index])
        );
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (port0_select_n),
        .web0   (port0_write_enable_n),
        .wmask0 (port0_mask),
        .addr0  (port0_addr),
        .din0   (port0_write_data),
        .dout0  (port0_read_data),
        .clk1   (clk),
        .csb1   (port1_select_n),
        .addr1  (port1_addr),
        .dout1  (port1_read_data)
    );

endmodule
