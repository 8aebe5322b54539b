// State recovery that keeps a carrier's last locked loop states and reloads one on a tone dropout.
module state_recovery (
    input  wire         clk_quarter,
    input  wire         rst_quarter_n,
    input  wire [3:0]   lane_clocked,      // the lane's gates pass this edge
    input  wire [3:0]   tone_valid,
    input  wire [3:0]   tone_present,
    input  wire [3:0]   interp_valid,
    input  wire [3:0]   state_locked,
    input  wire [255:0] state_saved,
    output wire [3:0]   state_load,
    output reg  [255:0] state_load_value,
    input  wire [5:0]   cfg_reload_depth,
    input  wire         fw_req,
    input  wire [1:0]   fw_lane,
    input  wire [5:0]   fw_slot,
    output reg          fw_ack,
    output reg  [63:0]  fw_rdata,
    output wire [27:0]  state_count,
    output reg          ram_enable,
    output reg          ram_write_enable,
    output reg  [7:0]   ram_address,
    output reg  [63:0]  ram_write_data,
    input  wire [63:0]  ram_read_data
);

integer lane;

// SAVED STATE POINTERS

reg [5:0] write_pointer [0:3];
reg [6:0] saved_count [0:3];               // saturates at 64

assign state_count = {saved_count[3], saved_count[2], saved_count[1], saved_count[0]};

// RELOAD SLOTS

// The reload slot is pointer - 1 - min(depth, count - 1), written as
// pointer + ~min(...) in 6 bits.
reg [5:0] reload_back [0:3];
reg [5:0] reload_slot_next [0:3];

always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if ({1'b0, cfg_reload_depth} < saved_count[lane]) begin
            reload_back[lane] = cfg_reload_depth;
        end else begin
            reload_back[lane] = saved_count[lane][5:0] - 6'd1;
        end
        reload_slot_next[lane] = write_pointer[lane] + ~reload_back[lane];
    end
end

// REQUESTS

reg [3:0] last_present;                    // tone of the lane's previous block
reg [3:0] reload_pending;
reg [3:0] save_pending;
reg [5:0] reload_slot [0:3];

wire [3:0] dropout = tone_valid & ~tone_present & last_present;
wire [3:0] save_request = interp_valid & state_locked;

// ARBITER

// Reloads go first, then saves, each lowest lane first, then firmware.
reg [1:0] reload_lane;
reg [1:0] save_lane;

always @(*) begin
    casez (reload_pending)
        4'b???1: reload_lane = 2'd0;
        4'b??10: reload_lane = 2'd1;
        4'b?100: reload_lane = 2'd2;
        default: reload_lane = 2'd3;
    endcase
end

always @(*) begin
    casez (save_pending)
        4'b???1: save_lane = 2'd0;
        4'b??10: save_lane = 2'd1;
        4'b?100: save_lane = 2'd2;
        default: save_lane = 2'd3;
    endcase
end

reg request_reload;                        // SRAM request of this cycle
reg request_fw;
reg [1:0] request_lane;
reg data_reload;                           // SRAM read data of this cycle
reg data_fw;
reg [1:0] data_lane;

wire grant_reload = |reload_pending;
wire grant_save = ~grant_reload & (|save_pending);
wire fw_busy = request_fw | data_fw | fw_ack;
wire grant_fw = ~grant_reload & ~(|save_pending) & fw_req & ~fw_busy;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        last_present <= 4'b0000;
        reload_pending <= 4'b0000;
        save_pending <= 4'b0000;
    end else begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (tone_valid[lane]) begin
                last_present[lane] <= tone_present[lane];
            end
            if (dropout[lane] & (saved_count[lane] != 7'd0)) begin
                reload_pending[lane] <= 1'b1;
            end else if (grant_reload & (reload_lane == lane[1:0])) begin
                reload_pending[lane] <= 1'b0;
            end
            if (save_request[lane]) begin
                save_pending[lane] <= 1'b1;
            end else if (grant_save & (save_lane == lane[1:0])) begin
                save_pending[lane] <= 1'b0;
            end
        end
    end
end

always @(posedge clk_quarter) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if (dropout[lane]) begin
            reload_slot[lane] <= reload_slot_next[lane];
        end
    end
end

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            write_pointer[lane] <= 6'd0;
            saved_count[lane] <= 7'd0;
        end
    end else if (grant_save) begin
        write_pointer[save_lane] <= write_pointer[save_lane] + 6'd1;
        if (saved_count[save_lane] != 7'd64) begin
            saved_count[save_lane] <= saved_count[save_lane] + 7'd1;
        end
    end
end

// SRAM REQUEST

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        ram_enable <= 1'b0;
        ram_write_enable <= 1'b0;
        request_reload <= 1'b0;
        request_fw <= 1'b0;
    end else begin
        ram_enable <= grant_reload | grant_save | grant_fw;
        ram_write_enable <= grant_save;
        request_reload <= grant_reload;
        request_fw <= grant_fw;
    end
end

always @(posedge clk_quarter) begin
    if (grant_reload) begin
        ram_address <= {reload_lane, reload_slot[reload_lane]};
        request_lane <= reload_lane;
    end else if (grant_save) begin
        ram_address <= {save_lane, write_pointer[save_lane]};
        ram_write_data <= state_saved[64*save_lane +: 64];
    end else if (grant_fw) begin
        ram_address <= {fw_lane, fw_slot};
    end
end

// READ DATA

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        data_reload <= 1'b0;
        data_fw <= 1'b0;
        fw_ack <= 1'b0;
    end else begin
        data_reload <= request_reload;
        data_fw <= request_fw;
        fw_ack <= data_fw;
    end
end

always @(posedge clk_quarter) begin
    data_lane <= request_lane;
    if (data_fw) begin
        fw_rdata <= ram_read_data;
    end
end

// STATE LOAD

// A load is held while the lane's gates skip edges and goes out at the
// first edge that they pass again.
reg [3:0] load_pending;

assign state_load = load_pending & lane_clocked;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        load_pending <= 4'b0000;
    end else begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (data_reload & (data_lane == lane[1:0])) begin
                load_pending[lane] <= 1'b1;
            end else if (lane_clocked[lane]) begin
                load_pending[lane] <= 1'b0;
            end
        end
    end
end

always @(posedge clk_quarter) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if (data_reload & (data_lane == lane[1:0])) begin
            state_load_value[64*lane +: 64] <= ram_read_data;
        end
    end
end

endmodule
