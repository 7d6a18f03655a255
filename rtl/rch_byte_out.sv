// Reads complete words out of the byte buffer for the formatter stream, on the ungated clock.
// Tracks that have a word waiting are served round robin. The four bytes of the chosen word are
// read one per cycle from port 1, assembled with byte 0 in bits 7:0 and put in a two-entry queue
// whose head drives the stream. A word is started only when the queue has room for it.
module rch_byte_out (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [15:0]  track_enable,
    input  logic [95:0]  write_pointer,
    input  logic [255:0] block_first,
    output logic [95:0]  read_pointer,

    output logic         byte_read_enable,
    output logic [9:0]   byte_read_address,
    input  logic [7:0]   byte_read_data,

    output logic         word_valid,
    input  logic         word_ready,
    output logic         word_first,
    output logic [3:0]   word_track,
    output logic [31:0]  word_data
);

    logic [5:0]  read_word [16];

    // Queue state
    logic [1:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;

    // Reader state
    logic        busy;
    logic [3:0]  read_track;
    logic [3:0]  read_slot;
    logic        read_first;
    logic [1:0]  next_byte;
    logic        macro_valid;
    logic [1:0]  macro_byte;
    logic        data_valid;
    logic [1:0]  data_byte;
    logic [7:0]  read_byte;
    logic [23:0] assembled;

    // Round-robin choice
    // The track after the last one served is found as the lowest pending track above it, or else
    // the lowest pending track. later_tracks marks the tracks above the last one served, so the
    // choice is two priority picks and a one-hot select with no adder or rotator in the path.
    logic [15:0] pending;
    logic [15:0] later_tracks;
    logic [15:0] later_pending;
    logic [15:0] candidates;
    logic [15:0] grant;
    logic        any_pending;
    logic [3:0]  chosen;
    logic [3:0]  chosen_slot;
    logic        start;

    always_comb begin
        for (int t = 0; t < 16; t++)
            pending[t] = track_enable[t] && write_pointer[6*t +: 6] != read_word[t];
    end

    assign later_pending = pending & later_tracks;
    assign candidates = later_pending != 16'd0 ? later_pending : pending;
    assign grant = candidates & (~candidates + 16'd1);
    assign any_pending = pending != 16'd0;

    always_comb begin
        chosen = 4'd0;
        chosen_slot = 4'd0;
        for (int t = 0; t < 16; t++) begin
            if (grant[t]) begin
                chosen = chosen | 4'(t);
                chosen_slot = chosen_slot | read_word[t][3:0];
            end
        end
    end

    assign start = !busy && any_pending && queue_count != 2'd2;

    // Address sequence
    // The address leaves from flops, the macro takes it at the next edge, and its data is
    // registered with no logic in front one edge later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            later_tracks <= 16'd0;
            read_track <= 4'd0;
            read_slot <= 4'd0;
            next_byte <= 2'd0;
            byte_read_enable <= 1'b0;
            byte_read_address <= 10'd0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                later_tracks <= ~((grant << 1) - 16'd1);
                read_track <= chosen;
                read_slot <= chosen_slot;
                next_byte <= 2'd1;
                byte_read_enable <= 1'b1;
                byte_read_address <= {chosen, chosen_slot, 2'd0};
            end else if (byte_read_enable) begin
                next_byte <= next_byte + 2'd1;
                byte_read_enable <= next_byte != 2'd0;
                byte_read_address <= {read_track, read_slot, next_byte};
            end

            if (queue_push)
                busy <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
            macro_byte <= 2'd0;
            data_valid <= 1'b0;
            data_byte <= 2'd0;
        end else begin
            macro_valid <= byte_read_enable;
            macro_byte <= byte_read_address[1:0];
            data_valid <= macro_valid;
            data_byte <= macro_byte;
        end
    end

    always_ff @(posedge clk) begin
        read_byte <= byte_read_data;
    end

    // Block start flag
    // It is looked up in the cycle after the start, from the registered track and slot, to keep
    // the wide flag mux off the choice path. The flag of an unread word cannot change, because
    // the sync control opens no word in a full track area.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_first <= 1'b0;
        else if (byte_read_enable && next_byte == 2'd1)
            read_first <= block_first[{read_track, read_slot}];
    end

    // Word assembly
    // The byte lanes are selected with constant ranges. An indexed part-select with a variable
    // base turns into a shift with a negative offset in the Yosys netlist, and Verilator zeroes
    // such a select instead of returning the bits that are in range.
    always_ff @(posedge clk) begin
        if (data_valid) begin
            case (data_byte)
                2'd0: assembled[7:0] <= read_byte;
                2'd1: assembled[15:8] <= read_byte;
                2'd2: assembled[23:16] <= read_byte;
                default: ;
            endcase
        end
    end

    assign queue_push = data_valid && data_byte == 2'd3;

    // Read pointers
    // A word that is being read when its track is disabled is still delivered. The flush to the
    // write pointer waits until that word has been pushed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < 16; t++)
                read_word[t] <= 6'd0;
        end else begin
            for (int t = 0; t < 16; t++) begin
                if (queue_push && read_track == 4'(t))
                    read_word[t] <= read_word[t] + 6'd1;
                else if (!track_enable[t] && !(busy && read_track == 4'(t)))
                    read_word[t] <= write_pointer[6*t +: 6];
            end
        end
    end

    always_comb begin
        for (int t = 0; t < 16; t++)
            read_pointer[6*t +: 6] = read_word[t];
    end

    // Output queue
    logic        second_first;
    logic [3:0]  second_track;
    logic [31:0] second_data;
    logic [31:0] push_data;

    assign push_data = {read_byte, assembled};
    assign queue_pop = word_valid && word_ready;
    assign word_valid = queue_count != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else if (queue_push && !queue_pop)
            queue_count <= queue_count + 2'd1;
        else if (queue_pop && !queue_push)
            queue_count <= queue_count - 2'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_first <= 1'b0;
            word_track <= 4'd0;
            word_data <= 32'd0;
            second_first <= 1'b0;
            second_track <= 4'd0;
            second_data <= 32'd0;
        end else begin
            if (queue_pop && queue_count == 2'd2) begin
                word_first <= second_first;
                word_track <= second_track;
                word_data <= second_data;
            end else if (queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))) begin
                word_first <= read_first;
                word_track <= read_track;
                word_data <= push_data;
            end

            if (queue_push && queue_count == 2'd1 && !queue_pop) begin
                second_first <= read_first;
                second_track <= read_track;
                second_data <= push_data;
            end
        end
    end

endmodule
