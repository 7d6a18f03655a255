// Sample read: the slot counter names the track that starts each cycle, and its read position picks a window of
// four samples from the sample buffer for the interpolator. Each track keeps the higher-addressed word of its last
// window in flops, so that a window never needs more than one buffer read for steps under 4 samples. A slot whose
// window is not yet written, or that first has to fetch the lower word, goes out empty and the position holds.
// The track contexts are rings that turn with the slot counter, so a stage always finds its own track in entry 0.
module rch_sample_read (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] track_enable,
    input  logic [95:0] write_count,
    output logic [95:0] read_word,

    output logic        buffer_read_enable,
    output logic [8:0]  buffer_read_address,
    input  logic [31:0] buffer_read_data,

    output logic        sr_valid,
    output logic [3:0]  sr_track,
    output logic [31:0] sr_window,
    output logic [4:0]  sr_mu,

    input  logic        tl_valid,
    // The step always belongs to the track that starts next, so the ring position stands for tl_track. The unit
    // test checks that the two agree.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  tl_track,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [18:0] tl_step
);

    // Slot start to sr_valid
    localparam int LATENCY = 3;

    // The step comes back after the interpolator (2), gain (2), equalizer (3) and timing loop (5), in the cycle
    // before the track's next slot. It must arrive in exactly that cycle, because it is added to the ring entry
    // that moves into the head at the next edge.
    localparam int STEP_RETURN = LATENCY + 2 + 2 + 3 + 5;
    localparam int STEP_AHEAD = 16 - STEP_RETURN;

    // Per-track state
    // Entry i of position, kept_valid and kept_index belongs to track slot + i, and entry i of kept_word to the
    // track of the data stage + i. The position is held as tau - 1.0 (unsigned 8.16 samples, mod 256), so its
    // integer part is the window start.
    logic [23:0] position [16];
    logic [15:0] kept_valid;
    logic [5:0]  kept_index [16];
    logic [31:0] kept_word [16];

    // Slot counter
    logic [3:0] slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= slot + 4'd1;
        end
    end

    // Window of the starting track
    logic [7:0]  window_start;
    logic [4:0]  start_mu;
    logic        straddle;
    logic [5:0]  low_word;
    logic [5:0]  high_word;

    assign window_start = position[0][23:16];
    assign start_mu = position[0][15:11];
    assign straddle = |window_start[1:0];
    assign low_word = window_start[7:2];
    assign high_word = low_word + {5'd0, straddle};

    // Availability against the intake's word counter
    logic [5:0] written;
    logic       low_available;
    logic       high_available;

    assign written = write_count[6*slot +: 6];
    assign low_available = written - low_word - 6'd1 < 6'd32;
    assign high_available = written - high_word - 6'd1 < 6'd32;

    // Read decision
    logic enabled;
    logic kept_low;
    logic kept_high;
    logic read_high;
    logic read_low;
    logic fetch_low;
    logic full_slot;

    assign enabled = track_enable[slot];
    assign kept_low = kept_valid[0] && kept_index[0] == low_word;
    assign kept_high = kept_valid[0] && kept_index[0] == high_word;
    assign read_high = enabled && kept_low && straddle && high_available;
    assign read_low = enabled && kept_high && straddle;
    assign fetch_low = enabled && !kept_low && !kept_high && low_available;
    assign full_slot = enabled && (kept_high || (kept_low && (!straddle || high_available)));

    assign buffer_read_enable = read_high || read_low || fetch_low;
    assign buffer_read_address = {slot, read_high ? high_word[4:0] : low_word[4:0]};

    // Kept word index
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_valid <= '0;
        end else begin
            kept_valid <= {enabled && (fetch_low || kept_valid[0]), kept_valid[15:1]};
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 15; i++) begin
            kept_index[i] <= kept_index[i + 1];
        end
        if (read_high) begin
            kept_index[15] <= high_word;
        end else if (fetch_low) begin
            kept_index[15] <= low_word;
        end else begin
            kept_index[15] <= kept_index[0];
        end
    end

    // Read stage
    logic        read_valid;
    logic [3:0]  read_track;
    logic [1:0]  read_offset;
    logic [4:0]  read_mu;
    logic        read_low_from_data;
    logic        read_high_from_data;
    logic        read_keep;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_track <= '0;
            read_offset <= '0;
            read_mu <= '0;
            read_low_from_data <= 1'b0;
            read_high_from_data <= 1'b0;
            read_keep <= 1'b0;
        end else begin
            read_valid <= full_slot;
            read_track <= slot;
            read_offset <= window_start[1:0];
            read_mu <= start_mu;
            read_low_from_data <= read_low;
            read_high_from_data <= read_high;
            read_keep <= read_high || fetch_low;
        end
    end

    // Data stage
    logic        data_valid;
    logic [3:0]  data_track;
    logic [1:0]  data_offset;
    logic [4:0]  data_mu;
    logic        data_low_from_data;
    logic        data_high_from_data;
    logic        data_keep;
    logic [31:0] data_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            data_track <= '0;
            data_offset <= '0;
            data_mu <= '0;
            data_low_from_data <= 1'b0;
            data_high_from_data <= 1'b0;
            data_keep <= 1'b0;
        end else begin
            data_valid <= read_valid;
            data_track <= read_track;
            data_offset <= read_offset;
            data_mu <= read_mu;
            data_low_from_data <= read_low_from_data;
            data_high_from_data <= read_high_from_data;
            data_keep <= read_keep;
        end
    end

    // The macro's read data settles after the falling edge, so it is registered with no logic in front.
    always_ff @(posedge clk) begin
        data_word <= buffer_read_data;
    end

    // Window cut
    logic [31:0] held_word;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic [63:0] word_pair;

    assign held_word = kept_word[0];
    assign low_data = data_low_from_data ? data_word : held_word;
    assign high_data = data_high_from_data ? data_word : held_word;
    assign word_pair = {high_data, low_data};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 15; i++) begin
            kept_word[i] <= kept_word[i + 1];
        end
        kept_word[15] <= data_keep ? data_word : kept_word[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sr_valid <= 1'b0;
            sr_track <= '0;
            sr_mu <= '0;
        end else begin
            sr_valid <= data_valid;
            sr_track <= data_track;
            sr_mu <= data_mu;
        end
    end

    always_ff @(posedge clk) begin
        sr_window <= word_pair[8*data_offset +: 32];
    end

    // Step from the timing loop
    // A disabled track's position is cleared as it leaves the head. It is only read again after 16 cycles, and
    // a track stays disabled at least that long.
    logic [18:0] step;
    logic [23:0] stepped_position;

    assign step = tl_valid ? tl_step : '0;
    assign stepped_position = position[STEP_AHEAD] + {5'd0, step};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                position[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 15; i++) begin
                position[i] <= position[i + 1];
            end
            position[STEP_AHEAD - 1] <= stepped_position;
            position[15] <= enabled ? position[0] : '0;
        end
    end

    // Oldest word still needed, per track
    // The intake looks this up by track at any time, so a copy is kept by track and written with the step.
    logic [3:0] stepped_track;

    assign stepped_track = slot + 4'(STEP_AHEAD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else begin
            for (int t = 0; t < 16; t++) begin
                if (!track_enable[t]) begin
                    read_word[6*t +: 6] <= '0;
                end else if (tl_valid && t == int'(stepped_track)) begin
                    read_word[6*t +: 6] <= stepped_position[23:18];
                end
            end
        end
    end

endmodule
