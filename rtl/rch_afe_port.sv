// AFE port register, steering each beat to the engine that owns its track
module rch_afe_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        afe_valid,
    input  wire [4:0]  afe_track,
    input  wire [31:0] afe_data,

    output wire [1:0]  beat_valid,
    output wire [3:0]  beat_track,
    output wire [31:0] beat_data
);

    logic        port_valid;
    logic [4:0]  port_track;
    logic [31:0] port_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= afe_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_track <= afe_track;
        port_data <= afe_data;
    end

    // engine select
    assign beat_valid[0] = port_valid & ~port_track[4];
    assign beat_valid[1] = port_valid & port_track[4];
    assign beat_track = port_track[3:0];
    assign beat_data = port_data;

endmodule
