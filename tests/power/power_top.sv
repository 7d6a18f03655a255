// Sign-off testbench with an activity window for power analysis
`timescale 1ns/1ps

module power_top;

    import "DPI-C" function void activity_start();
    import "DPI-C" function void activity_stop();

    walvis_rch_tb bench ();

    // Sustained window
    // The testbench measures the symbol rate from the point where every track has delivered a
    // word until its end-of-window counter reads, after which it sets symbol_rate. We follow the
    // same two events, which gives nearly the measured stretch.
    initial begin : window
        bit locked;
        locked = 1'b0;
        while (!locked) begin
            @(posedge bench.clk_hi);
            locked = 1'b1;
            for (int t = 0; t < 32; t++) begin
                if (bench.received_words[t] == 0) locked = 1'b0;
            end
        end
        activity_start();
        $display("activity window opens at %0.3f us", $realtime / 1000.0);

        while (bench.symbol_rate == 0.0) begin
            @(posedge bench.clk_hi);
        end
        activity_stop();
        $display("activity window closes at %0.3f us", $realtime / 1000.0);
    end

endmodule
