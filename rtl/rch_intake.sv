// Sample intake. Every AFE beat of an enabled track is written as one word into that track's
// 32-word ring in the sample buffer, at the track's write pointer. A beat is dropped when the
// track is disabled or when its ring already holds 32 words from the reader's oldest needed
// word on, and the second case also sets the track's sticky overflow flag.
module rch_intake (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        beat_valid,
    input  logic [3:0]  beat_track,
    input  logic [31:0] beat_data,
    input  logic [15:0] track_enable,
    input  logic [95:0] read_word,
    input  logic [15:0] clear_overflow,

    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,
    output logic [95:0] write_count,
    output logic [15:0] overflow
);

    logic [5:0] write_pointer [16];

    logic [5:0] beat_pointer;
    logic [5:0] beat_read_word;
    logic       beat_room;
    logic       beat_enabled;
    logic       beat_accept;
    logic       beat_full;

    // Ring fill of the beat's track
    assign beat_pointer = write_pointer[beat_track];
    assign beat_read_word = read_word[6*beat_track +: 6];
    assign beat_room = 6'(beat_pointer - beat_read_word) < 6'd32;
    assign beat_enabled = track_enable[beat_track];

    assign beat_accept = beat_valid & beat_enabled & beat_room;
    assign beat_full = beat_valid & beat_enabled & ~beat_room;

    // Write pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < 16; t++) begin
                write_pointer[t] <= '0;
            end
        end else begin
            for (int t = 0; t < 16; t++) begin
                if (!track_enable[t])
                    write_pointer[t] <= '0;
                else if (beat_accept && beat_track == 4'(t))
                    write_pointer[t] <= write_pointer[t] + 6'd1;
            end
        end
    end

    // Port 0 write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_enable <= 1'b0;
        else
            write_enable <= beat_accept;
    end

    always_ff @(posedge clk) begin
        if (beat_accept) begin
            write_address <= {beat_track, beat_pointer[4:0]};
            write_data <= beat_data;
        end
    end

    // Count seen by the reader
    // The count follows the pointer one cycle late, at the edge where the macro captures the
    // write, so the reader can never address a word in the cycle that stores it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= '0;
        end else begin
            for (int t = 0; t < 16; t++) begin
                write_count[6*t +: 6] <= write_pointer[t];
            end
        end
    end

    // Sticky overflow, a new drop wins over a clear in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= '0;
        end else begin
            for (int t = 0; t < 16; t++) begin
                if (beat_full && beat_track == 4'(t))
                    overflow[t] <= 1'b1;
                else if (clear_overflow[t])
                    overflow[t] <= 1'b0;
            end
        end
    end

endmodule
