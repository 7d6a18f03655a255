// AXI4-Lite slave on aclk, one access at a time
//
// A write is taken when its address and data are both offered, and reads and writes take turns
// when both wait. The ID register answers here, and every other address goes through the bridge into
// clk_rc. The ready outputs are flops that rise for exactly the handshake cycle, so they stay low
// through reset and while an access is open.
module rch_axi_regs (
    input  wire        aclk,
    input  wire        rst_n,

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output logic       s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output logic       s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output logic       s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output logic       s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output logic       s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        irq_rc,
    output wire        irq,

    input  wire        bridge_ready,
    output wire        bridge_start,
    output wire        bridge_write,
    output wire [11:2] bridge_addr,
    output wire [31:0] bridge_wdata,
    output wire [3:0]  bridge_wstrb,
    input  wire        bridge_done,
    input  wire [31:0] bridge_rdata,
    input  wire        bridge_error
);

    localparam logic [31:0] ID_VALUE = 32'h5752_4348;

    typedef enum logic [1:0] {
        IDLE,
        ACCEPT,
        WAIT,
        RESPOND
    } state_t;

    state_t state;
    logic   is_write;
    logic   prefer_read;
    logic   slave_error;

    wire        write_offered;
    wire        take_write;
    wire        take_read;
    wire [11:2] access_addr;
    wire        access_local;

    // arbitration
    assign write_offered = s_axi_awvalid & s_axi_wvalid;
    assign take_read = s_axi_arvalid & (~write_offered | prefer_read);
    assign take_write = write_offered & ~take_read;

    // access decode
    assign access_addr = is_write ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    assign access_local = access_addr == 10'd0;

    // bridge request
    assign bridge_start = (state == ACCEPT) & ~access_local;
    assign bridge_write = is_write;
    assign bridge_addr = access_addr;
    assign bridge_wdata = s_axi_wdata;
    assign bridge_wstrb = s_axi_wstrb;

    // The bridge turns busy only on a request of ours, so seeing it ready in IDLE is enough to
    // hand it the access in ACCEPT. A refused access is done in that same cycle.
    always_ff @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            is_write <= 1'b0;
            prefer_read <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            slave_error <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (bridge_ready & (take_write | take_read)) begin
                        state <= ACCEPT;
                        is_write <= take_write;
                        prefer_read <= take_write;
                        s_axi_awready <= take_write;
                        s_axi_wready <= take_write;
                        s_axi_arready <= take_read;
                    end
                end

                ACCEPT: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    s_axi_arready <= 1'b0;
                    if (access_local | bridge_done) begin
                        state <= RESPOND;
                        slave_error <= ~access_local & bridge_error;
                        s_axi_bvalid <= is_write;
                        s_axi_rvalid <= ~is_write;
                    end else begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (bridge_done) begin
                        state <= RESPOND;
                        slave_error <= bridge_error;
                        s_axi_bvalid <= is_write;
                        s_axi_rvalid <= ~is_write;
                    end
                end

                RESPOND: begin
                    if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
                        state <= IDLE;
                        s_axi_bvalid <= 1'b0;
                        s_axi_rvalid <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read data
    always_ff @(posedge aclk) begin
        if ((state == ACCEPT) & access_local) begin
            s_axi_rdata <= ID_VALUE;
        end else if (bridge_done) begin
            s_axi_rdata <= bridge_rdata;
        end
    end

    assign s_axi_bresp = {slave_error, 1'b0};
    assign s_axi_rresp = {slave_error, 1'b0};

    // interrupt
    rch_sync #(
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk   (aclk),
        .rst_n (rst_n),
        .d     (irq_rc),
        .q     (irq)
    );

endmodule
