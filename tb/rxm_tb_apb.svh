// ----------------------------------------------------------------------------
// rxm_tb_apb.svh : APB3 master, register accesses and status polling
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_CONTROL      = 12'h004;
    localparam logic [11:0] REG_STATUS       = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
    localparam logic [11:0] REG_DETECT       = 12'h014;
    localparam logic [11:0] REG_POWER_MIN    = 12'h018;
    localparam logic [11:0] REG_PRETRIGGER   = 12'h01C;
    localparam logic [11:0] REG_SYMBOLS      = 12'h020;
    localparam logic [11:0] REG_MODULATION   = 12'h024;
    localparam logic [11:0] REG_LTF_MIN      = 12'h028;
    localparam logic [11:0] REG_RESULT       = 12'h040;
    localparam logic [11:0] REG_POSITION     = 12'h044;
    localparam logic [11:0] REG_CFO_COARSE   = 12'h048;
    localparam logic [11:0] REG_CFO_RESIDUAL = 12'h04C;
    localparam logic [11:0] REG_PHASE_COMMON = 12'h050;
    localparam logic [11:0] REG_TIMING_SLOPE = 12'h054;
    localparam logic [11:0] REG_SFO_SLOPE    = 12'h058;
    localparam logic [11:0] REG_EVM_SUM      = 12'h05C;
    localparam logic [11:0] REG_EVM_COUNT    = 12'h060;
    localparam logic [11:0] REG_RECIP_EXP    = 12'h064;
    localparam logic [11:0] REG_STORE        = 12'h400;

    localparam logic [31:0] ID_VALUE         = 32'h52584D01;

    localparam int STATE_IDLE      = 0;
    localparam int STATE_ARMED     = 1;
    localparam int STATE_CAPTURING = 2;
    localparam int STATE_ANALYZING = 3;
    localparam int STATE_DONE      = 4;

    localparam int IRQ_DONE  = 1;
    localparam int IRQ_ABORT = 2;

    // An arm or a store read waits for the core, which can take a few
    // hundred pclk cycles behind a stopped branch.
    localparam int APB_WAIT_LIMIT = 4000;

    // ------------------------------------------------------------------------
    // Bus master
    // ------------------------------------------------------------------------
    // One process drives the bus and one serves the register accesses. The
    // tasks below hand them a request and wait, which keeps each sequence in
    // one place however many callers it has.
    bit          apb_go              = 1'b0;
    bit          apb_request_write   = 1'b0;
    logic [11:0] apb_request_address = '0;
    logic [31:0] apb_request_data    = '0;
    logic [31:0] apb_rdata           = '0;
    bit          apb_error           = 1'b0;
    int          apb_waits           = 0;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
        apb_request_write   = write;
        apb_request_address = address;
        apb_request_data    = data;
        apb_go              = 1'b1;
        wait (!apb_go);
    endtask

    initial begin : apb_master
        int waits;

        forever begin
            wait (apb_go);

            @(posedge pclk);
            apb_psel    <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite  <= apb_request_write;
            apb_paddr   <= apb_request_address;
            apb_pwdata  <= apb_request_data;

            @(posedge pclk);
            apb_penable <= 1'b1;

            waits = 0;
            forever begin
                @(posedge pclk);
                if (waits == 0) access_phase_begins(apb_request_write, apb_request_address, apb_request_data);
                if (apb_pready === 1'b1) break;
                if (apb_pready !== 1'b0 && presetn === 1'b1) begin
                    fail($sformatf("apb_pready unknown during access to 0x%03h", apb_request_address));
                end
                waits++;
                if (waits > APB_WAIT_LIMIT) begin
                    abort_run($sformatf("APB access to 0x%03h never completed", apb_request_address));
                end
            end

            apb_rdata = apb_prdata;
            apb_error = apb_pslverr;
            apb_waits = waits;
            access_ends(apb_request_write, apb_request_address, apb_request_data, apb_pslverr);
            if ($isunknown(apb_pslverr)) begin
                fail($sformatf("apb_pslverr unknown at access to 0x%03h", apb_request_address));
            end
            // a store word that no analysis has written yet may read unknown
            if (!apb_request_write && apb_request_address < REG_STORE && $isunknown(apb_prdata)) begin
                fail($sformatf("apb_prdata unknown at read of 0x%03h", apb_request_address));
            end

            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwrite  <= 1'b0;
            apb_go       = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------
    localparam int ACCESS_READ   = 0;
    localparam int ACCESS_WRITE  = 1;
    localparam int ACCESS_EXPECT = 2;
    localparam int ACCESS_STATUS = 3;
    localparam int ACCESS_STORE  = 4;
    localparam int ACCESS_ARM    = 5;

    bit          access_go      = 1'b0;
    int          access_kind    = 0;
    logic [11:0] access_address = '0;
    logic [31:0] access_data    = '0;
    logic [31:0] access_mask    = '0;
    string       access_what    = "";
    logic [31:0] access_result  = '0;
    bit          access_error   = 1'b0;

    task automatic access(input int kind, input logic [11:0] address, input logic [31:0] data,
                          input logic [31:0] mask, input string what);
        access_kind    = kind;
        access_address = address;
        access_data    = data;
        access_mask    = mask;
        access_what    = what;
        access_go      = 1'b1;
        wait (!access_go);
    endtask

    // register access, OKAY in the first access cycle
    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        access(ACCESS_READ, address, 32'd0, 32'd0, "");
        data = access_result;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        access(ACCESS_WRITE, address, data, 32'd0, "");
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
        access(ACCESS_EXPECT, address, expected, mask, what);
    endtask

    task automatic status_read();
        access(ACCESS_STATUS, REG_STATUS, 32'd0, 32'd0, "");
    endtask

    // a store read that ends with SLVERR returns zero
    task automatic store_read(input int word, output logic [31:0] data, output bit error);
        access(ACCESS_STORE, REG_STORE + 12'(4 * word), 32'd0, 32'd0, "");
        data  = access_result;
        error = access_error;
    endtask

    task automatic arm_request(output bit error);
        access(ACCESS_ARM, REG_CONTROL, 32'd1, 32'd0, "");
        error = access_error;
    endtask

    initial begin : register_server
        forever begin
            wait (access_go);
            apb_access(access_kind == ACCESS_WRITE || access_kind == ACCESS_ARM, access_address, access_data);
            access_result = apb_rdata;
            access_error  = apb_error;

            case (access_kind)
                ACCESS_STORE: begin
                    if (apb_error && apb_rdata !== 32'd0) begin
                        fail($sformatf("store read of 0x%03h ended with SLVERR and data 0x%08h", access_address, apb_rdata));
                    end
                end
                ACCESS_ARM: begin
                end
                default: begin
                    if (apb_error) fail($sformatf("access to 0x%03h ended with SLVERR", access_address));
                    if (apb_waits != 0) fail($sformatf("access to 0x%03h took %0d wait states", access_address, apb_waits));
                end
            endcase

            if (access_kind == ACCESS_EXPECT && (apb_rdata & access_mask) !== (access_data & access_mask)) begin
                fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                               access_what, access_address, apb_rdata, access_data, access_mask));
            end
            if (access_kind == ACCESS_STATUS) status_track(apb_rdata);
            access_go = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // State tracking
    // ------------------------------------------------------------------------
    int      state_now         = 0;
    int      state_rank        = 0;
    int      states_seen       = 0;
    bit      result_valid_now  = 1'b0;
    bit      core_in_reset_now = 1'b0;
    bit      arm_pending_now   = 1'b0;
    bit      sample_reset_now  = 1'b0;
    realtime state_grace_until = 0;
    int      state_before_arm  = 0;
    bit      irq_quiet         = 1'b0;
    bit      irq_suspect       = 1'b0;

    // A new capture starts the order again. Until the grace time the state
    // from before the arm may still show while it crosses.
    function automatic void state_restart(int previous, realtime grace);
        state_rank        = 0;
        states_seen       = 0;
        state_before_arm  = previous;
        state_grace_until = grace;
    endfunction

    function automatic void status_track(logic [31:0] data);
        int state;

        state             = int'(data[2:0]);
        result_valid_now  = data[4];
        core_in_reset_now = data[5];
        arm_pending_now   = data[6];
        sample_reset_now  = data[7];
        if (state > STATE_DONE) fail($sformatf("STATE reads %0d", state));

        if ($realtime < state_grace_until && state == state_before_arm && state_rank == 0) begin
            state_now = state;
        end else begin
            if (state != STATE_IDLE && state < state_rank) begin
                fail($sformatf("STATE went back from %0d to %0d without an arm", state_rank, state));
            end
            if (state == STATE_IDLE && state_rank > STATE_IDLE) begin
                fail($sformatf("STATE went back from %0d to idle without a core reset", state_rank));
            end
            if (state > state_rank) state_rank = state;
            states_seen |= 1 << state;
            state_now = state;
        end

        // The interrupt stays low while IRQ_STATUS is clear. The done status
        // and the interrupt cross apart, so one read of skew is allowed.
        if (irq_quiet && state_now != STATE_DONE && apb_irq === 1'b1) begin
            if (irq_suspect) fail($sformatf("apb_irq high in state %0d with IRQ_STATUS cleared", state_now));
            irq_suspect = 1'b1;
        end else begin
            irq_suspect = 1'b0;
        end
    endfunction
