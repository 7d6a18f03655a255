// Acquisition and sync control of the 16 tracks of an engine, one detected bit per valid slot.
// Each track walks OFF, ACQUIRE, SEARCH and DATA. In SEARCH the last 16 bits are matched against
// the sync mark within the set number of bit errors, and in DATA the bits are packed MSB first into
// bytes that go to the track's 64-byte area of the byte buffer. The contexts that only the slot
// uses travel in rings with the slot rotation, and those that other units read by track stay in
// per-track registers, which are read one cycle ahead of the track's slot.
module rch_sync_ctrl (
    input  logic         clk,
    input  logic         clk_free,
    input  logic         rst_n,

    input  logic [15:0]  track_enable,
    input  logic [15:0]  sync_mark,
    input  logic [1:0]   sync_tolerance,
    input  logic [9:0]   acq_length,
    input  logic [9:0]   search_length,
    input  logic [9:0]   block_words,
    input  logic [7:0]   dropout_length,
    input  logic [15:0]  clear_byte_overflow,
    input  logic [15:0]  clear_sync_lost,

    input  logic         vb_valid,
    input  logic [3:0]   vb_track,
    input  logic         vb_bit,
    input  logic         vb_weak,

    output logic         byte_write_enable,
    output logic [9:0]   byte_write_address,
    output logic [7:0]   byte_write_data,

    output logic [95:0]  write_pointer,
    output logic [255:0] block_first,
    input  logic [95:0]  read_pointer,

    output logic [15:0]  acquire,
    output logic [15:0]  restart,

    output logic [47:0]  sync_state,
    output logic [15:0]  byte_overflow,
    output logic [15:0]  sync_lost,
    output logic [127:0] lost_count,
    output logic [255:0] byte_count,

    output logic         sync_found_event,
    output logic         sync_lost_event,
    output logic         byte_overflow_event
);

    localparam logic [1:0] OFF = 2'd0;
    localparam logic [1:0] ACQUIRE = 2'd1;
    localparam logic [1:0] SEARCH = 2'd2;
    localparam logic [1:0] DATA = 2'd3;

    // Ring contexts
    // Entry k of a ring belongs to track vb_track - k (mod 16), so entry 0 is the slot's track and
    // entry 15 the track of the next slot. This holds because vb_track advances by one in every
    // cycle, valid or not. An empty slot passes its context on unchanged.
    // The shift register keeps 15 bits. With the incoming bit they make the 16 that are compared. It
    // shifts on every slot of the track in every state, and only a disable clears it.
    // In DATA the counter holds the bit index in the block: bits 2:0 the bit, 4:3 the byte in the
    // word, 14:5 the word. In ACQUIRE and SEARCH it counts symbols.
    logic [14:0] count_ring [16];
    logic [14:0] shift_ring [16];
    logic [7:0]  weak_ring [16];
    logic        drop_ring [16];

    // Per-track registers
    // fresh marks a track whose ring context has to be taken as clear, because the track has been
    // disabled (or reset) since its context last passed the slot.
    logic [1:0]  state [16];
    logic [15:0] acquisition;
    logic [15:0] fresh;
    logic [5:0]  word_pointer [16];
    logic [15:0] first_word [16];
    logic [7:0]  lost [16];
    logic [15:0] written [16];

    // Track selects
    // vb_track advances by one in every cycle, so the track after next, decoded now, names the
    // next track one cycle later. The registered one-hot selects drive the per-track read muxes
    // and write enables, which keeps the decoders and the large fanout of vb_track off both stages.
    logic [3:0]  after_next_track;
    logic [15:0] coming_select;
    logic [15:0] slot_select;

    assign after_next_track = vb_track + 4'd2;

    always_ff @(posedge clk) begin
        for (int t = 0; t < 16; t++)
            coming_select[t] <= after_next_track == 4'(t);
        slot_select <= coming_select;
    end

    // Next track
    // One cycle ahead of its slot, the next track's registers are read and the compares that need
    // only its context are made, which keeps the read muxes and the mark distance off the slot path.
    // The sync configuration is sampled here one cycle before it is used, which no register write
    // can tell apart from a write one cycle later.
    logic        coming_enabled;
    logic        coming_fresh;
    logic [1:0]  coming_state;
    logic [1:0]  coming_track_state;
    logic [5:0]  coming_word_pointer;
    logic [7:0]  coming_lost;
    logic [15:0] coming_written;
    logic [14:0] ring_count;
    logic [14:0] ring_shift;
    logic [7:0]  ring_weak_run;
    logic        ring_drop_word;
    logic [14:0] coming_count;
    logic [14:0] coming_shift;
    logic [7:0]  coming_weak_run;
    logic        coming_drop_word;

    always_comb begin
        coming_track_state = OFF;
        coming_word_pointer = 6'd0;
        coming_lost = 8'd0;
        coming_written = 16'd0;
        for (int t = 0; t < 16; t++) begin
            coming_track_state = coming_track_state | (coming_select[t] ? state[t] : OFF);
            coming_word_pointer = coming_word_pointer | (coming_select[t] ? word_pointer[t] : 6'd0);
            coming_lost = coming_lost | (coming_select[t] ? lost[t] : 8'd0);
            coming_written = coming_written | (coming_select[t] ? written[t] : 16'd0);
        end
    end

    assign coming_enabled = |(coming_select & track_enable);
    assign coming_fresh = |(coming_select & (fresh | ~track_enable));

    assign ring_count = count_ring[15];
    assign ring_shift = shift_ring[15];
    assign ring_weak_run = weak_ring[15];
    assign ring_drop_word = drop_ring[15];

    assign coming_count = coming_fresh ? 15'd0 : ring_count;
    assign coming_shift = coming_fresh ? 15'd0 : ring_shift;
    assign coming_weak_run = coming_fresh ? 8'd0 : ring_weak_run;
    assign coming_drop_word = coming_fresh ? 1'b0 : ring_drop_word;

    // The state as it will be in the slot, after this cycle's enable or disable
    always_comb begin
        if (!coming_enabled)
            coming_state = OFF;
        else if (coming_track_state == OFF)
            coming_state = ACQUIRE;
        else
            coming_state = coming_track_state;
    end

    // Mark distance over the 15 kept bits, finished with the incoming bit in the slot
    // A clear context has the distance of the mark itself. Both distances are formed in parallel
    // and the clear flag picks one, so the flag's read mux stays off the adder tree.
    function automatic logic [4:0] ones(input logic [14:0] value);
        logic [1:0] group [5];

        for (int g = 0; g < 5; g++)
            group[g] = 2'(value[3*g]) + 2'(value[3*g+1]) + 2'(value[3*g+2]);
        return (5'(group[0]) + 5'(group[1])) + (5'(group[2]) + 5'(group[3])) + 5'(group[4]);
    endfunction

    logic [14:0] ring_difference;
    logic [4:0]  coming_distance;
    logic        coming_match_zero;
    logic        coming_match_one;

    assign ring_difference = ring_shift ^ sync_mark[15:1];
    assign coming_distance = coming_fresh ? ones(sync_mark[15:1]) : ones(ring_difference);

    assign coming_match_zero = coming_distance + 5'(sync_mark[0]) <= {3'd0, sync_tolerance};
    assign coming_match_one = coming_distance + 5'(!sync_mark[0]) <= {3'd0, sync_tolerance};

    // Counter ends and weak limit
    // The weak run reaches the dropout length in the slot exactly when a weak bit arrives and the
    // run is already one short of it (or saturated). Each limit is compared on the ring entry and
    // on a clear context (count and run of zero), and the clear flag picks the result.
    logic [14:0] ring_count_plus;
    logic [11:0] ring_bytes_plus;
    logic        coming_acquire_end;
    logic        coming_search_end;
    logic        coming_block_end;
    logic        ring_weak_limit;
    logic        coming_weak_limit;

    assign ring_count_plus = ring_count + 15'd1;
    assign ring_bytes_plus = ring_count[14:3] + 12'd1;
    assign coming_acquire_end = coming_fresh ? acq_length <= 10'd1 : ring_count_plus >= {5'd0, acq_length};
    assign coming_search_end = coming_fresh ? search_length <= 10'd1 : ring_count_plus >= {5'd0, search_length};
    assign coming_block_end = coming_fresh ? block_words == 10'd0 : ring_bytes_plus >= {block_words, 2'b00};
    assign ring_weak_limit = ring_weak_run >= dropout_length - 8'd1;
    assign coming_weak_limit = dropout_length != 8'd0 && (coming_fresh ? dropout_length == 8'd1 : ring_weak_limit);

    // Slot operands
    // The increments and the full-buffer pointer of the per-track registers are formed here too,
    // so the slot only selects them.
    logic [1:0]  slot_state;
    logic [5:0]  slot_word_pointer;
    logic [5:0]  slot_word_pointer_plus;
    logic [5:0]  full_pointer;
    logic [7:0]  slot_lost;
    logic [7:0]  slot_lost_plus;
    logic [15:0] slot_written;
    logic [15:0] slot_written_plus;
    logic        slot_match_zero;
    logic        slot_match_one;
    logic        slot_acquire_end;
    logic        slot_search_end;
    logic        slot_block_end;
    logic        slot_weak_limit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot_state <= OFF;
        else
            slot_state <= coming_state;
    end

    always_ff @(posedge clk) begin
        slot_word_pointer <= coming_word_pointer;
        slot_word_pointer_plus <= coming_word_pointer + 6'd1;
        full_pointer <= {coming_word_pointer[5:4] - 2'd1, coming_word_pointer[3:0]};
        slot_lost <= coming_lost;
        slot_lost_plus <= coming_lost == 8'hff ? 8'hff : coming_lost + 8'd1;
        slot_written <= coming_written;
        slot_written_plus <= coming_written + 16'd1;
        slot_match_zero <= coming_match_zero;
        slot_match_one <= coming_match_one;
        slot_acquire_end <= coming_acquire_end;
        slot_search_end <= coming_search_end;
        slot_block_end <= coming_block_end;
        slot_weak_limit <= coming_weak_limit;
    end

    logic [14:0] slot_count;
    logic [14:0] slot_shift;
    logic [7:0]  slot_weak_run;
    logic        slot_drop_word;
    logic [5:0]  slot_read_pointer;
    logic        slot_enabled;
    logic        slot_active;

    assign slot_count = count_ring[0];
    assign slot_shift = shift_ring[0];
    assign slot_weak_run = weak_ring[0];
    assign slot_drop_word = drop_ring[0];
    assign slot_enabled = |(slot_select & track_enable);
    assign slot_active = vb_valid && slot_enabled && slot_state != OFF;

    always_comb begin
        slot_read_pointer = 6'd0;
        for (int t = 0; t < 16; t++)
            slot_read_pointer = slot_read_pointer | (slot_select[t] ? read_pointer[6*t +: 6] : 6'd0);
    end

    // Mark match and dropout
    logic [14:0] next_shift;
    logic        mark_found;
    logic [7:0]  next_weak_run;
    logic        dropout;
    logic [14:0] count_plus;

    assign next_shift = {slot_shift[13:0], vb_bit};
    assign mark_found = vb_bit ? slot_match_one : slot_match_zero;
    assign count_plus = slot_count + 15'd1;

    always_comb begin
        if (!vb_weak)
            next_weak_run = 8'd0;
        else if (slot_weak_run == 8'hff)
            next_weak_run = 8'hff;
        else
            next_weak_run = slot_weak_run + 8'd1;
    end

    // A dropout length of 0 turns dropout detection off. The weak run also counts in ACQUIRE, so a
    // track that enters SEARCH on a weak signal can drop out at its first SEARCH symbol.
    assign dropout = (slot_state == SEARCH || slot_state == DATA) && vb_weak && slot_weak_limit;

    // Byte assembly
    // Bytes are kept in whole words. The write pointer that byte_out sees moves only when a word is
    // complete, and a word whose first byte finds the buffer full is dropped whole, so every word
    // read out belongs to one block. The buffer is full when the write pointer is 16 words ahead of
    // the read pointer, tested as an equality to keep a subtract off the slot path.
    logic        byte_done;
    logic [1:0]  byte_index;
    logic        block_start;
    logic        buffer_full;
    logic        block_done;

    assign byte_done = slot_count[2:0] == 3'd7;
    assign byte_index = slot_count[4:3];
    assign block_start = slot_count[14:5] == 10'd0;
    assign buffer_full = slot_read_pointer == full_pointer;
    assign block_done = byte_done && slot_block_end;

    // Slot next state
    logic [1:0]  next_state;
    logic [14:0] next_count;
    logic        next_drop_word;
    logic [5:0]  next_word_pointer;
    logic [7:0]  next_lost;
    logic [15:0] next_written;
    logic        write_byte;
    logic        open_word;
    logic        acquire_done;
    logic        found;
    logic        lose;
    logic        overflow;

    always_comb begin
        next_state = slot_state;
        next_count = count_plus;
        next_drop_word = slot_drop_word;
        next_word_pointer = slot_word_pointer;
        write_byte = 1'b0;
        open_word = 1'b0;
        acquire_done = 1'b0;
        found = 1'b0;
        lose = 1'b0;
        overflow = 1'b0;

        case (slot_state)
            ACQUIRE: begin
                if (slot_acquire_end) begin
                    next_state = SEARCH;
                    next_count = 15'd0;
                    acquire_done = 1'b1;
                end
            end

            SEARCH: begin
                if (dropout) begin
                    lose = 1'b1;
                end else if (mark_found) begin
                    next_state = DATA;
                    next_count = 15'd0;
                    found = 1'b1;
                end else if (slot_search_end) begin
                    lose = 1'b1;
                end
            end

            DATA: begin
                if (dropout) begin
                    lose = 1'b1;
                end else if (byte_done) begin
                    if (byte_index == 2'd0) begin
                        next_drop_word = buffer_full;
                        overflow = buffer_full;
                        write_byte = !buffer_full;
                        open_word = !buffer_full;
                    end else begin
                        write_byte = !slot_drop_word;
                    end

                    if (byte_index == 2'd3 && write_byte)
                        next_word_pointer = slot_word_pointer_plus;

                    if (block_done) begin
                        next_state = SEARCH;
                        next_count = 15'd0;
                    end
                end
            end

            default: begin
                next_count = slot_count;
            end
        endcase

        if (lose) begin
            next_state = ACQUIRE;
            next_count = 15'd0;
            next_drop_word = 1'b0;
        end
    end

    // The weak run starts again on entry to ACQUIRE.
    logic [7:0] kept_weak_run;

    assign kept_weak_run = lose ? 8'd0 : next_weak_run;

    assign next_lost = lose ? slot_lost_plus : slot_lost;
    assign next_written = write_byte ? slot_written_plus : slot_written;

    // Rings
    always_ff @(posedge clk) begin
        count_ring[0] <= coming_count;
        shift_ring[0] <= coming_shift;
        weak_ring[0] <= coming_weak_run;
        drop_ring[0] <= coming_drop_word;

        if (slot_active) begin
            count_ring[1] <= next_count;
            shift_ring[1] <= next_shift;
            weak_ring[1] <= kept_weak_run;
            drop_ring[1] <= next_drop_word;
        end else begin
            count_ring[1] <= slot_count;
            shift_ring[1] <= slot_shift;
            weak_ring[1] <= slot_weak_run;
            drop_ring[1] <= slot_drop_word;
        end

        for (int k = 2; k < 16; k++) begin
            count_ring[k] <= count_ring[k-1];
            shift_ring[k] <= shift_ring[k-1];
            weak_ring[k] <= weak_ring[k-1];
            drop_ring[k] <= drop_ring[k-1];
        end
    end

    // Per-track update
    // A disabled track is held in OFF and its ring context counts as clear. The word pointer, the
    // lost count and the byte count live on across a disable. The acquisition flag is set at the
    // enable and cleared when that first ACQUIRE ends, so it never covers an ACQUIRE after a loss.
    logic [15:0] slot_hit;
    logic [15:0] start;

    always_comb begin
        for (int t = 0; t < 16; t++) begin
            slot_hit[t] = slot_active && slot_select[t];
            start[t] = track_enable[t] && state[t] == OFF;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquisition <= 16'd0;
            fresh <= 16'hffff;
            for (int t = 0; t < 16; t++) begin
                state[t] <= OFF;
                word_pointer[t] <= 6'd0;
                first_word[t] <= 16'd0;
                lost[t] <= 8'd0;
                written[t] <= 16'd0;
            end
        end else begin
            for (int t = 0; t < 16; t++) begin
                if (!track_enable[t])
                    fresh[t] <= 1'b1;
                else if (vb_track == 4'(t))
                    fresh[t] <= 1'b0;

                if (!track_enable[t]) begin
                    state[t] <= OFF;
                    acquisition[t] <= 1'b0;
                end else if (start[t]) begin
                    state[t] <= ACQUIRE;
                    acquisition[t] <= 1'b1;
                end else if (slot_hit[t]) begin
                    state[t] <= next_state;
                    if (acquire_done)
                        acquisition[t] <= 1'b0;
                    word_pointer[t] <= next_word_pointer;
                    if (open_word)
                        first_word[t][slot_word_pointer[3:0]] <= block_start;
                    lost[t] <= next_lost;
                    written[t] <= next_written;
                end
            end
        end
    end

    // Byte buffer write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_write_enable <= 1'b0;
            byte_write_address <= 10'd0;
            byte_write_data <= 8'd0;
        end else begin
            byte_write_enable <= slot_active && write_byte;
            byte_write_address <= {vb_track, slot_word_pointer[3:0], byte_index};
            byte_write_data <= next_shift[7:0];
        end
    end

    // Timing loop controls and events
    // A loss at symbol k must restart the timing loop from symbol k + 1 on. The restart leaves here
    // 10 cycles after the symbol's eq_valid and waits as pending until the track's next slot, at least
    // 16 cycles after it. This and the acquisition flag hold while the Viterbi latency stays under 16.
    logic [15:0] set_byte_overflow;
    logic [15:0] set_sync_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= 16'd0;
            set_byte_overflow <= 16'd0;
            set_sync_lost <= 16'd0;
            sync_found_event <= 1'b0;
            sync_lost_event <= 1'b0;
            byte_overflow_event <= 1'b0;
        end else begin
            for (int t = 0; t < 16; t++) begin
                restart[t] <= start[t] || (slot_hit[t] && lose);
                set_byte_overflow[t] <= slot_hit[t] && overflow;
                set_sync_lost[t] <= slot_hit[t] && lose;
            end
            sync_found_event <= slot_active && found;
            sync_lost_event <= slot_active && lose;
            byte_overflow_event <= slot_active && overflow;
        end
    end

    // Sticky flags
    // They sit on the ungated clock so that a clear still works while the engine clock is off.
    // The set pulses come from the gated clock and are low whenever it stops, because no slot of
    // a disabled track sets them and the gate closes only after every track is disabled.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            byte_overflow <= 16'd0;
            sync_lost <= 16'd0;
        end else begin
            byte_overflow <= (byte_overflow & ~clear_byte_overflow) | set_byte_overflow;
            sync_lost <= (sync_lost & ~clear_sync_lost) | set_sync_lost;
        end
    end

    // Status vectors
    assign acquire = acquisition;

    always_comb begin
        for (int t = 0; t < 16; t++) begin
            sync_state[3*t +: 3] = {1'b0, state[t]};
            write_pointer[6*t +: 6] = word_pointer[t];
            block_first[16*t +: 16] = first_word[t];
            lost_count[8*t +: 8] = lost[t];
            byte_count[16*t +: 16] = written[t];
        end
    end

endmodule
