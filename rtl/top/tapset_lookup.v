// Tap-set lookup for a lane pair, sharing one SRAM between alternate clk_half slots.
module tapset_lookup (
    input  wire         clk_half,
    input  wire         clk_quarter,
    input  wire         rst_half_n,
    input  wire         rst_quarter_n,
    input  wire         datapath_live,      // rst_n synchronized to clk_half
    input  wire         half_slot,
    input  wire [1:0]   interp_valid,
    input  wire [31:0]  interp_phase,
    input  wire         fw_req,
    input  wire         fw_write,
    input  wire [7:0]   fw_entry,
    input  wire [63:0]  fw_wdata,
    output reg          fw_ack,
    output reg  [63:0]  fw_rdata,
    output wire         ram_enable,
    output wire         ram_write_enable,
    output wire [7:0]   ram_address,
    output wire [63:0]  ram_write_data,
    input  wire [63:0]  ram_read_data,
    output reg  [127:0] tapset_taps,
    output reg  [15:0]  tapset_delay,
    output reg  [1:0]   tapset_valid
);

// LOOKUP REQUESTS

// A request registered at a clk_quarter edge is served in that quarter cycle,
// lane 2k in slot 0 and lane 2k+1 in slot 1.
reg [1:0]  lookup_pending;
reg [31:0] lookup_phase;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        lookup_pending <= 2'b00;
    end else begin
        lookup_pending <= interp_valid;
    end
end

always @(posedge clk_quarter) begin
    if (interp_valid[0]) begin
        lookup_phase[15:0] <= interp_phase[15:0];
    end
    if (interp_valid[1]) begin
        lookup_phase[31:16] <= interp_phase[31:16];
    end
end

// SRAM SLOTS

reg fw_pending;                            // firmware access in the SRAM last cycle
reg fw_read_pending;

wire slot_lookup = half_slot ? lookup_pending[1] : lookup_pending[0];
wire [7:0] slot_entry = half_slot ? lookup_phase[23:16] : lookup_phase[7:0];
// No firmware access reaches the SRAM while the datapath is in reset, and a
// write is acknowledged at the edge that writes it, so the register file
// can tell a write that landed from one that the reset stopped. The firmware
// side reads the reset only as datapath_live, the register that the register
// file's answer also reads, because rst_half_n asserts between edges.
wire fw_issue = fw_req & datapath_live & ~slot_lookup & ~fw_pending & ~fw_ack;

assign ram_enable = slot_lookup | fw_issue;
assign ram_write_enable = fw_issue & fw_write;
assign ram_address = slot_lookup ? slot_entry : fw_entry;
assign ram_write_data = fw_wdata;

// FIRMWARE RESPONSE

always @(posedge clk_half) begin
    if (!datapath_live) begin
        fw_pending <= 1'b0;
        fw_read_pending <= 1'b0;
        fw_ack <= 1'b0;
    end else begin
        fw_pending <= fw_issue;
        fw_read_pending <= fw_issue & ~fw_write;
        fw_ack <= fw_read_pending | (fw_issue & fw_write);
    end
end

always @(posedge clk_half) begin
    if (fw_read_pending) begin
        fw_rdata <= ram_read_data;
    end
end

// ODD LANE HOLD

// Lane 2k+1 reads in slot 1, so its word returns in the next slot 0, where a
// read of lane 2k may replace it. It is held here for the next clk_quarter edge.
reg        odd_read_pending;
reg [63:0] odd_taps;

always @(posedge clk_half) begin
    if (!rst_half_n) begin
        odd_read_pending <= 1'b0;
    end else begin
        odd_read_pending <= half_slot & lookup_pending[1];
    end
end

always @(posedge clk_half) begin
    if (odd_read_pending) begin
        odd_taps <= ram_read_data;
    end
end

reg       odd_pending;
reg [7:0] odd_delay;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        odd_pending <= 1'b0;
    end else begin
        odd_pending <= lookup_pending[1];
    end
end

always @(posedge clk_quarter) begin
    if (lookup_pending[1]) begin
        odd_delay <= lookup_phase[31:24];
    end
end

// TAP-SET OUTPUT

// Lane 2k's word is still on the SRAM output at the end of slot 1.
always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        tapset_valid <= 2'b00;
        tapset_taps <= 128'd0;
        tapset_delay <= 16'd0;
    end else begin
        tapset_valid <= {odd_pending, lookup_pending[0]};
        if (lookup_pending[0]) begin
            tapset_taps[63:0] <= ram_read_data;
            tapset_delay[7:0] <= lookup_phase[15:8];
        end
        if (odd_pending) begin
            tapset_taps[127:64] <= odd_taps;
            tapset_delay[15:8] <= odd_delay;
        end
    end
end

endmodule
