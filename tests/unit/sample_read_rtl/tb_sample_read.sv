// Sample read unit test: an intake model fills the sample buffer, a stand-in for the timing loop returns steps
// at 1.0, 1.5 and 2.0 samples per symbol, and every window, phase and read pointer is checked.
module tb_sample_read;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic [15:0] track_enable = '0;
    logic [95:0] write_count = '0;
    logic [95:0] read_word;
    logic        buffer_read_enable;
    logic [8:0]  buffer_read_address;
    logic [31:0] buffer_read_data;
    logic        sr_valid;
    logic [3:0]  sr_track;
    logic [31:0] sr_window;
    logic [4:0]  sr_mu;
    logic        tl_valid = 1'b0;
    logic [3:0]  tl_track = '0;
    logic [18:0] tl_step = '0;

    logic        write_enable = 1'b0;
    logic [8:0]  write_address = '0;
    logic [31:0] write_data = '0;

    rch_sample_read dut (.*);

    rch_sample_buffer u_sample_buffer (
        .clk_write     (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .clk_read      (clk),
        .read_enable   (buffer_read_enable),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data)
    );

    function automatic logic [7:0] sample(input int t, input longint i);
        return 8'(i * 73 + t * 41 + (i >> 4) * 5);
    endfunction

    int errors = 0;
    int windows = 0;

    // Intake model
    // A word is counted one cycle after its write is driven, once the macro has captured it, so that the reader
    // never meets the word being written.
    longint written [16];
    bit     throttle [16];
    int     cycle = 0;
    int     pending_track = -1;

    always @(negedge clk) begin
        int t;
        cycle++;
        if (pending_track >= 0) begin
            written[pending_track]++;
            write_count[6*pending_track +: 6] = 6'(written[pending_track]);
        end
        pending_track = -1;
        write_enable = 1'b0;
        for (int i = 0; i < 16; i++) begin
            if (!track_enable[i]) begin
                written[i] = 0;
                write_count[6*i +: 6] = '0;
            end
        end
        t = cycle % 16;
        if (rst_n && track_enable[t] && (!throttle[t] || cycle % 64 < 16)
                && ((6'(written[t]) - read_word[6*t +: 6]) & 6'h3f) < 32) begin
            write_enable = 1'b1;
            write_address = {4'(t), 5'(written[t])};
            write_data = {sample(t, 4 * written[t] + 3), sample(t, 4 * written[t] + 2),
                          sample(t, 4 * written[t] + 1), sample(t, 4 * written[t])};
            pending_track = t;
        end
    end

    // The reader and the writer must never meet on one word at one capture edge.
    always @(posedge clk) begin
        if (write_enable && buffer_read_enable && write_address == buffer_read_address) begin
            $display("ERROR %0t read and write of word %h at one edge", $time, write_address);
            errors++;
        end
    end

    // Timing loop stand-in: step returns 12 cycles after sr_valid, in cycle 15 of the slot
    longint position [16];
    int     ratio = 32'h10000;
    int     jitter = 0;
    int     empty [16];
    logic   [23:0] line [12];
    logic   line_valid [12];

    always @(posedge clk) begin
        int step;
        int t;
        for (int i = 11; i > 0; i--) begin
            line[i] <= line[i - 1];
            line_valid[i] <= line_valid[i - 1];
        end
        line_valid[0] <= 1'b0;
        t = int'(sr_track);
        if (rst_n && sr_valid) begin
            check_window(t);
            step = ratio + (jitter != 0 ? $urandom_range(2 * jitter) - jitter : 0);
            position[t] += step;
            line[0] <= {1'b0, sr_track, 19'(step)};
            line_valid[0] <= 1'b1;
        end else if (rst_n && track_enable[t] && !sr_valid && cycle > 8) begin
            empty[t]++;
        end
    end

    always @(negedge clk) begin
        tl_valid = line_valid[11];
        tl_track = line[11][22:19];
        tl_step = line[11][18:0];
    end

    // The step lands on the ring entry of the track that starts next, whatever tl_track says.
    always @(posedge clk) begin
        if (rst_n && tl_valid && tl_track !== dut.slot + 4'd1) begin
            $display("ERROR %0t step for track %0d arrives while track %0d starts next", $time, tl_track,
                dut.slot + 4'd1);
            errors++;
        end
    end

    // Position model starts at tau = 1.0, held as tau - 1.0
    always @(posedge clk) begin
        for (int t = 0; t < 16; t++) begin
            if (!track_enable[t]) begin
                position[t] = 0;
            end
        end
    end

    task automatic check_window(input int t);
        longint start;
        logic [31:0] expected;
        logic [4:0] mu;
        start = position[t] >>> 16;
        expected = {sample(t, start + 3), sample(t, start + 2), sample(t, start + 1), sample(t, start)};
        mu = 5'(position[t] >>> 11);
        windows++;
        if (sr_window !== expected || sr_mu !== mu) begin
            $display("ERROR %0t track %0d start %0d: window %h mu %0d, expected %h mu %0d", $time, t, start,
                sr_window, sr_mu, expected, mu);
            errors++;
        end
    endtask

    // Read pointer for the intake at each slot start
    always @(posedge clk) begin
        int t;
        t = int'(dut.slot);
        if (rst_n && track_enable[t] && read_word[6*t +: 6] !== 6'(position[t] >>> 18)) begin
            $display("ERROR %0t track %0d read_word %0d, expected %0d", $time, t, read_word[6*t +: 6],
                6'(position[t] >>> 18));
            errors++;
        end
    end

    task automatic run(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Empty slots since the last call, against a limit per track
    task automatic expect_empty(input string name, input int most, input logic [15:0] tracks);
        for (int t = 0; t < 16; t++) begin
            if (tracks[t] && empty[t] > most) begin
                $display("ERROR %s: track %0d had %0d empty slots, at most %0d allowed", name, t, empty[t], most);
                errors++;
            end
            empty[t] = 0;
        end
    endtask

    int starved_empty;

    initial begin
        for (int i = 0; i < 12; i++) begin
            line_valid[i] = 1'b0;
        end
        repeat (4) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        run(8);

        // 1.0 samples per symbol: one empty slot per track while its first word arrives, then every slot full
        @(negedge clk) track_enable = '1;
        run(16 * 4);
        for (int t = 0; t < 16; t++) begin
            empty[t] = 0;
        end
        run(16 * 200);
        expect_empty("ratio 1.0", 0, '1);

        // 1.5 and 2.0 with phase jitter: still one read a slot, no empty slot
        ratio = 32'h18000;
        jitter = 32'h1800;
        run(16 * 300);
        expect_empty("ratio 1.5", 0, '1);
        ratio = 32'h20000;
        jitter = 0;
        run(16 * 300);
        expect_empty("ratio 2.0", 0, '1);
        ratio = 32'h1e000;
        jitter = 32'h2000;
        run(16 * 300);
        expect_empty("ratio 1.875 with jitter", 0, '1);

        // Starved tracks: empty slots hold the position, windows stay right
        for (int t = 0; t < 8; t++) begin
            throttle[t] = 1'b1;
        end
        run(16 * 300);
        starved_empty = 0;
        for (int t = 0; t < 8; t++) begin
            starved_empty += empty[t];
        end
        if (starved_empty < 8 * 50) begin
            $display("ERROR starved tracks had only %0d empty slots", starved_empty);
            errors++;
        end
        expect_empty("starved tracks fed", 0, 16'hff00);
        for (int t = 0; t < 8; t++) begin
            throttle[t] = 1'b0;
        end
        run(16 * 40);
        expect_empty("after starving", 400, '1);

        // Track restart
        @(negedge clk) track_enable[3] = 1'b0;
        run(40);
        @(negedge clk) track_enable[3] = 1'b1;
        run(16 * 4);
        expect_empty("restart", 2, 16'h0008);
        run(16 * 100);
        expect_empty("after restart", 0, '1);

        $display("sample_read: %0d windows checked, %0d empty slots on starved tracks", windows, starved_empty);
        if (errors == 0 && windows > 20000) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
