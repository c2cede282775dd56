// ----------------------------------------------------------------------------
// power_window.sv : traces the design within one bench power window
// ----------------------------------------------------------------------------
// A second top beside rxm_tb in gate-level power runs. It waits for the named
// window of the run, dumps every net of dut from its start, and ends the
// simulation at its end, so the trace holds that window and nothing else.
module power_window;

    timeunit 1ns;
    timeprecision 1ps;

    string window = "";
    string trace  = "";

    initial begin : tracer
        if (!$value$plusargs("power_window=%s", window) || !$value$plusargs("power_trace=%s", trace)) begin
            $display("POWER FAIL: +power_window=NAME and +power_trace=FILE are both needed");
            $finish(0);
        end

        wait (rxm_tb.power_window && rxm_tb.window_name == window);
        $dumpfile(trace);
        $dumpvars(0, rxm_tb.dut);
        $display("POWER window %s trace %s open %0.3f ns", window, trace, $realtime);

        wait (!rxm_tb.power_window);
        $display("POWER window %s trace %s close %0.3f ns", window, trace, $realtime);
        $finish(0);
    end

endmodule
