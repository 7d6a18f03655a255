// Rate switches on the routed clock path of walvis_rch, with SDF delays
`timescale 1ns/1ps

module rate_switch_gate_tb;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic aclk = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_legacy = 1'b0;
    logic rst_n = 1'b0;
    wire [`POINTS - 1:0] point;

    // Nets held by the testbench are the engines' clock_on registers, held on.
    rate_switch_path dut (
        .clk_hi      (clk_hi),
        .clk_lo      (clk_lo),
        .aclk        (aclk),
        .scan_clk    (scan_clk),
        .rate_legacy (rate_legacy),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .held        ({`HELD{1'b1}}),
        .point       (point)
    );

    initial begin
        string sdf;
        if (!$value$plusargs("sdf=%s", sdf)) begin
            $display("no +sdf= given");
            $finish;
        end
        $sdf_annotate(sdf, dut);
    end

    // Clocks
    // As in the RTL run, clk_lo runs 0.01% slow and the switch instants are drawn to the
    // picosecond, so the select meets every phase of both clocks.
    real period_hi = 12.0;
    real period_lo = 18.0018;

    initial begin
        forever begin
            #(period_hi / 2.0);
            clk_hi = ~clk_hi;
        end
    end

    always @(posedge clk_hi) aclk <= ~aclk;

    initial begin
        #4.321;
        forever begin
            #(period_lo / 2.0);
            clk_lo = ~clk_lo;
        end
    end

    always #20.0 scan_clk = ~scan_clk;

    // The cast rounds to the nearest picosecond.
    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // Recent rising edges of each source, with their count
    localparam int DEPTH = 8;
    longint rise_time [3][DEPTH];
    longint rise_count [3] = '{0, 0, 0};

    always @(posedge clk_hi) begin
        rise_time[0][rise_count[0] % DEPTH] = now_ps();
        rise_count[0] = rise_count[0] + 1;
    end

    always @(posedge clk_lo) begin
        rise_time[1][rise_count[1] % DEPTH] = now_ps();
        rise_count[1] = rise_count[1] + 1;
    end

    always @(posedge aclk) begin
        rise_time[2][rise_count[2] % DEPTH] = now_ps();
        rise_count[2] = rise_count[2] + 1;
    end

    // Switches
    bit     measuring = 1'b0;
    bit     target_legacy = 1'b0;
    longint switch_time = 0;
    int     switches [2] = '{0, 0};
    longint aclk_first = 0;
    longint aclk_last = 0;
    int     count = 200;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("switches=%d", count));
        #(12 * period_lo);
        rst_n = 1'b1;
        #(20 * period_hi);
        measuring = 1'b1;
        aclk_first = rise_count[2];

        for (int i = 0; i < 2 * count; i++) begin
            #(0.001 * $urandom_range(200000, 500000));
            target_legacy = !target_legacy;
            switch_time = now_ps();
            rate_legacy = target_legacy;
            switches[target_legacy]++;
        end
        #500;
        measuring = 1'b0;
        aclk_last = rise_count[2];
        #20;

        $display("FIGURE switches_to_legacy %0d", switches[1]);
        $display("FIGURE switches_to_full %0d", switches[0]);
        $display("FIGURE aclk_edges %0d", aclk_last - aclk_first);
        $finish;
    end

    `include "points.svh"

endmodule

// Phases, edge sources and switch lengths at one point of the path
module point_monitor #(
    parameter NAME = "",
    parameter PIN = "",
    parameter RATE = 1,
    parameter INVERTED = 0,
    parameter longint LATENCY_HI = 0,
    parameter longint LATENCY_LO = 0,
    parameter longint LATENCY_A = 0
) (
    input wire pin
);

    longint last_change = 0;
    bit     have_change = 1'b0;
    longint min_high = 64'd1_000_000_000;
    longint min_low = 64'd1_000_000_000;
    longint min_steady = 64'd1_000_000_000;
    longint min_switch = 64'd1_000_000_000;
    // Shortest high and low phase of the pin in steady running, with clk_hi (0) and clk_lo (1)
    // selected; at an aclk point, index 0 holds aclk's.
    longint steady_high [2] = '{64'd1_000_000_000, 64'd1_000_000_000};
    longint steady_low [2] = '{64'd1_000_000_000, 64'd1_000_000_000};
    int     steady_clock;
    longint window_end = 0;
    int     short_phases = 0;
    int     unknown = 0;
    int     foreign = 0;
    int     missed = 0;
    int     edges = 0;
    bit     switching = 1'b0;
    int     done [2] = '{0, 0};
    int     late = 0;
    longint max_switch [2] = '{0, 0};
    longint previous = -1;
    int     previous_source = -1;
    longint switch_seen = 0;

    // A new switch while this point is still switching
    always @(rate_switch_gate_tb.switch_time) begin
        if (rate_switch_gate_tb.measuring && RATE) begin
            if (switching) begin
                late++;
                $display("%s: switch at %0d ps not done at the next one", NAME, switch_seen);
            end
            switching = 1'b1;
            switch_seen = rate_switch_gate_tb.switch_time;
            previous = -1;
        end
    end

    // Number of the source edge that rose at time_ps, or -1
    function longint edge_at(input int source, input longint time_ps);
        longint number;
        int back;
        edge_at = -1;
        for (back = 1; back <= rate_switch_gate_tb.DEPTH; back++) begin
            number = rate_switch_gate_tb.rise_count[source] - back;
            if (number >= 0 && rate_switch_gate_tb.rise_time[source][number % rate_switch_gate_tb.DEPTH] == time_ps) begin
                edge_at = number;
            end
        end
    endfunction

    always @(pin) begin
        longint now;
        longint length;
        longint number_hi;
        longint number_lo;
        longint number;
        int source;
        bit from_selected;
        bit from_other;
        now = longint'($realtime * 1000.0);
        if (rate_switch_gate_tb.measuring) begin
            if (pin !== 1'b0 && pin !== 1'b1) begin
                unknown++;
                if (unknown <= 5) begin
                    $display("%s: %b at %0d ps", NAME, pin, now);
                end
            end else begin
                if (have_change) begin
                    length = now - last_change;
                    if (pin === 1'b0 && length < min_high) begin
                        min_high = length;
                    end
                    if (pin === 1'b1 && length < min_low) begin
                        min_low = length;
                    end
                    // Phases up to two new-clock periods after a switch count as the switch's own.
                    if (switching || now < window_end) begin
                        if (length < min_switch) begin
                            min_switch = length;
                        end
                    end else begin
                        if (length < min_steady) begin
                            min_steady = length;
                        end
                        steady_clock = RATE ? rate_switch_gate_tb.target_legacy : 0;
                        if (pin === 1'b1 && length < steady_low[steady_clock]) begin
                            steady_low[steady_clock] = length;
                        end
                        if (pin === 1'b0 && length < steady_high[steady_clock]) begin
                            steady_high[steady_clock] = length;
                        end
                    end
                    if (length < 6000) begin
                        short_phases++;
                        if (short_phases == 1) begin
                            $display("%s: first phase under 6 ns, %s for %0d ps until %0d ps", NAME, pin ? "low" : "high", length, now);
                        end
                    end
                end
                last_change = now;
                have_change = 1'b1;

                // Source of each active edge
                // An edge must come from a source's rising edge exactly one latency earlier, and
                // outside a switch from the selected clock, one source edge after the last.
                if (pin === !INVERTED) begin
                    edges++;
                    if (RATE) begin
                        number_hi = edge_at(0, now - LATENCY_HI);
                        number_lo = edge_at(1, now - LATENCY_LO);
                        source = rate_switch_gate_tb.target_legacy;
                        from_selected = (source ? number_lo : number_hi) >= 0;
                        from_other = (source ? number_hi : number_lo) >= 0;
                        number = source ? number_lo : number_hi;
                        if (!from_selected && !from_other) begin
                            foreign++;
                            if (foreign <= 5) begin
                                $display("%s: edge at %0d ps from neither clock", NAME, now);
                            end
                        end else if (switching) begin
                            if (from_selected && !from_other) begin
                                switching = 1'b0;
                                window_end = now + (source ? 36000 : 24000);
                                length = now - rate_switch_gate_tb.switch_time;
                                done[source]++;
                                if (length > max_switch[source]) begin
                                    max_switch[source] = length;
                                end
                                previous = number;
                                previous_source = source;
                            end
                        end else if (!from_selected) begin
                            foreign++;
                            if (foreign <= 5) begin
                                $display("%s: edge at %0d ps from the clock not selected", NAME, now);
                            end
                        end else begin
                            if (previous >= 0 && previous_source == source && number != previous + 1) begin
                                missed += number - previous - 1;
                                $display("%s: %0d edges of %s missing before %0d ps", NAME, number - previous - 1,
                                         source ? "clk_lo" : "clk_hi", now);
                            end
                            previous = number;
                            previous_source = source;
                        end
                    end else begin
                        number = edge_at(2, now - LATENCY_A);
                        if (number < 0) begin
                            foreign++;
                            if (foreign <= 5) begin
                                $display("%s: edge at %0d ps not from aclk", NAME, now);
                            end
                        end else begin
                            if (previous >= 0 && number != previous + 1) begin
                                missed += number - previous - 1;
                            end
                            previous = number;
                        end
                    end
                end
            end
        end
    end

    final begin
        if (RATE && switching) begin
            late++;
        end
        $display("POINT %s|%s|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d", NAME, PIN, RATE,
                 min_high, min_low, min_steady, min_switch, max_switch[1], max_switch[0], done[1], done[0], late, foreign,
                 missed, unknown, edges, steady_high[0], steady_low[0], steady_high[1], steady_low[1]);
    end

endmodule
