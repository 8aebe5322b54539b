// Configuration and status registers, and firmware access to the SRAMs.
module register_file (
    input  wire         clk_half,
    input  wire         clk_quarter,
    input  wire         axi_rst_n,
    input  wire         datapath_live,       // rst_n synchronized to clk_half
    input  wire         rst_quarter_n,

    // REQUEST FROM THE REGISTER PORT
    input  wire         request_valid,
    input  wire         request_write,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_wdata,
    input  wire [3:0]   request_wstrb,
    output reg          response_valid,
    output reg          response_error,
    output reg  [31:0]  response_rdata,

    // CONFIGURATION
    output reg  [7:0]   lane_run,
    output reg  [15:0]  block_period,
    output reg  [15:0]  cfg_tone_threshold,
    output reg  [7:0]   cfg_bank_blocks,
    output reg  [3:0]   cfg_kp_shift,        // clk_quarter
    output reg  [3:0]   cfg_ki_shift,        // clk_quarter
    output reg  [19:0]  cfg_lock_threshold,  // clk_quarter
    output reg  [5:0]   cfg_reload_depth,    // clk_quarter

    // LANE STATUS
    input  wire [7:0]   state_idle,
    output reg  [7:0]   lane_idle,
    input  wire [7:0]   tone_valid,
    input  wire [127:0] tone_phase,
    input  wire [7:0]   tone_present,
    input  wire [7:0]   interp_valid,
    input  wire [127:0] interp_phase,
    input  wire [7:0]   state_locked,
    input  wire [7:0]   frozen_bank,
    input  wire [63:0]  swap_count,
    input  wire [63:0]  active_blocks,
    input  wire [55:0]  state_count,

    // FIRMWARE ACCESS
    output reg  [7:0]   accum_fw_req,
    output reg  [5:0]   accum_fw_bin,
    input  wire [7:0]   accum_fw_ack,
    input  wire [511:0] accum_fw_rdata,
    output reg  [3:0]   tapset_fw_req,
    output reg          tapset_fw_write,
    output reg  [7:0]   tapset_fw_entry,
    output reg  [63:0]  tapset_fw_wdata,
    input  wire [3:0]   tapset_fw_ack,
    input  wire [255:0] tapset_fw_rdata,
    output reg  [1:0]   state_fw_req,
    output reg  [1:0]   state_fw_lane,
    output reg  [5:0]   state_fw_slot,
    input  wire [1:0]   state_fw_ack,
    input  wire [127:0] state_fw_rdata
);

localparam [31:0] BLOCK_ID = 32'h5654_0001;

localparam [3:0] REG_ID = 4'd0;
localparam [3:0] REG_LANE_RUN = 4'd1;
localparam [3:0] REG_LANE_STATUS = 4'd2;
localparam [3:0] REG_BLOCK_PERIOD = 4'd3;
localparam [3:0] REG_LOOP_GAIN = 4'd4;
localparam [3:0] REG_TONE_THRESHOLD = 4'd5;
localparam [3:0] REG_LOCK_THRESHOLD = 4'd6;
localparam [3:0] REG_BANK_BLOCKS = 4'd7;
localparam [3:0] REG_RELOAD_DEPTH = 4'd8;

localparam [1:0] STATE_IDLE = 2'd0;
localparam [1:0] STATE_EXECUTE = 2'd1;
localparam [1:0] STATE_WAIT = 2'd2;

reg  [1:0]   access_state;
reg          decode_register;
reg          decode_lane;
reg          decode_accum;
reg          decode_tapset;
reg          decode_state;
reg  [3:0]   register_index;
reg  [2:0]   unit_index;             // lane of a lane register
reg  [13:0]  unit_onehot;            // accumulators, tap-set lookups, state recovery
reg  [31:0]  tapset_held_half;

reg  [3:0]   kp_shift;
reg  [3:0]   ki_shift;
reg  [19:0]  lock_threshold;
reg  [5:0]   reload_depth;

reg  [127:0] lane_tone_phase;
reg  [7:0]   lane_tone_present;
reg  [63:0]  lane_tone_count;
reg  [127:0] lane_interp_phase;
reg  [7:0]   lane_locked;

// DECODE
// Byte addresses, with the low two bits ignored.
wire [3:0] address_register = request_address[5:2];
wire in_register_block = (request_address[15:6] == 10'd0) & (address_register <= REG_RELOAD_DEPTH);
wire in_lane_block = (request_address[15:7] == 9'b0000_0001_0);
wire in_accum_window = (request_address[15:12] == 4'h1);
wire in_tapset_window = (request_address[15:13] == 3'b001);
wire in_state_window = (request_address[15:12] == 4'h4);

always @(posedge clk_half) begin
    if (request_valid) begin
        decode_register <= in_register_block;
        decode_lane <= in_lane_block;
        decode_accum <= in_accum_window;
        decode_tapset <= in_tapset_window;
        decode_state <= in_state_window;
        register_index <= in_lane_block ? {2'b00, request_address[3:2]} : address_register;
        unit_index <= request_address[6:4];
        unit_onehot[7:0] <= {8{in_accum_window}} & (8'd1 << request_address[11:9]);
        unit_onehot[11:8] <= {4{in_tapset_window}} & (4'd1 << request_address[12:11]);
        unit_onehot[13:12] <= {2{in_state_window}} & (2'd1 << request_address[11]);
    end
end

// REGISTER READ
reg [31:0] register_value;

always @(*) begin
    case (register_index)
        REG_ID:             register_value = BLOCK_ID;
        REG_LANE_RUN:       register_value = {24'd0, lane_run};
        REG_LANE_STATUS:    register_value = {8'd0, lane_locked, lane_tone_present, lane_idle};
        REG_BLOCK_PERIOD:   register_value = {16'd0, block_period};
        REG_LOOP_GAIN:      register_value = {20'd0, ki_shift, 4'd0, kp_shift};
        REG_TONE_THRESHOLD: register_value = {16'd0, cfg_tone_threshold};
        REG_LOCK_THRESHOLD: register_value = {12'd0, lock_threshold};
        REG_BANK_BLOCKS:    register_value = {24'd0, cfg_bank_blocks};
        REG_RELOAD_DEPTH:   register_value = {26'd0, reload_depth};
        default:            register_value = 32'd0;
    endcase
end

reg [31:0] lane_value;

always @(*) begin
    case (register_index[1:0])
        2'd0:    lane_value = {lane_tone_count[8*unit_index +: 8], 7'd0, lane_tone_present[unit_index], lane_tone_phase[16*unit_index +: 16]};
        2'd1:    lane_value = {15'd0, lane_locked[unit_index], lane_interp_phase[16*unit_index +: 16]};
        2'd2:    lane_value = {active_blocks[8*unit_index +: 8], 8'd0, swap_count[8*unit_index +: 8], 7'd0, frozen_bank[unit_index]};
        default: lane_value = {25'd0, state_count[7*unit_index +: 7]};
    endcase
end

// REGISTER WRITE
wire [31:0] byte_mask = {{8{request_wstrb[3]}}, {8{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};
wire [31:0] write_value = (register_value & ~byte_mask) | (request_wdata & byte_mask);
wire register_writable = (register_index != REG_ID) & (register_index != REG_LANE_STATUS);
wire executing = (access_state == STATE_EXECUTE);
wire register_write = executing & decode_register & request_write & register_writable;

always @(posedge clk_half) begin
    if (!axi_rst_n) begin
        lane_run <= 8'd0;
        block_period <= 16'd200;
        kp_shift <= 4'd4;
        ki_shift <= 4'd10;
        cfg_tone_threshold <= 16'd16;
        lock_threshold <= 20'd3072;
        cfg_bank_blocks <= 8'd16;
        reload_depth <= 6'd0;
    end else if (register_write) begin
        case (register_index)
            REG_LANE_RUN: begin
                lane_run <= write_value[7:0];
            end
            REG_BLOCK_PERIOD: begin
                block_period <= (write_value[15:0] < 16'd16) ? 16'd16 : write_value[15:0];
            end
            REG_LOOP_GAIN: begin
                kp_shift <= write_value[3:0];
                ki_shift <= write_value[11:8];
            end
            REG_TONE_THRESHOLD: begin
                cfg_tone_threshold <= write_value[15:0];
            end
            REG_LOCK_THRESHOLD: begin
                lock_threshold <= write_value[19:0];
            end
            REG_BANK_BLOCKS: begin
                if (write_value[7:0] == 8'd0) begin
                    cfg_bank_blocks <= 8'd1;
                end else begin
                    cfg_bank_blocks <= write_value[7:0];
                end
            end
            REG_RELOAD_DEPTH: begin
                reload_depth <= write_value[5:0];
            end
            default: begin
            end
        endcase
    end
end

// clk_quarter copies of the loop and recovery settings
always @(posedge clk_quarter) begin
    cfg_kp_shift <= kp_shift;
    cfg_ki_shift <= ki_shift;
    cfg_lock_threshold <= lock_threshold;
    cfg_reload_depth <= reload_depth;
end

// LANE STATUS
always @(posedge clk_half) begin
    lane_idle <= state_idle;
end

integer lane;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        lane_tone_phase <= 128'd0;
        lane_tone_present <= 8'd0;
        lane_tone_count <= 64'd0;
        lane_interp_phase <= 128'd0;
        lane_locked <= 8'd0;
    end else begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (tone_valid[lane]) begin
                lane_tone_phase[16*lane +: 16] <= tone_phase[16*lane +: 16];
                lane_tone_present[lane] <= tone_present[lane];
                lane_tone_count[8*lane +: 8] <= lane_tone_count[8*lane +: 8] + 8'd1;
            end
            if (interp_valid[lane]) begin
                lane_interp_phase[16*lane +: 16] <= interp_phase[16*lane +: 16];
                lane_locked[lane] <= state_locked[lane];
            end
        end
    end
end

// MEMORY WINDOWS
// Requests to the units are held until acknowledged even when the register
// port is reset, because the shared request fields must not change under a
// unit that has not answered yet. Only the datapath reset drops them.
// Every decision here reads the datapath reset as datapath_live, a register
// of this clock, so the request, the unit's firmware issue and the answer all
// change at the same edge.
wire memory_access = decode_accum | decode_tapset | decode_state;
wire memory_refused = ~datapath_live
                    | ((decode_accum | decode_state) & request_write)
                    | (decode_tapset & request_write & (request_wstrb != 4'b1111));
wire hold_half = decode_tapset & request_write & ~request_address[2];
wire firmware_idle = ~(|accum_fw_req) & ~(|tapset_fw_req) & ~(|state_fw_req);
wire unit_ack = |(unit_onehot & {state_fw_ack, tapset_fw_ack, accum_fw_ack});
wire raise = executing & memory_access & ~memory_refused & ~hold_half & firmware_idle & ~unit_ack;

always @(posedge clk_half) begin
    if (!datapath_live) begin
        accum_fw_req <= 8'd0;
        tapset_fw_req <= 4'd0;
        state_fw_req <= 2'd0;
    end else begin
        accum_fw_req <= (accum_fw_req & ~accum_fw_ack) | ({8{raise}} & unit_onehot[7:0]);
        tapset_fw_req <= (tapset_fw_req & ~tapset_fw_ack) | ({4{raise}} & unit_onehot[11:8]);
        state_fw_req <= (state_fw_req & ~state_fw_ack) | ({2{raise}} & unit_onehot[13:12]);
    end
end

// The shared request fields follow the port while no request is out and
// freeze while one is, which keeps the wide load enable off the decode path.
always @(posedge clk_half) begin
    if (firmware_idle) begin
        accum_fw_bin <= request_address[8:3];
        tapset_fw_write <= request_write;
        tapset_fw_entry <= request_address[10:3];
        tapset_fw_wdata <= {request_wdata, tapset_held_half};
        state_fw_lane <= request_address[10:9];
        state_fw_slot <= request_address[8:3];
    end
end

always @(posedge clk_half) begin
    if (!axi_rst_n) begin
        tapset_held_half <= 32'd0;
    end else if (executing & memory_access & ~memory_refused & hold_half) begin
        tapset_held_half <= request_wdata;
    end
end

wire [895:0] unit_words = {state_fw_rdata, tapset_fw_rdata, accum_fw_rdata};
reg  [31:0]  unit_half;
integer      unit;

always @(*) begin
    unit_half = 32'd0;
    for (unit = 0; unit < 14; unit = unit + 1) begin
        if (unit_onehot[unit]) begin
            unit_half = unit_half | unit_words[64*unit + 32*request_address[2] +: 32];
        end
    end
end

// ACCESS SEQUENCE
always @(posedge clk_half) begin
    if (!axi_rst_n) begin
        access_state <= STATE_IDLE;
        response_valid <= 1'b0;
        response_error <= 1'b0;
        response_rdata <= 32'd0;
    end else begin
        response_valid <= 1'b0;
        case (access_state)
            STATE_IDLE: begin
                if (request_valid) begin
                    access_state <= STATE_EXECUTE;
                end
            end
            STATE_EXECUTE: begin
                if (decode_register) begin
                    access_state <= STATE_IDLE;
                    response_valid <= 1'b1;
                    if (request_write) begin
                        response_error <= ~register_writable;
                        response_rdata <= 32'd0;
                    end else if ((register_index == REG_LANE_STATUS) & ~datapath_live) begin
                        response_error <= 1'b1;
                        response_rdata <= 32'd0;
                    end else begin
                        response_error <= 1'b0;
                        response_rdata <= register_value;
                    end
                end else if (decode_lane) begin
                    access_state <= STATE_IDLE;
                    response_valid <= 1'b1;
                    response_error <= request_write | ~datapath_live;
                    response_rdata <= (request_write | ~datapath_live) ? 32'd0 : lane_value;
                end else if (!memory_access) begin
                    access_state <= STATE_IDLE;
                    response_valid <= 1'b1;
                    response_error <= 1'b1;
                    response_rdata <= 32'd0;
                end else if (memory_refused | hold_half) begin
                    access_state <= STATE_IDLE;
                    response_valid <= 1'b1;
                    response_error <= memory_refused;
                    response_rdata <= 32'd0;
                end else if (raise) begin
                    access_state <= STATE_WAIT;
                end
            end
            default: begin
                // A write that the unit acknowledged has landed, so it is
                // answered OKAY even if the datapath reset came after it.
                if (!datapath_live) begin
                    access_state <= STATE_IDLE;
                    response_valid <= 1'b1;
                    response_error <= ~(unit_ack & request_write);
                    response_rdata <= 32'd0;
                end else if (unit_ack) begin
                    access_state <= STATE_IDLE;
                    response_valid <= 1'b1;
                    response_error <= 1'b0;
                    response_rdata <= request_write ? 32'd0 : unit_half;
                end
            end
        endcase
    end
end

endmodule
