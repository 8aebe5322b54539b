// AXI4-Lite slave that passes one transfer at a time to the register file.
module axi_register_port (
    input  wire        clk_half,
    input  wire        axi_rst_n,

    // AXI4-LITE SLAVE
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    // REQUEST TO THE REGISTER FILE
    output reg         request_valid,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_wdata,
    output reg  [3:0]  request_wstrb,
    input  wire        response_valid,
    input  wire        response_error,
    input  wire [31:0] response_rdata
);

localparam [1:0] RESP_OKAY = 2'b00;
localparam [1:0] RESP_SLVERR = 2'b10;

reg        port_live;                // low in reset and for two cycles after
reg        aw_full;
reg [15:0] aw_address;
reg        w_full;
reg [31:0] w_data;
reg [3:0]  w_strobe;
reg        ar_full;
reg [15:0] ar_address;
reg        busy;                     // from the start of a transfer to its response handshake
reg        read_turn;                // a held read was passed over by a write

// CHANNEL ACCEPTANCE
assign s_axi_awready = port_live & ~aw_full;
assign s_axi_wready = port_live & ~w_full;
assign s_axi_arready = port_live & ~ar_full;

wire aw_accept = s_axi_awvalid & s_axi_awready;
wire w_accept = s_axi_wvalid & s_axi_wready;
wire ar_accept = s_axi_arvalid & s_axi_arready;

// A write waits once both its address and its data are held. A write goes
// ahead of a read held at the same decision, and a read that was held when a
// write started goes next, so at most one write starts after a read is held.
wire write_ready = aw_full & w_full;
wire read_first = ar_full & (read_turn | ~write_ready);
wire write_start = ~busy & write_ready & ~read_first;
wire read_start = ~busy & read_first;
wire response_done = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

// HOLDING REGISTERS
always @(posedge clk_half) begin
    if (!axi_rst_n) begin
        port_live <= 1'b0;
        aw_full <= 1'b0;
        w_full <= 1'b0;
        ar_full <= 1'b0;
        read_turn <= 1'b0;
    end else begin
        port_live <= 1'b1;
        if (read_start) begin
            read_turn <= 1'b0;
        end else if (write_start & ar_full) begin
            read_turn <= 1'b1;
        end
        if (aw_accept) begin
            aw_full <= 1'b1;
        end else if (write_start) begin
            aw_full <= 1'b0;
        end
        if (w_accept) begin
            w_full <= 1'b1;
        end else if (write_start) begin
            w_full <= 1'b0;
        end
        if (ar_accept) begin
            ar_full <= 1'b1;
        end else if (read_start) begin
            ar_full <= 1'b0;
        end
    end
end

always @(posedge clk_half) begin
    if (aw_accept) begin
        aw_address <= s_axi_awaddr;
    end
    if (w_accept) begin
        w_data <= s_axi_wdata;
        w_strobe <= s_axi_wstrb;
    end
    if (ar_accept) begin
        ar_address <= s_axi_araddr;
    end
end

// REQUEST
always @(posedge clk_half) begin
    if (!axi_rst_n) begin
        busy <= 1'b0;
        request_valid <= 1'b0;
        request_write <= 1'b0;
    end else begin
        request_valid <= write_start | read_start;
        if (write_start) begin
            busy <= 1'b1;
            request_write <= 1'b1;
        end else if (read_start) begin
            busy <= 1'b1;
            request_write <= 1'b0;
        end else if (response_done) begin
            busy <= 1'b0;
        end
    end
end

always @(posedge clk_half) begin
    if (write_start) begin
        request_address <= aw_address;
        request_wdata <= w_data;
        request_wstrb <= w_strobe;
    end else if (read_start) begin
        request_address <= ar_address;
        request_wstrb <= 4'b0000;
    end
end

// RESPONSE
always @(posedge clk_half) begin
    if (!axi_rst_n) begin
        s_axi_bvalid <= 1'b0;
        s_axi_bresp <= RESP_OKAY;
        s_axi_rvalid <= 1'b0;
        s_axi_rresp <= RESP_OKAY;
        s_axi_rdata <= 32'd0;
    end else begin
        if (response_valid & request_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
        if (response_valid & ~request_write) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata <= response_rdata;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end
end

endmodule
