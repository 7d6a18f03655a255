// Global registers on clk_rc, interrupt status and the read-back merge of both engines
module rch_top_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [11:2] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wstrb,
    output wire [31:0] cfg_rdata,
    output wire        cfg_error,

    input  wire [1:0]  engine_hit,
    input  wire [31:0] engine0_rdata,
    input  wire [31:0] engine1_rdata,

    input  wire        legacy_active_async,
    input  wire [1:0]  engine_clock_on,
    input  wire [1:0]  sync_found,
    input  wire [1:0]  sync_lost,
    input  wire [1:0]  sample_overflow,
    input  wire [1:0]  byte_overflow,
    input  wire [15:0] global_freq,

    output logic [31:0] track_enable,
    output logic        combine_on,
    output logic [3:0]  combine_shift,
    output logic        irq_rc
);

    localparam logic [9:0] ADDR_STATUS = 10'h001;
    localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
    localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
    localparam logic [9:0] ADDR_TRACK_ENABLE = 10'h004;
    localparam logic [9:0] ADDR_COMBINE = 10'h005;
    localparam logic [9:0] ADDR_GLOBAL_FREQ = 10'h006;

    logic [3:0] irq_status;
    logic [3:0] irq_enable;

    wire        legacy_active;
    wire [3:0]  irq_event;
    wire [3:0]  irq_clear;
    wire        write_irq_status;
    wire        write_irq_enable;
    wire        write_track_enable;
    wire        write_combine;
    wire        hit_status;
    wire        hit_irq_status;
    wire        hit_irq_enable;
    wire        hit_track_enable;
    wire        hit_combine;
    wire        hit_global_freq;
    wire        top_hit;
    wire [31:0] top_rdata;

    rch_sync #(
        .RESET_VALUE (1'b0)
    ) u_legacy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (legacy_active_async),
        .q     (legacy_active)
    );

    // decode
    assign hit_status = cfg_addr == ADDR_STATUS;
    assign hit_irq_status = cfg_addr == ADDR_IRQ_STATUS;
    assign hit_irq_enable = cfg_addr == ADDR_IRQ_ENABLE;
    assign hit_track_enable = cfg_addr == ADDR_TRACK_ENABLE;
    assign hit_combine = cfg_addr == ADDR_COMBINE;
    assign hit_global_freq = cfg_addr == ADDR_GLOBAL_FREQ;
    assign top_hit = hit_status | hit_irq_status | hit_irq_enable | hit_track_enable | hit_combine | hit_global_freq;

    assign write_irq_status = cfg_req & cfg_write & hit_irq_status & cfg_wstrb[0];
    assign write_irq_enable = cfg_req & cfg_write & hit_irq_enable & cfg_wstrb[0];
    assign write_track_enable = cfg_req & cfg_write & hit_track_enable;
    assign write_combine = cfg_req & cfg_write & hit_combine & cfg_wstrb[0];

    // read-back
    assign top_rdata = ({32{hit_status}} & {29'd0, engine_clock_on, legacy_active})
                     | ({32{hit_irq_status}} & {28'd0, irq_status})
                     | ({32{hit_irq_enable}} & {28'd0, irq_enable})
                     | ({32{hit_track_enable}} & track_enable)
                     | ({32{hit_combine}} & {24'd0, combine_shift, 3'd0, combine_on})
                     | ({32{hit_global_freq}} & {16'd0, global_freq});

    assign cfg_rdata = top_rdata | engine0_rdata | engine1_rdata;
    assign cfg_error = ~(top_hit | engine_hit[0] | engine_hit[1]);

    // interrupt status
    assign irq_event = {|byte_overflow, |sample_overflow, |sync_lost, |sync_found};
    assign irq_clear = {4{write_irq_status}} & cfg_wdata[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq_rc <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_event;
            if (write_irq_enable) begin
                irq_enable <= cfg_wdata[3:0];
            end
            irq_rc <= |(irq_status & irq_enable);
        end
    end

    // track enables and combining
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_enable <= 32'd0;
            combine_on <= 1'b0;
            combine_shift <= 4'd0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (write_track_enable & cfg_wstrb[i]) begin
                    track_enable[8*i +: 8] <= cfg_wdata[8*i +: 8];
                end
            end
            if (write_combine) begin
                combine_on <= cfg_wdata[0];
                combine_shift <= cfg_wdata[7:4];
            end
        end
    end

endmodule
