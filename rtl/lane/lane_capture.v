// Sample capture into the block buffer, handed to the half-rate clock.
module lane_capture (
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire          clk_half,
    input  wire          rst_half_n,
    input  wire [127:0]  sample_data,
    input  wire          sample_valid,
    input  wire          cfg_run,
    input  wire          cfg_capture,
    input  wire          block_taken,
    output reg  [1023:0] block_data,
    output reg           block_full,
    output wire          capture_busy
);

    reg       arm_request;   // clk_half, one cycle per accepted pulse
    reg       arm_seen;      // clk_core copy of arm_request
    reg [7:0] word_select;   // one-hot buffer word being written

    wire capture_active = |word_select;
    wire arm_start = arm_request & ~arm_seen;
    wire last_word = word_select[7] & sample_valid;

    assign capture_busy = arm_request | capture_active | block_full;

    // ARM ON THE CAPTURE PULSE

    // The pulse is taken on clk_half first so that the lane's clk_half input
    // budget applies. A clk_half level is seen at two clk_core edges, so the
    // arm is taken from its rising edge only.
    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            arm_request <= 1'b0;
        end else begin
            arm_request <= cfg_capture & cfg_run & ~capture_busy;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            arm_seen <= 1'b0;
        end else begin
            arm_seen <= arm_request;
        end
    end

    // WORD POINTER AND FULL FLAG

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            word_select <= 8'd0;
        end else if (arm_start) begin
            word_select <= 8'd1;
        end else if (sample_valid) begin
            word_select <= {word_select[6:0], 1'b0};
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            block_full <= 1'b0;
        end else if (last_word) begin
            block_full <= 1'b1;
        end else if (block_taken) begin
            block_full <= 1'b0;
        end
    end

    // BLOCK BUFFER

    // The selected word loads every cycle, valid or not, so the sample path
    // is a mux into the flop and sample_valid only moves the pointer. An
    // invalid word is overwritten by the next valid one.
    integer word;

    always @(posedge clk_core) begin
        for (word = 0; word < 8; word = word + 1) begin
            if (word_select[word]) begin
                block_data[128*word +: 128] <= sample_data;
            end
        end
    end

endmodule
