// Unit testbench of rch_sync_ctrl, rch_byte_buffer and rch_byte_out together
`timescale 1ns / 1ps

module tb_sync_ctrl;

    localparam logic [15:0] MARK = 16'hf35a;
    localparam int END_CYCLE = 32000;

    logic         clk;
    logic [7:0]   dropout_length;
    logic         rst_n;
    logic [15:0]  track_enable;
    logic [15:0]  clear_byte_overflow;
    logic [15:0]  clear_sync_lost;
    logic         vb_valid;
    logic [3:0]   vb_track;
    logic         vb_bit;
    logic         vb_weak;
    logic         byte_write_enable;
    logic [9:0]   byte_write_address;
    logic [7:0]   byte_write_data;
    logic [95:0]  write_pointer;
    logic [255:0] block_first;
    logic [95:0]  read_pointer;
    logic [15:0]  acquire;
    logic [15:0]  restart;
    logic [47:0]  sync_state;
    logic [15:0]  byte_overflow;
    logic [15:0]  sync_lost;
    logic [127:0] lost_count;
    logic [255:0] byte_count;
    logic         sync_found_event;
    logic         sync_lost_event;
    logic         byte_overflow_event;
    logic         byte_read_enable;
    logic [9:0]   byte_read_address;
    logic [7:0]   byte_read_data;
    logic         word_valid;
    logic         word_ready;
    logic         word_first;
    logic [3:0]   word_track;
    logic [31:0]  word_data;

    rch_sync_ctrl u_sync_ctrl (
        .clk                 (clk),
        .clk_free            (clk),
        .rst_n               (rst_n),
        .track_enable        (track_enable),
        .sync_mark           (MARK),
        .sync_tolerance      (2'd1),
        .acq_length          (10'd20),
        .search_length       (10'd64),
        .block_words         (10'd2),
        .dropout_length      (dropout_length),
        .clear_byte_overflow (clear_byte_overflow),
        .clear_sync_lost     (clear_sync_lost),
        .vb_valid            (vb_valid),
        .vb_track            (vb_track),
        .vb_bit              (vb_bit),
        .vb_weak             (vb_weak),
        .byte_write_enable   (byte_write_enable),
        .byte_write_address  (byte_write_address),
        .byte_write_data     (byte_write_data),
        .write_pointer       (write_pointer),
        .block_first         (block_first),
        .read_pointer        (read_pointer),
        .acquire             (acquire),
        .restart             (restart),
        .sync_state          (sync_state),
        .byte_overflow       (byte_overflow),
        .sync_lost           (sync_lost),
        .lost_count          (lost_count),
        .byte_count          (byte_count),
        .sync_found_event    (sync_found_event),
        .sync_lost_event     (sync_lost_event),
        .byte_overflow_event (byte_overflow_event)
    );

    rch_byte_buffer u_byte_buffer (
        .clk_write     (clk),
        .write_enable  (byte_write_enable),
        .write_address (byte_write_address),
        .write_data    (byte_write_data),
        .clk_read      (clk),
        .read_enable   (byte_read_enable),
        .read_address  (byte_read_address),
        .read_data     (byte_read_data)
    );

    rch_byte_out u_byte_out (
        .clk               (clk),
        .rst_n             (rst_n),
        .track_enable      (track_enable),
        .write_pointer     (write_pointer),
        .block_first       (block_first),
        .read_pointer      (read_pointer),
        .byte_read_enable  (byte_read_enable),
        .byte_read_address (byte_read_address),
        .byte_read_data    (byte_read_data),
        .word_valid        (word_valid),
        .word_ready        (word_ready),
        .word_first        (word_first),
        .word_track        (word_track),
        .word_data         (word_data)
    );

    initial clk = 1'b0;
    always #6 clk = ~clk;

    // Track streams and expected words
    bit          stream_bit [16][$];
    bit          stream_weak [16][$];
    logic [32:0] expected [16][$];
    int          serial [16];
    int          position [16];
    int          matched [16];
    int          skipped [16];
    int          errors;

    task automatic add_bits(int t, logic [31:0] value, int count, bit is_weak);
        for (int i = count - 1; i >= 0; i--) begin
            stream_bit[t].push_back(value[i]);
            stream_weak[t].push_back(is_weak);
        end
    endtask

    task automatic add_preamble(int t, int count, bit is_weak = 1'b0);
        for (int i = 0; i < count; i++)
            add_bits(t, {31'd0, i % 4 < 2}, 1, is_weak);
    endtask

    task automatic add_mark(int t, int bit_errors, bit is_weak = 1'b0);
        logic [15:0] mark;

        mark = MARK;
        if (bit_errors > 0)
            mark[3] = ~mark[3];
        if (bit_errors > 1)
            mark[10] = ~mark[10];
        add_bits(t, {16'd0, mark}, 16, is_weak);
    endtask

    // Two words. The last two bytes are zero so that no window across the block end and the next
    // mark comes within the tolerance of the mark.
    task automatic add_block(int t, bit expect_words, bit is_weak = 1'b0);
        logic [7:0] data [8];

        for (int i = 0; i < 6; i++)
            data[i] = 8'(serial[t] * 8 + i);
        data[6] = 8'd0;
        data[7] = 8'd0;
        serial[t]++;
        for (int i = 0; i < 8; i++)
            add_bits(t, {24'd0, data[i]}, 8, is_weak);
        if (expect_words) begin
            expected[t].push_back({1'b1, data[3], data[2], data[1], data[0]});
            expected[t].push_back({1'b0, data[7], data[6], data[5], data[4]});
        end
    endtask

    initial begin
        for (int t = 0; t < 16; t++) begin
            serial[t] = 16 * t;
            position[t] = 0;
            matched[t] = 0;
            skipped[t] = 0;
        end

        // Track 0: exact mark, two blocks
        add_preamble(0, 24);
        add_mark(0, 0);
        add_block(0, 1);
        add_mark(0, 0);
        add_block(0, 1);

        // Track 1: one bit error in the first mark
        add_preamble(1, 24);
        add_mark(1, 1);
        add_block(1, 1);
        add_mark(1, 0);
        add_block(1, 1);

        // Track 2: two bit errors, lost after the search window, then found
        add_preamble(2, 24);
        add_mark(2, 2);
        add_preamble(2, 80);
        add_mark(2, 0);
        add_block(2, 1);

        // Track 3: dropout in the middle of the second block
        add_preamble(3, 24);
        add_mark(3, 0);
        add_block(3, 1);
        add_mark(3, 0);
        add_bits(3, 32'h000a1b2c, 20, 1'b0);
        add_bits(3, 32'd0, 10, 1'b1);
        add_preamble(3, 40);
        add_mark(3, 0);
        add_block(3, 1);

        // Track 4: a long record that overflows while the stream is stalled
        add_preamble(4, 24);
        for (int b = 0; b < 12; b++) begin
            add_mark(4, 0);
            add_block(4, 1);
        end

        // Track 5: disabled while its words wait in the output queue
        add_preamble(5, 24);
        for (int b = 0; b < 18; b++) begin
            add_mark(5, 0);
            add_block(5, 1);
        end

        // Track 6: a weak run that starts in ACQUIRE drops out at the second SEARCH symbol
        add_preamble(6, 12);
        add_preamble(6, 10, 1'b1);
        add_preamble(6, 40);
        add_mark(6, 0);
        add_block(6, 1);

        // Track 7: the dropout wins over a mark that completes in the same symbol
        add_preamble(7, 24);
        add_bits(7, {16'd0, MARK[15:10]}, 6, 1'b0);
        add_bits(7, {22'd0, MARK[9:0]}, 10, 1'b1);
        add_preamble(7, 40);
        add_mark(7, 0);
        add_block(7, 1);

        // Track 8: lost after the search window, then disabled and enabled again (second record
        // added at the disable)
        add_preamble(8, 24);
        add_mark(8, 2);
        add_preamble(8, 50);

        // Track 9: enabled late with dropout off and 320 weak symbols in a row
        add_preamble(9, 24);
        for (int b = 0; b < 4; b++) begin
            add_mark(9, 0, 1'b1);
            add_block(9, 1, 1'b1);
        end
    end

    // Slot driver
    // The track advances in every cycle from time zero on, as the slot counter of the engine does.
    int cycle;
    int slot_seed;
    int slot_counter = 0;

    always @(negedge clk) begin
        int t;

        t = slot_counter % 16;
        slot_counter++;
        vb_valid = 1'b0;
        vb_track = 4'(t);
        vb_bit = 1'b0;
        vb_weak = 1'b0;
        if (rst_n && track_enable[t] && stream_bit[t].size() > 0 && $urandom(slot_seed) % 100 < 94) begin
            vb_valid = 1'b1;
            vb_bit = stream_bit[t].pop_front();
            vb_weak = stream_weak[t].pop_front();
        end
        slot_seed++;
    end

    // Stream back-pressure
    always @(negedge clk) begin
        if (cycle < 2500)
            word_ready = ($urandom(slot_seed + 7) % 2) == 1;
        else if (cycle < 15000)
            word_ready = 1'b0;
        else if (cycle < 20000)
            word_ready = ($urandom(slot_seed + 7) % 2) == 1;
        else if (cycle < 22000)
            word_ready = 1'b0;
        else
            word_ready = ($urandom(slot_seed + 7) % 2) == 1;
    end

    // Stream checker
    // Each word must be the next expected word of its track, or for the two tracks that
    // overflow a later one. A repeated, lost or misaligned word fails.
    int received_after_disable;
    int queued_at_disable;
    bit disabled5;

    always @(posedge clk) begin
        if (rst_n && word_valid && word_ready) begin
            int t;
            int j;

            t = int'(word_track);
            j = position[t];
            while (j < expected[t].size() && expected[t][j] != {word_first, word_data})
                j++;
            if (j >= expected[t].size()) begin
                errors++;
                $display("cycle %0d: track %0d word %h first %0d not expected", cycle, t, word_data, word_first);
            end else begin
                skipped[t] += j - position[t];
                position[t] = j + 1;
                matched[t]++;
            end
            if (t == 5 && disabled5)
                received_after_disable++;
        end
    end

    // Slot trace for the comparison with the reference model
    // Each slot that the sync control takes is logged with the context it leaves behind, which is
    // in entry 1 of the rings just after the slot.
    always @(posedge clk) begin
        if (rst_n && vb_valid && track_enable[vb_track] && sync_state[3*vb_track +: 3] != 3'd0) begin
            int t;
            bit b;
            bit w;

            t = int'(vb_track);
            b = vb_bit;
            w = vb_weak;
            #1;
            $display("slot %0d %0d %0d state %0d acquire %0d restart %0d count %0d shift %0d weak %0d lost %0d drop %0d write %0d %0d",
                     t, b, w, sync_state[3*t +: 3], acquire[t], restart[t], u_sync_ctrl.count_ring[1],
                     u_sync_ctrl.shift_ring[1], u_sync_ctrl.weak_ring[1], lost_count[8*t +: 8],
                     u_sync_ctrl.drop_ring[1], byte_write_enable && byte_write_address[9:6] == 4'(t),
                     byte_write_data);
        end
    end

    // Slot rotation
    // The rings hold their contexts by position, so the track must advance by one in every cycle.
    logic [3:0] last_track;

    always @(posedge clk) begin
        if (slot_counter > 1 && vb_track != last_track + 4'd1) begin
            errors++;
            $display("cycle %0d: track %0d follows track %0d", cycle, vb_track, last_track);
        end
        last_track <= vb_track;
    end

    // Acquisition mode
    // acquire must be high exactly while a track is in the ACQUIRE that follows its enable.
    bit searched [16];
    int acquire_cycles [16];

    always @(posedge clk) begin
        if (rst_n) begin
            for (int t = 0; t < 16; t++) begin
                logic [2:0] track_state;
                bit         wanted;

                track_state = sync_state[3*t +: 3];
                if (track_state == 3'd0)
                    searched[t] = 1'b0;
                else if (track_state == 3'd2)
                    searched[t] = 1'b1;
                wanted = track_state == 3'd1 && !searched[t];
                acquire_cycles[t] += int'(acquire[t]);
                if (acquire[t] != wanted) begin
                    errors++;
                    $display("cycle %0d: track %0d acquire %0d in state %0d", cycle, t, acquire[t], track_state);
                end
            end
        end
    end

    // Restart timing
    // A restart must follow a losing slot of its track by one cycle, or a track enable.
    logic [15:0] restart_allowed;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int t = 0; t < 16; t++) begin
                if (restart[t] && !restart_allowed[t]) begin
                    errors++;
                    $display("cycle %0d: track %0d restart without a loss or an enable", cycle, t);
                end
            end
        end
    end

    always @(posedge clk) begin
        for (int t = 0; t < 16; t++)
            restart_allowed[t] <= (track_enable[t] && sync_state[3*t +: 3] == 3'd0)
                                  || (vb_valid && vb_track == 4'(t) && sync_state[3*t +: 3] >= 3'd2);
    end

    // Event counters
    int found_events;
    int lost_events;
    int overflow_events;
    int restarts [16];

    always @(posedge clk) begin
        if (rst_n) begin
            found_events += int'(sync_found_event);
            lost_events += int'(sync_lost_event);
            overflow_events += int'(byte_overflow_event);
            for (int t = 0; t < 16; t++)
                restarts[t] += int'(restart[t]);
        end
    end

    task automatic expect_equal(string what, int actual, int wanted);
        if (actual != wanted) begin
            errors++;
            $display("%s: %0d, expected %0d", what, actual, wanted);
        end
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        slot_seed = 1;
        found_events = 0;
        lost_events = 0;
        overflow_events = 0;
        received_after_disable = 0;
        queued_at_disable = 0;
        disabled5 = 1'b0;
        for (int t = 0; t < 16; t++) begin
            restarts[t] = 0;
            searched[t] = 1'b0;
            acquire_cycles[t] = 0;
        end
        rst_n = 1'b0;
        dropout_length = 8'd10;
        track_enable = 16'd0;
        clear_byte_overflow = 16'd0;
        clear_sync_lost = 16'd0;
        word_ready = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        track_enable = 16'h01ff;
        $display("enable %0d", 16'h01ff);

        while (cycle < END_CYCLE) begin
            @(negedge clk);
            cycle++;

            if (cycle == 21000) begin
                queued_at_disable = int'(word_valid && word_track == 4'd5)
                                    + int'(u_byte_out.queue_count == 2'd2 && u_byte_out.second_track == 4'd5);
                track_enable[5] = 1'b0;
                disabled5 = 1'b1;
            end

            if (cycle == 2000) begin
                expect_equal("track 8 stream used before the disable", stream_bit[8].size(), 0);
                track_enable[8] = 1'b0;
                add_preamble(8, 24);
                add_mark(8, 0);
                add_block(8, 1);
            end

            if (cycle == 2100) begin
                track_enable[8] = 1'b1;
                $display("enable %0d", 16'h0100);
            end

            if (cycle == 23000) begin
                dropout_length = 8'd0;
                track_enable[9] = 1'b1;
                $display("dropout 0");
                $display("enable %0d", 16'h0200);
            end
        end

        // Words and pointers
        for (int t = 0; t < 10; t++) begin
            if (t == 4 || t == 5)
                continue;
            expect_equal($sformatf("track %0d words", t), matched[t], expected[t].size());
            expect_equal($sformatf("track %0d skipped", t), skipped[t], 0);
        end
        expect_equal("track 4 words reached the end", position[4], expected[4].size());
        if (skipped[4] == 0) begin
            errors++;
            $display("track 4 never overflowed");
        end
        if (queued_at_disable == 0) begin
            errors++;
            $display("no word of track 5 was queued when it was disabled");
        end
        if (received_after_disable < queued_at_disable || received_after_disable > queued_at_disable + 1) begin
            errors++;
            $display("track 5: %0d words after disable, %0d were queued", received_after_disable, queued_at_disable);
        end
        expect_equal("track 5 pointers after flush", int'(read_pointer[35:30]), int'(write_pointer[35:30]));

        // Flags, counts and states
        expect_equal("byte overflow flags", int'(byte_overflow & 16'h03df), 16'h0010);
        expect_equal("sync lost flags", int'(sync_lost), 16'h01cc);
        expect_equal("track 2 lost count", int'(lost_count[23:16]), 1);
        expect_equal("track 3 lost count", int'(lost_count[31:24]), 1);
        expect_equal("track 6 lost count", int'(lost_count[55:48]), 1);
        expect_equal("track 7 lost count", int'(lost_count[63:56]), 1);
        expect_equal("track 8 lost count", int'(lost_count[71:64]), 1);
        expect_equal("track 9 lost count", int'(lost_count[79:72]), 0);
        // Ring entry k holds track vb_track - k once the driver has set this cycle's track
        #1;
        expect_equal("track 9 weak run", int'(u_sync_ctrl.weak_ring[4'(vb_track - 4'd9)]), 255);
        expect_equal("lost events", lost_events, 5);
        expect_equal("found events", found_events >= 7 + 12 ? 1 : 0, 1);
        expect_equal("overflow events", overflow_events > 0 ? 1 : 0, 1);
        expect_equal("track 0 bytes", int'(byte_count[15:0]), 16);
        expect_equal("track 3 bytes", int'(byte_count[63:48]), 19);
        expect_equal("track 2 restarts", restarts[2], 2);
        expect_equal("track 0 restarts", restarts[0], 1);
        expect_equal("track 8 restarts", restarts[8], 3);
        for (int t = 0; t < 10; t++) begin
            if (acquire_cycles[t] == 0) begin
                errors++;
                $display("track %0d never in acquisition mode", t);
            end
        end
        expect_equal("track 0 state", int'(sync_state[2:0]), 2);
        expect_equal("track 5 state", int'(sync_state[17:15]), 0);
        expect_equal("acquire vector", int'(acquire), 0);

        // Sticky flag clear
        @(negedge clk);
        clear_sync_lost = 16'h0004;
        clear_byte_overflow = 16'h0010;
        @(negedge clk);
        clear_sync_lost = 16'd0;
        clear_byte_overflow = 16'd0;
        @(negedge clk);
        expect_equal("sync lost after clear", int'(sync_lost), 16'h01c8);
        expect_equal("byte overflow after clear", int'(byte_overflow & 16'h03df), 0);

        $display("words matched per track: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, track 4 dropped %0d, track 5 dropped %0d",
                 matched[0], matched[1], matched[2], matched[3], matched[4], matched[5], matched[6], matched[7],
                 matched[8], matched[9], skipped[4], skipped[5]);
        $display("track 5 disabled with %0d queued words, %0d delivered after", queued_at_disable,
                 received_after_disable);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
