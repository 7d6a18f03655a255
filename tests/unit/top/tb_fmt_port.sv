// Formatter port unit test: two random sources, random fmt_ready, words checked in order
`timescale 1ns / 1ps

module tb_fmt_port;

    localparam int WORDS = 2000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  word_valid = '0;
    wire  [1:0]  word_ready;
    logic [1:0]  word_first = '0;
    logic [7:0]  word_track = '0;
    logic [63:0] word_data = '0;
    wire         fmt_valid;
    logic        fmt_ready = 1'b0;
    wire         fmt_first;
    wire  [4:0]  fmt_track;
    wire  [31:0] fmt_data;

    int errors = 0;
    int sent [2] = '{0, 0};
    int received [2] = '{0, 0};
    int alternations = 0;
    bit last_engine = 1'b0;
    bit held = 1'b0;
    logic [37:0] held_word;

    rch_fmt_port dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_valid (word_valid),
        .word_ready (word_ready),
        .word_first (word_first),
        .word_track (word_track),
        .word_data  (word_data),
        .fmt_valid  (fmt_valid),
        .fmt_ready  (fmt_ready),
        .fmt_first  (fmt_first),
        .fmt_track  (fmt_track),
        .fmt_data   (fmt_data)
    );

    always #5 clk = ~clk;

    // word n of engine e carries e in bit 31, n below it, and a track and first flag from n
    function automatic logic [37:0] expected_word(input int engine, input int number);
        return {number[0], engine[0], number[4:1], engine[0], 31'(number)};
    endfunction

    // sources: a word stays until taken, and a new one may follow at once
    always @(posedge clk) begin
        bit taken [2];
        for (int e = 0; e < 2; e++) begin
            taken[e] = rst_n && word_valid[e] && word_ready[e];
            if (taken[e]) begin
                sent[e]++;
            end
        end
        #1;
        for (int e = 0; e < 2; e++) begin
            if (!word_valid[e] || taken[e]) begin
                word_valid[e] = sent[e] < WORDS && $urandom_range(0, 3) != 0;
                word_first[e] = sent[e][0];
                word_track[4*e +: 4] = sent[e][4:1];
                word_data[32*e +: 32] = {e[0], 31'(sent[e])};
            end
        end
        fmt_ready = $urandom_range(0, 2) != 0;
    end

    // sink
    always @(posedge clk) begin
        if (rst_n && fmt_valid) begin
            if (held && {fmt_first, fmt_track, fmt_data} !== held_word) begin
                $display("ERROR: word changed while stalled at %0t", $time);
                errors++;
            end
            if (fmt_ready) begin
                int engine;
                engine = fmt_data[31];
                if ({fmt_first, fmt_track, fmt_data} !== expected_word(engine, received[engine])) begin
                    $display("ERROR: engine %0d word %0d wrong: %h", engine, received[engine], {fmt_first, fmt_track, fmt_data});
                    errors++;
                end
                if (engine != last_engine) begin
                    alternations++;
                end
                last_engine = engine;
                received[engine]++;
                held = 1'b0;
            end else begin
                held = 1'b1;
                held_word = {fmt_first, fmt_track, fmt_data};
            end
        end
    end

    initial begin
        repeat (3) @(posedge clk);
        #2;
        rst_n = 1'b1;
        fork
            begin
                wait (received[0] == WORDS && received[1] == WORDS);
            end
            begin
                #1000000;
                $display("ERROR: watchdog, received %0d and %0d", received[0], received[1]);
                errors++;
            end
        join_any
        $display("received %0d and %0d words, %0d engine changes", received[0], received[1], alternations);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
