// Sample read against the reference model, 0.9 to 2.0 samples per symbol with jittered steps
`timescale 1ns / 1ps
module tb_sample_read;

    `include "sizes.vh"

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] track_enable = '0;
    logic [95:0] write_count;
    logic [95:0] read_word;
    logic        buffer_read_enable;
    logic [8:0]  buffer_read_address;
    logic [31:0] buffer_read_data;
    logic        sr_valid;
    logic [3:0]  sr_track;
    logic [31:0] sr_window;
    logic [4:0]  sr_mu;
    logic        tl_valid;
    logic [3:0]  tl_track;
    logic [18:0] tl_step;

    rch_sample_read dut (.*);

    always #5 clk = ~clk;

    // Model vectors
    logic [31:0] beats [16 * BEATS];
    logic [18:0] steps [16 * STEPS];
    logic [39:0] windows [16 * SYMBOLS];

    initial begin
        $readmemh("beats.hex", beats);
        $readmemh("steps.hex", steps);
        $readmemh("windows.hex", windows);
    end

    // Sample buffer: address taken at the rising edge, data held until the next read
    logic [31:0] memory [512];

    always_ff @(posedge clk) begin
        if (buffer_read_enable) begin
            buffer_read_data <= memory[buffer_read_address];
        end
    end

    // Intake
    // Each track may write in one cycle of 16, and a random gate skips half of those, so the
    // fast tracks stall on missing words and the slow ones fill their buffers.
    int cycle = 0;
    int written [16];
    logic [5:0] free_words;
    int writer;

    always_comb begin
        for (int t = 0; t < 16; t++) begin
            write_count[6*t +: 6] = written[t][5:0];
        end
        writer = cycle % 16;
        free_words = written[writer][5:0] - read_word[6*writer +: 6];
    end

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && track_enable[writer] && written[writer] < BEATS && free_words < 6'd32 && $urandom % 2 == 0) begin
            memory[{writer[3:0], written[writer][4:0]}] <= beats[writer * BEATS + written[writer]];
            written[writer] <= written[writer] + 1;
        end
    end

    // Window check and step return
    // The step goes back 12 cycles after the window, in the cycle before the track's next slot, as the
    // timing loop returns it.
    int checked [16];
    int returned [16];
    int errors = 0;
    logic        queue_valid [32];
    logic [3:0]  queue_track [32];
    logic [18:0] queue_step [32];

    always_comb begin
        tl_valid = queue_valid[cycle % 32];
        tl_track = queue_track[cycle % 32];
        tl_step = queue_step[cycle % 32];
    end

    always_ff @(posedge clk) begin
        int index;
        int delay;
        queue_valid[cycle % 32] <= 1'b0;
        if (sr_valid) begin
            index = checked[sr_track];
            if (index < SYMBOLS) begin
                if ({3'd0, sr_mu, sr_window} !== windows[sr_track * SYMBOLS + index]) begin
                    errors <= errors + 1;
                    if (errors < 10) begin
                        $display("track %0d symbol %0d: window %08x mu %0d, model %010x", sr_track, index,
                                 sr_window, sr_mu, windows[sr_track * SYMBOLS + index]);
                    end
                end
            end
            checked[sr_track] <= index + 1;
            if (returned[sr_track] < STEPS) begin
                delay = 12;
                queue_valid[(cycle + delay) % 32] <= 1'b1;
                queue_track[(cycle + delay) % 32] <= sr_track;
                queue_step[(cycle + delay) % 32] <= steps[sr_track * STEPS + returned[sr_track]];
                returned[sr_track] <= returned[sr_track] + 1;
            end
        end
    end

    function automatic logic all_checked();
        for (int t = 0; t < 16; t++) begin
            if (checked[t] < SYMBOLS) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Run
    initial begin
        for (int t = 0; t < 16; t++) begin
            written[t] = 0;
            checked[t] = 0;
            returned[t] = 0;
        end
        for (int i = 0; i < 32; i++) begin
            queue_valid[i] = 1'b0;
        end
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        track_enable <= 16'hffff;
        for (int wait_cycle = 0; wait_cycle < 16 * (STEPS + 200) && !all_checked(); wait_cycle++) begin
            @(posedge clk);
        end
        for (int t = 0; t < 16; t++) begin
            if (checked[t] < SYMBOLS) begin
                $display("track %0d: %0d of %0d windows", t, checked[t], SYMBOLS);
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("PASS: %0d windows on 16 tracks match the model", 16 * SYMBOLS);
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
