// Spectrum accumulator that sums one lane's bins into two banks of its SRAM.
module spectrum_accumulator (
    input  wire        clk_half,
    input  wire        rst_half_n,
    input  wire        bin_valid,
    input  wire [5:0]  bin_index,
    input  wire [15:0] bin_power,
    input  wire [15:0] bin_tone_re,
    input  wire [15:0] bin_tone_im,
    input  wire [7:0]  cfg_bank_blocks,
    input  wire        fw_req,
    input  wire [5:0]  fw_bin,
    output reg         fw_ack,
    output reg  [63:0] fw_rdata,
    output reg         frozen_bank,
    output reg  [7:0]  swap_count,
    output reg  [7:0]  active_blocks,
    output wire        ram_read_enable,
    output wire [6:0]  ram_read_address,
    input  wire [63:0] ram_read_data,
    output reg         ram_write_enable,
    output reg  [6:0]  ram_write_address,
    output reg  [63:0] ram_write_data
);

// INPUT REGISTER

reg        input_valid;
reg [5:0]  input_index;
reg [15:0] input_power;
reg [15:0] input_tone_re;
reg [15:0] input_tone_im;

always @(posedge clk_half) begin
    if (!rst_half_n) begin
        input_valid <= 1'b0;
    end else begin
        input_valid <= bin_valid;
    end
end

always @(posedge clk_half) begin
    if (bin_valid) begin
        input_index <= bin_index;
        input_power <= bin_power;
        input_tone_re <= bin_tone_re;
        input_tone_im <= bin_tone_im;
    end
end

// BANK BEING FILLED

// The fill bank resets to 1 so that it is the complement of frozen_bank.
reg       fill_bank;
reg [7:0] fill_blocks;                     // blocks already in the fill bank

wire first_block = (fill_blocks == 8'd0);
wire block_end = input_valid & (input_index == 6'd63);
wire bank_full = ({1'b0, fill_blocks} + 9'd1 >= {1'b0, cfg_bank_blocks});

always @(posedge clk_half) begin
    if (!rst_half_n) begin
        fill_bank <= 1'b1;
        fill_blocks <= 8'd0;
    end else if (block_end) begin
        if (bank_full) begin
            fill_bank <= ~fill_bank;
            fill_blocks <= 8'd0;
        end else begin
            fill_blocks <= fill_blocks + 8'd1;
        end
    end
end

// READ PORT

// Firmware reads the frozen bank in any cycle the accumulator leaves free.
// The frozen bank changes only with the last write to it, so a firmware read
// never meets a write to the same word.
reg fw_read_pending;                       // read data returns this cycle

wire accumulate_read = input_valid & ~first_block;
wire fw_issue = fw_req & ~accumulate_read & ~fw_read_pending & ~fw_ack;

assign ram_read_enable = accumulate_read | fw_issue;
assign ram_read_address = accumulate_read ? {fill_bank, input_index} : {frozen_bank, fw_bin};

always @(posedge clk_half) begin
    if (!rst_half_n) begin
        fw_read_pending <= 1'b0;
        fw_ack <= 1'b0;
    end else begin
        fw_read_pending <= fw_issue;
        fw_ack <= fw_read_pending;
    end
end

always @(posedge clk_half) begin
    if (fw_read_pending) begin
        fw_rdata <= ram_read_data;
    end
end

// ADD STAGE

reg        add_valid;
reg        add_first;
reg        add_block_end;
reg        add_swap;
reg [6:0]  add_address;
reg [15:0] add_power;
reg [15:0] add_tone_re;
reg [15:0] add_tone_im;

always @(posedge clk_half) begin
    if (!rst_half_n) begin
        add_valid <= 1'b0;
    end else begin
        add_valid <= input_valid;
    end
end

always @(posedge clk_half) begin
    if (input_valid) begin
        add_first <= first_block;
        add_block_end <= block_end;
        add_swap <= block_end & bank_full;
        add_address <= {fill_bank, input_index};
        add_power <= input_power;
        add_tone_re <= input_tone_re;
        add_tone_im <= input_tone_im;
    end
end

// The first block of a bank adds to zero instead of the stale word.
wire [19:0] old_power = add_first ? 20'd0 : ram_read_data[63:44];
wire [21:0] old_tone_re = add_first ? 22'd0 : ram_read_data[43:22];
wire [21:0] old_tone_im = add_first ? 22'd0 : ram_read_data[21:0];

wire [20:0] power_sum = {1'b0, old_power} + {5'd0, add_power};
wire [22:0] tone_re_sum = {old_tone_re[21], old_tone_re} + {{7{add_tone_re[15]}}, add_tone_re};
wire [22:0] tone_im_sum = {old_tone_im[21], old_tone_im} + {{7{add_tone_im[15]}}, add_tone_im};

// saturation
wire [19:0] power_next = power_sum[20] ? 20'hFFFFF : power_sum[19:0];

reg [21:0] tone_re_next;
reg [21:0] tone_im_next;

always @(*) begin
    if (tone_re_sum[22] != tone_re_sum[21]) begin
        tone_re_next = tone_re_sum[22] ? 22'h200000 : 22'h1FFFFF;
    end else begin
        tone_re_next = tone_re_sum[21:0];
    end
end

always @(*) begin
    if (tone_im_sum[22] != tone_im_sum[21]) begin
        tone_im_next = tone_im_sum[22] ? 22'h200000 : 22'h1FFFFF;
    end else begin
        tone_im_next = tone_im_sum[21:0];
    end
end

// WRITE STAGE

reg write_block_end;
reg write_swap;

always @(posedge clk_half) begin
    if (!rst_half_n) begin
        ram_write_enable <= 1'b0;
    end else begin
        ram_write_enable <= add_valid;
    end
end

always @(posedge clk_half) begin
    if (add_valid) begin
        ram_write_address <= add_address;
        ram_write_data <= {power_next, tone_re_next, tone_im_next};
        write_block_end <= add_block_end;
        write_swap <= add_swap;
    end
end

// BANK STATUS

// Status follows the writes, so a bank shows as frozen once its last word is in.
always @(posedge clk_half) begin
    if (!rst_half_n) begin
        frozen_bank <= 1'b0;
        swap_count <= 8'd0;
        active_blocks <= 8'd0;
    end else if (ram_write_enable & write_block_end) begin
        if (write_swap) begin
            frozen_bank <= ram_write_address[6];
            swap_count <= swap_count + 8'd1;
            active_blocks <= 8'd0;
        end else begin
            active_blocks <= active_blocks + 8'd1;
        end
    end
end

endmodule
