// ----------------------------------------------------------------------------
// abstract.v : ports of the small block for the abstract check case
// ----------------------------------------------------------------------------
module case_block (ack,
    bus,
    clk,
    din,
    dout,
    req);
 output ack;
 input [1:0] bus;
 input clk;
 input din;
 output dout;
 input req;
endmodule
