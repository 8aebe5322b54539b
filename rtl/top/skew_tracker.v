// Receive skew tracker of the dual-carrier DSP, eight lanes and the shared top.
module skew_tracker (
    input  wire          clk_core,
    input  wire          scan_clk,
    input  wire          rst_n,
    input  wire          s_axi_aresetn,

    // SAMPLES
    input  wire [1023:0] sample_data,
    input  wire [7:0]    sample_valid,

    // TAP SETS
    output wire [511:0]  tapset_taps,
    output wire [63:0]   tapset_delay,
    output wire [7:0]    tapset_valid,

    // AXI4-LITE SLAVE
    input  wire [15:0]   s_axi_awaddr,
    input  wire          s_axi_awvalid,
    output wire          s_axi_awready,
    input  wire [31:0]   s_axi_wdata,
    input  wire [3:0]    s_axi_wstrb,
    input  wire          s_axi_wvalid,
    output wire          s_axi_wready,
    output wire [1:0]    s_axi_bresp,
    output wire          s_axi_bvalid,
    input  wire          s_axi_bready,
    input  wire [15:0]   s_axi_araddr,
    input  wire          s_axi_arvalid,
    output wire          s_axi_arready,
    output wire [31:0]   s_axi_rdata,
    output wire [1:0]    s_axi_rresp,
    output wire          s_axi_rvalid,
    input  wire          s_axi_rready,

    // TEST
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [31:0]   scan_in,
    output wire [31:0]   scan_out,
    output wire [1:0]    divider_phase
);

// CLOCKS AND RESETS
wire         clk_half;
wire         clk_quarter;
wire [7:0]   lane_clk_core;
wire [7:0]   lane_clk_half;
wire [7:0]   lane_clk_quarter;
wire         rst_core_n;
wire         rst_half_n;
wire         rst_quarter_n;
wire         axi_rst_n;
wire         datapath_live;
wire         half_slot;
wire [7:0]   lane_stopped;

// REGISTER PORT
wire         request_valid;
wire         request_write;
wire [15:0]  request_address;
wire [31:0]  request_wdata;
wire [3:0]   request_wstrb;
wire         response_valid;
wire         response_error;
wire [31:0]  response_rdata;

// CONFIGURATION
wire [7:0]   lane_run;
wire [7:0]   lane_idle;
wire [15:0]  block_period;
wire         cfg_capture;
wire [15:0]  cfg_tone_threshold;
wire [7:0]   cfg_bank_blocks;
wire [3:0]   cfg_kp_shift;
wire [3:0]   cfg_ki_shift;
wire [19:0]  cfg_lock_threshold;
wire [5:0]   cfg_reload_depth;

// LANE OUTPUTS AND STROBES
wire [7:0]   bin_valid;
wire [47:0]  bin_index;
wire [127:0] bin_power;
wire [127:0] bin_tone_re;
wire [127:0] bin_tone_im;
wire [7:0]   tone_valid;
wire [127:0] tone_phase;
wire [7:0]   tone_present;
wire [7:0]   error_valid;
wire [159:0] error_phase;
wire [7:0]   interp_valid;
wire [7:0]   tone_strobe;                // tone_valid and interp_valid, new this edge
wire [7:0]   interp_strobe;
reg  [7:0]   lane_clocked;               // the lane's gates pass this clk_quarter edge
reg  [7:0]   lane_clocked_before;        // and the one before
wire [127:0] interp_phase;
wire [511:0] state_saved;
wire [7:0]   state_locked;
wire [7:0]   state_load;
wire [511:0] state_load_value;
wire [7:0]   state_idle;
wire [31:0]  lane_scan_out;           // open until the chains are stitched

// UNIT STATUS
wire [7:0]   frozen_bank;
wire [63:0]  swap_count;
wire [63:0]  active_blocks;
wire [55:0]  state_count;

// FIRMWARE ACCESS
wire [7:0]   accum_fw_req;
wire [5:0]   accum_fw_bin;
wire [7:0]   accum_fw_ack;
wire [511:0] accum_fw_rdata;
wire [3:0]   tapset_fw_req;
wire         tapset_fw_write;
wire [7:0]   tapset_fw_entry;
wire [63:0]  tapset_fw_wdata;
wire [3:0]   tapset_fw_ack;
wire [255:0] tapset_fw_rdata;
wire [1:0]   state_fw_req;
wire [1:0]   state_fw_lane;
wire [5:0]   state_fw_slot;
wire [1:0]   state_fw_ack;
wire [127:0] state_fw_rdata;

// SRAM PORTS
wire [7:0]   accum_ram_read_enable;
wire [55:0]  accum_ram_read_address;
wire [511:0] accum_ram_read_data;
wire [7:0]   accum_ram_write_enable;
wire [55:0]  accum_ram_write_address;
wire [511:0] accum_ram_write_data;
wire [3:0]   tapset_ram_enable;
wire [3:0]   tapset_ram_write_enable;
wire [31:0]  tapset_ram_address;
wire [255:0] tapset_ram_write_data;
wire [255:0] tapset_ram_read_data;
wire [1:0]   state_ram_enable;
wire [1:0]   state_ram_write_enable;
wire [15:0]  state_ram_address;
wire [127:0] state_ram_write_data;
wire [127:0] state_ram_read_data;

assign scan_out = 32'd0;

// CLOCK GENERATOR
clock_generator u_clkgen (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .lane_run         (lane_run),
    .lane_idle        (lane_idle),
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .lane_clk_core    (lane_clk_core),
    .lane_clk_half    (lane_clk_half),
    .lane_clk_quarter (lane_clk_quarter),
    .rst_core_n       (rst_core_n),
    .rst_half_n       (rst_half_n),
    .rst_quarter_n    (rst_quarter_n),
    .axi_rst_n        (axi_rst_n),
    .datapath_live    (datapath_live),
    .half_slot        (half_slot),
    .lane_stopped     (lane_stopped),
    .divider_phase    (divider_phase)
);

// REGISTER PORT AND REGISTERS
axi_register_port u_axi (
    .clk_half        (clk_half),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
);

register_file u_regs (
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter),
    .axi_rst_n          (axi_rst_n),
    .datapath_live      (datapath_live),
    .rst_quarter_n      (rst_quarter_n),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .lane_run           (lane_run),
    .block_period       (block_period),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_bank_blocks    (cfg_bank_blocks),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_reload_depth   (cfg_reload_depth),
    .state_idle         (state_idle),
    .lane_idle          (lane_idle),
    .tone_valid         (tone_strobe),
    .tone_phase         (tone_phase),
    .tone_present       (tone_present),
    .interp_valid       (interp_strobe),
    .interp_phase       (interp_phase),
    .state_locked       (state_locked),
    .frozen_bank        (frozen_bank),
    .swap_count         (swap_count),
    .active_blocks      (active_blocks),
    .state_count        (state_count),
    .accum_fw_req       (accum_fw_req),
    .accum_fw_bin       (accum_fw_bin),
    .accum_fw_ack       (accum_fw_ack),
    .accum_fw_rdata     (accum_fw_rdata),
    .tapset_fw_req      (tapset_fw_req),
    .tapset_fw_write    (tapset_fw_write),
    .tapset_fw_entry    (tapset_fw_entry),
    .tapset_fw_wdata    (tapset_fw_wdata),
    .tapset_fw_ack      (tapset_fw_ack),
    .tapset_fw_rdata    (tapset_fw_rdata),
    .state_fw_req       (state_fw_req),
    .state_fw_lane      (state_fw_lane),
    .state_fw_slot      (state_fw_slot),
    .state_fw_ack       (state_fw_ack),
    .state_fw_rdata     (state_fw_rdata)
);

block_timer u_block_timer (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .block_period (block_period),
    .cfg_capture  (cfg_capture)
);

// LANES
skew_lane u_lane0 (
    .clk_core           (lane_clk_core[0]),
    .clk_half           (lane_clk_half[0]),
    .clk_quarter        (lane_clk_quarter[0]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[127:0]),
    .sample_valid       (sample_valid[0]),
    .cfg_run            (lane_run[0]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[0]),
    .bin_index          (bin_index[5:0]),
    .bin_power          (bin_power[15:0]),
    .bin_tone_re        (bin_tone_re[15:0]),
    .bin_tone_im        (bin_tone_im[15:0]),
    .tone_valid         (tone_valid[0]),
    .tone_phase         (tone_phase[15:0]),
    .tone_present       (tone_present[0]),
    .error_valid        (error_valid[0]),
    .error_phase        (error_phase[19:0]),
    .interp_valid       (interp_valid[0]),
    .interp_phase       (interp_phase[15:0]),
    .state_saved        (state_saved[63:0]),
    .state_locked       (state_locked[0]),
    .state_load         (state_load[0]),
    .state_load_value   (state_load_value[63:0]),
    .state_idle         (state_idle[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (lane_scan_out[3:0])
);

skew_lane u_lane1 (
    .clk_core           (lane_clk_core[1]),
    .clk_half           (lane_clk_half[1]),
    .clk_quarter        (lane_clk_quarter[1]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[255:128]),
    .sample_valid       (sample_valid[1]),
    .cfg_run            (lane_run[1]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[1]),
    .bin_index          (bin_index[11:6]),
    .bin_power          (bin_power[31:16]),
    .bin_tone_re        (bin_tone_re[31:16]),
    .bin_tone_im        (bin_tone_im[31:16]),
    .tone_valid         (tone_valid[1]),
    .tone_phase         (tone_phase[31:16]),
    .tone_present       (tone_present[1]),
    .error_valid        (error_valid[1]),
    .error_phase        (error_phase[39:20]),
    .interp_valid       (interp_valid[1]),
    .interp_phase       (interp_phase[31:16]),
    .state_saved        (state_saved[127:64]),
    .state_locked       (state_locked[1]),
    .state_load         (state_load[1]),
    .state_load_value   (state_load_value[127:64]),
    .state_idle         (state_idle[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (lane_scan_out[7:4])
);

skew_lane u_lane2 (
    .clk_core           (lane_clk_core[2]),
    .clk_half           (lane_clk_half[2]),
    .clk_quarter        (lane_clk_quarter[2]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[383:256]),
    .sample_valid       (sample_valid[2]),
    .cfg_run            (lane_run[2]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[2]),
    .bin_index          (bin_index[17:12]),
    .bin_power          (bin_power[47:32]),
    .bin_tone_re        (bin_tone_re[47:32]),
    .bin_tone_im        (bin_tone_im[47:32]),
    .tone_valid         (tone_valid[2]),
    .tone_phase         (tone_phase[47:32]),
    .tone_present       (tone_present[2]),
    .error_valid        (error_valid[2]),
    .error_phase        (error_phase[59:40]),
    .interp_valid       (interp_valid[2]),
    .interp_phase       (interp_phase[47:32]),
    .state_saved        (state_saved[191:128]),
    .state_locked       (state_locked[2]),
    .state_load         (state_load[2]),
    .state_load_value   (state_load_value[191:128]),
    .state_idle         (state_idle[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (lane_scan_out[11:8])
);

skew_lane u_lane3 (
    .clk_core           (lane_clk_core[3]),
    .clk_half           (lane_clk_half[3]),
    .clk_quarter        (lane_clk_quarter[3]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[511:384]),
    .sample_valid       (sample_valid[3]),
    .cfg_run            (lane_run[3]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[3]),
    .bin_index          (bin_index[23:18]),
    .bin_power          (bin_power[63:48]),
    .bin_tone_re        (bin_tone_re[63:48]),
    .bin_tone_im        (bin_tone_im[63:48]),
    .tone_valid         (tone_valid[3]),
    .tone_phase         (tone_phase[63:48]),
    .tone_present       (tone_present[3]),
    .error_valid        (error_valid[3]),
    .error_phase        (error_phase[79:60]),
    .interp_valid       (interp_valid[3]),
    .interp_phase       (interp_phase[63:48]),
    .state_saved        (state_saved[255:192]),
    .state_locked       (state_locked[3]),
    .state_load         (state_load[3]),
    .state_load_value   (state_load_value[255:192]),
    .state_idle         (state_idle[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (lane_scan_out[15:12])
);

skew_lane u_lane4 (
    .clk_core           (lane_clk_core[4]),
    .clk_half           (lane_clk_half[4]),
    .clk_quarter        (lane_clk_quarter[4]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[639:512]),
    .sample_valid       (sample_valid[4]),
    .cfg_run            (lane_run[4]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[4]),
    .bin_index          (bin_index[29:24]),
    .bin_power          (bin_power[79:64]),
    .bin_tone_re        (bin_tone_re[79:64]),
    .bin_tone_im        (bin_tone_im[79:64]),
    .tone_valid         (tone_valid[4]),
    .tone_phase         (tone_phase[79:64]),
    .tone_present       (tone_present[4]),
    .error_valid        (error_valid[4]),
    .error_phase        (error_phase[99:80]),
    .interp_valid       (interp_valid[4]),
    .interp_phase       (interp_phase[79:64]),
    .state_saved        (state_saved[319:256]),
    .state_locked       (state_locked[4]),
    .state_load         (state_load[4]),
    .state_load_value   (state_load_value[319:256]),
    .state_idle         (state_idle[4]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (lane_scan_out[19:16])
);

skew_lane u_lane5 (
    .clk_core           (lane_clk_core[5]),
    .clk_half           (lane_clk_half[5]),
    .clk_quarter        (lane_clk_quarter[5]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[767:640]),
    .sample_valid       (sample_valid[5]),
    .cfg_run            (lane_run[5]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[5]),
    .bin_index          (bin_index[35:30]),
    .bin_power          (bin_power[95:80]),
    .bin_tone_re        (bin_tone_re[95:80]),
    .bin_tone_im        (bin_tone_im[95:80]),
    .tone_valid         (tone_valid[5]),
    .tone_phase         (tone_phase[95:80]),
    .tone_present       (tone_present[5]),
    .error_valid        (error_valid[5]),
    .error_phase        (error_phase[119:100]),
    .interp_valid       (interp_valid[5]),
    .interp_phase       (interp_phase[95:80]),
    .state_saved        (state_saved[383:320]),
    .state_locked       (state_locked[5]),
    .state_load         (state_load[5]),
    .state_load_value   (state_load_value[383:320]),
    .state_idle         (state_idle[5]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (lane_scan_out[23:20])
);

skew_lane u_lane6 (
    .clk_core           (lane_clk_core[6]),
    .clk_half           (lane_clk_half[6]),
    .clk_quarter        (lane_clk_quarter[6]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[895:768]),
    .sample_valid       (sample_valid[6]),
    .cfg_run            (lane_run[6]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[6]),
    .bin_index          (bin_index[41:36]),
    .bin_power          (bin_power[111:96]),
    .bin_tone_re        (bin_tone_re[111:96]),
    .bin_tone_im        (bin_tone_im[111:96]),
    .tone_valid         (tone_valid[6]),
    .tone_phase         (tone_phase[111:96]),
    .tone_present       (tone_present[6]),
    .error_valid        (error_valid[6]),
    .error_phase        (error_phase[139:120]),
    .interp_valid       (interp_valid[6]),
    .interp_phase       (interp_phase[111:96]),
    .state_saved        (state_saved[447:384]),
    .state_locked       (state_locked[6]),
    .state_load         (state_load[6]),
    .state_load_value   (state_load_value[447:384]),
    .state_idle         (state_idle[6]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (lane_scan_out[27:24])
);

skew_lane u_lane7 (
    .clk_core           (lane_clk_core[7]),
    .clk_half           (lane_clk_half[7]),
    .clk_quarter        (lane_clk_quarter[7]),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data[1023:896]),
    .sample_valid       (sample_valid[7]),
    .cfg_run            (lane_run[7]),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (cfg_tone_threshold),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_lock_threshold (cfg_lock_threshold),
    .bin_valid          (bin_valid[7]),
    .bin_index          (bin_index[47:42]),
    .bin_power          (bin_power[127:112]),
    .bin_tone_re        (bin_tone_re[127:112]),
    .bin_tone_im        (bin_tone_im[127:112]),
    .tone_valid         (tone_valid[7]),
    .tone_phase         (tone_phase[127:112]),
    .tone_present       (tone_present[7]),
    .error_valid        (error_valid[7]),
    .error_phase        (error_phase[159:140]),
    .interp_valid       (interp_valid[7]),
    .interp_phase       (interp_phase[127:112]),
    .state_saved        (state_saved[511:448]),
    .state_locked       (state_locked[7]),
    .state_load         (state_load[7]),
    .state_load_value   (state_load_value[511:448]),
    .state_idle         (state_idle[7]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (lane_scan_out[31:28])
);

// ACCUMULATORS
spectrum_accumulator u_accum0 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[0]),
    .bin_index         (bin_index[5:0]),
    .bin_power         (bin_power[15:0]),
    .bin_tone_re       (bin_tone_re[15:0]),
    .bin_tone_im       (bin_tone_im[15:0]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[0]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[0]),
    .fw_rdata          (accum_fw_rdata[63:0]),
    .frozen_bank       (frozen_bank[0]),
    .swap_count        (swap_count[7:0]),
    .active_blocks     (active_blocks[7:0]),
    .ram_read_enable   (accum_ram_read_enable[0]),
    .ram_read_address  (accum_ram_read_address[6:0]),
    .ram_read_data     (accum_ram_read_data[63:0]),
    .ram_write_enable  (accum_ram_write_enable[0]),
    .ram_write_address (accum_ram_write_address[6:0]),
    .ram_write_data    (accum_ram_write_data[63:0])
);

sram_2p_128x64 u_accum_ram0 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[0]),
    .read_address  (accum_ram_read_address[6:0]),
    .read_data     (accum_ram_read_data[63:0]),
    .write_enable  (accum_ram_write_enable[0]),
    .write_address (accum_ram_write_address[6:0]),
    .write_data    (accum_ram_write_data[63:0])
);

spectrum_accumulator u_accum1 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[1]),
    .bin_index         (bin_index[11:6]),
    .bin_power         (bin_power[31:16]),
    .bin_tone_re       (bin_tone_re[31:16]),
    .bin_tone_im       (bin_tone_im[31:16]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[1]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[1]),
    .fw_rdata          (accum_fw_rdata[127:64]),
    .frozen_bank       (frozen_bank[1]),
    .swap_count        (swap_count[15:8]),
    .active_blocks     (active_blocks[15:8]),
    .ram_read_enable   (accum_ram_read_enable[1]),
    .ram_read_address  (accum_ram_read_address[13:7]),
    .ram_read_data     (accum_ram_read_data[127:64]),
    .ram_write_enable  (accum_ram_write_enable[1]),
    .ram_write_address (accum_ram_write_address[13:7]),
    .ram_write_data    (accum_ram_write_data[127:64])
);

sram_2p_128x64 u_accum_ram1 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[1]),
    .read_address  (accum_ram_read_address[13:7]),
    .read_data     (accum_ram_read_data[127:64]),
    .write_enable  (accum_ram_write_enable[1]),
    .write_address (accum_ram_write_address[13:7]),
    .write_data    (accum_ram_write_data[127:64])
);

spectrum_accumulator u_accum2 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[2]),
    .bin_index         (bin_index[17:12]),
    .bin_power         (bin_power[47:32]),
    .bin_tone_re       (bin_tone_re[47:32]),
    .bin_tone_im       (bin_tone_im[47:32]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[2]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[2]),
    .fw_rdata          (accum_fw_rdata[191:128]),
    .frozen_bank       (frozen_bank[2]),
    .swap_count        (swap_count[23:16]),
    .active_blocks     (active_blocks[23:16]),
    .ram_read_enable   (accum_ram_read_enable[2]),
    .ram_read_address  (accum_ram_read_address[20:14]),
    .ram_read_data     (accum_ram_read_data[191:128]),
    .ram_write_enable  (accum_ram_write_enable[2]),
    .ram_write_address (accum_ram_write_address[20:14]),
    .ram_write_data    (accum_ram_write_data[191:128])
);

sram_2p_128x64 u_accum_ram2 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[2]),
    .read_address  (accum_ram_read_address[20:14]),
    .read_data     (accum_ram_read_data[191:128]),
    .write_enable  (accum_ram_write_enable[2]),
    .write_address (accum_ram_write_address[20:14]),
    .write_data    (accum_ram_write_data[191:128])
);

spectrum_accumulator u_accum3 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[3]),
    .bin_index         (bin_index[23:18]),
    .bin_power         (bin_power[63:48]),
    .bin_tone_re       (bin_tone_re[63:48]),
    .bin_tone_im       (bin_tone_im[63:48]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[3]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[3]),
    .fw_rdata          (accum_fw_rdata[255:192]),
    .frozen_bank       (frozen_bank[3]),
    .swap_count        (swap_count[31:24]),
    .active_blocks     (active_blocks[31:24]),
    .ram_read_enable   (accum_ram_read_enable[3]),
    .ram_read_address  (accum_ram_read_address[27:21]),
    .ram_read_data     (accum_ram_read_data[255:192]),
    .ram_write_enable  (accum_ram_write_enable[3]),
    .ram_write_address (accum_ram_write_address[27:21]),
    .ram_write_data    (accum_ram_write_data[255:192])
);

sram_2p_128x64 u_accum_ram3 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[3]),
    .read_address  (accum_ram_read_address[27:21]),
    .read_data     (accum_ram_read_data[255:192]),
    .write_enable  (accum_ram_write_enable[3]),
    .write_address (accum_ram_write_address[27:21]),
    .write_data    (accum_ram_write_data[255:192])
);

spectrum_accumulator u_accum4 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[4]),
    .bin_index         (bin_index[29:24]),
    .bin_power         (bin_power[79:64]),
    .bin_tone_re       (bin_tone_re[79:64]),
    .bin_tone_im       (bin_tone_im[79:64]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[4]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[4]),
    .fw_rdata          (accum_fw_rdata[319:256]),
    .frozen_bank       (frozen_bank[4]),
    .swap_count        (swap_count[39:32]),
    .active_blocks     (active_blocks[39:32]),
    .ram_read_enable   (accum_ram_read_enable[4]),
    .ram_read_address  (accum_ram_read_address[34:28]),
    .ram_read_data     (accum_ram_read_data[319:256]),
    .ram_write_enable  (accum_ram_write_enable[4]),
    .ram_write_address (accum_ram_write_address[34:28]),
    .ram_write_data    (accum_ram_write_data[319:256])
);

sram_2p_128x64 u_accum_ram4 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[4]),
    .read_address  (accum_ram_read_address[34:28]),
    .read_data     (accum_ram_read_data[319:256]),
    .write_enable  (accum_ram_write_enable[4]),
    .write_address (accum_ram_write_address[34:28]),
    .write_data    (accum_ram_write_data[319:256])
);

spectrum_accumulator u_accum5 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[5]),
    .bin_index         (bin_index[35:30]),
    .bin_power         (bin_power[95:80]),
    .bin_tone_re       (bin_tone_re[95:80]),
    .bin_tone_im       (bin_tone_im[95:80]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[5]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[5]),
    .fw_rdata          (accum_fw_rdata[383:320]),
    .frozen_bank       (frozen_bank[5]),
    .swap_count        (swap_count[47:40]),
    .active_blocks     (active_blocks[47:40]),
    .ram_read_enable   (accum_ram_read_enable[5]),
    .ram_read_address  (accum_ram_read_address[41:35]),
    .ram_read_data     (accum_ram_read_data[383:320]),
    .ram_write_enable  (accum_ram_write_enable[5]),
    .ram_write_address (accum_ram_write_address[41:35]),
    .ram_write_data    (accum_ram_write_data[383:320])
);

sram_2p_128x64 u_accum_ram5 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[5]),
    .read_address  (accum_ram_read_address[41:35]),
    .read_data     (accum_ram_read_data[383:320]),
    .write_enable  (accum_ram_write_enable[5]),
    .write_address (accum_ram_write_address[41:35]),
    .write_data    (accum_ram_write_data[383:320])
);

spectrum_accumulator u_accum6 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[6]),
    .bin_index         (bin_index[41:36]),
    .bin_power         (bin_power[111:96]),
    .bin_tone_re       (bin_tone_re[111:96]),
    .bin_tone_im       (bin_tone_im[111:96]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[6]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[6]),
    .fw_rdata          (accum_fw_rdata[447:384]),
    .frozen_bank       (frozen_bank[6]),
    .swap_count        (swap_count[55:48]),
    .active_blocks     (active_blocks[55:48]),
    .ram_read_enable   (accum_ram_read_enable[6]),
    .ram_read_address  (accum_ram_read_address[48:42]),
    .ram_read_data     (accum_ram_read_data[447:384]),
    .ram_write_enable  (accum_ram_write_enable[6]),
    .ram_write_address (accum_ram_write_address[48:42]),
    .ram_write_data    (accum_ram_write_data[447:384])
);

sram_2p_128x64 u_accum_ram6 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[6]),
    .read_address  (accum_ram_read_address[48:42]),
    .read_data     (accum_ram_read_data[447:384]),
    .write_enable  (accum_ram_write_enable[6]),
    .write_address (accum_ram_write_address[48:42]),
    .write_data    (accum_ram_write_data[447:384])
);

spectrum_accumulator u_accum7 (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .bin_valid         (bin_valid[7]),
    .bin_index         (bin_index[47:42]),
    .bin_power         (bin_power[127:112]),
    .bin_tone_re       (bin_tone_re[127:112]),
    .bin_tone_im       (bin_tone_im[127:112]),
    .cfg_bank_blocks   (cfg_bank_blocks),
    .fw_req            (accum_fw_req[7]),
    .fw_bin            (accum_fw_bin),
    .fw_ack            (accum_fw_ack[7]),
    .fw_rdata          (accum_fw_rdata[511:448]),
    .frozen_bank       (frozen_bank[7]),
    .swap_count        (swap_count[63:56]),
    .active_blocks     (active_blocks[63:56]),
    .ram_read_enable   (accum_ram_read_enable[7]),
    .ram_read_address  (accum_ram_read_address[55:49]),
    .ram_read_data     (accum_ram_read_data[511:448]),
    .ram_write_enable  (accum_ram_write_enable[7]),
    .ram_write_address (accum_ram_write_address[55:49]),
    .ram_write_data    (accum_ram_write_data[511:448])
);

sram_2p_128x64 u_accum_ram7 (
    .clk           (clk_half),
    .read_enable   (accum_ram_read_enable[7]),
    .read_address  (accum_ram_read_address[55:49]),
    .read_data     (accum_ram_read_data[511:448]),
    .write_enable  (accum_ram_write_enable[7]),
    .write_address (accum_ram_write_address[55:49]),
    .write_data    (accum_ram_write_data[511:448])
);

// TAP-SET LOOKUPS
tapset_lookup u_tapset0 (
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst_half_n       (rst_half_n),
    .rst_quarter_n    (rst_quarter_n),
    .datapath_live    (datapath_live),
    .half_slot        (half_slot),
    .interp_valid     (interp_strobe[1:0]),
    .interp_phase     (interp_phase[31:0]),
    .fw_req           (tapset_fw_req[0]),
    .fw_write         (tapset_fw_write),
    .fw_entry         (tapset_fw_entry),
    .fw_wdata         (tapset_fw_wdata),
    .fw_ack           (tapset_fw_ack[0]),
    .fw_rdata         (tapset_fw_rdata[63:0]),
    .ram_enable       (tapset_ram_enable[0]),
    .ram_write_enable (tapset_ram_write_enable[0]),
    .ram_address      (tapset_ram_address[7:0]),
    .ram_write_data   (tapset_ram_write_data[63:0]),
    .ram_read_data    (tapset_ram_read_data[63:0]),
    .tapset_taps      (tapset_taps[127:0]),
    .tapset_delay     (tapset_delay[15:0]),
    .tapset_valid     (tapset_valid[1:0])
);

sram_1p_256x64 u_tapset_ram0 (
    .clk          (clk_half),
    .enable       (tapset_ram_enable[0]),
    .write_enable (tapset_ram_write_enable[0]),
    .address      (tapset_ram_address[7:0]),
    .write_data   (tapset_ram_write_data[63:0]),
    .read_data    (tapset_ram_read_data[63:0])
);

tapset_lookup u_tapset1 (
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst_half_n       (rst_half_n),
    .rst_quarter_n    (rst_quarter_n),
    .datapath_live    (datapath_live),
    .half_slot        (half_slot),
    .interp_valid     (interp_strobe[3:2]),
    .interp_phase     (interp_phase[63:32]),
    .fw_req           (tapset_fw_req[1]),
    .fw_write         (tapset_fw_write),
    .fw_entry         (tapset_fw_entry),
    .fw_wdata         (tapset_fw_wdata),
    .fw_ack           (tapset_fw_ack[1]),
    .fw_rdata         (tapset_fw_rdata[127:64]),
    .ram_enable       (tapset_ram_enable[1]),
    .ram_write_enable (tapset_ram_write_enable[1]),
    .ram_address      (tapset_ram_address[15:8]),
    .ram_write_data   (tapset_ram_write_data[127:64]),
    .ram_read_data    (tapset_ram_read_data[127:64]),
    .tapset_taps      (tapset_taps[255:128]),
    .tapset_delay     (tapset_delay[31:16]),
    .tapset_valid     (tapset_valid[3:2])
);

sram_1p_256x64 u_tapset_ram1 (
    .clk          (clk_half),
    .enable       (tapset_ram_enable[1]),
    .write_enable (tapset_ram_write_enable[1]),
    .address      (tapset_ram_address[15:8]),
    .write_data   (tapset_ram_write_data[127:64]),
    .read_data    (tapset_ram_read_data[127:64])
);

tapset_lookup u_tapset2 (
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst_half_n       (rst_half_n),
    .rst_quarter_n    (rst_quarter_n),
    .datapath_live    (datapath_live),
    .half_slot        (half_slot),
    .interp_valid     (interp_strobe[5:4]),
    .interp_phase     (interp_phase[95:64]),
    .fw_req           (tapset_fw_req[2]),
    .fw_write         (tapset_fw_write),
    .fw_entry         (tapset_fw_entry),
    .fw_wdata         (tapset_fw_wdata),
    .fw_ack           (tapset_fw_ack[2]),
    .fw_rdata         (tapset_fw_rdata[191:128]),
    .ram_enable       (tapset_ram_enable[2]),
    .ram_write_enable (tapset_ram_write_enable[2]),
    .ram_address      (tapset_ram_address[23:16]),
    .ram_write_data   (tapset_ram_write_data[191:128]),
    .ram_read_data    (tapset_ram_read_data[191:128]),
    .tapset_taps      (tapset_taps[383:256]),
    .tapset_delay     (tapset_delay[47:32]),
    .tapset_valid     (tapset_valid[5:4])
);

sram_1p_256x64 u_tapset_ram2 (
    .clk          (clk_half),
    .enable       (tapset_ram_enable[2]),
    .write_enable (tapset_ram_write_enable[2]),
    .address      (tapset_ram_address[23:16]),
    .write_data   (tapset_ram_write_data[191:128]),
    .read_data    (tapset_ram_read_data[191:128])
);

tapset_lookup u_tapset3 (
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst_half_n       (rst_half_n),
    .rst_quarter_n    (rst_quarter_n),
    .datapath_live    (datapath_live),
    .half_slot        (half_slot),
    .interp_valid     (interp_strobe[7:6]),
    .interp_phase     (interp_phase[127:96]),
    .fw_req           (tapset_fw_req[3]),
    .fw_write         (tapset_fw_write),
    .fw_entry         (tapset_fw_entry),
    .fw_wdata         (tapset_fw_wdata),
    .fw_ack           (tapset_fw_ack[3]),
    .fw_rdata         (tapset_fw_rdata[255:192]),
    .ram_enable       (tapset_ram_enable[3]),
    .ram_write_enable (tapset_ram_write_enable[3]),
    .ram_address      (tapset_ram_address[31:24]),
    .ram_write_data   (tapset_ram_write_data[255:192]),
    .ram_read_data    (tapset_ram_read_data[255:192]),
    .tapset_taps      (tapset_taps[511:384]),
    .tapset_delay     (tapset_delay[63:48]),
    .tapset_valid     (tapset_valid[7:6])
);

sram_1p_256x64 u_tapset_ram3 (
    .clk          (clk_half),
    .enable       (tapset_ram_enable[3]),
    .write_enable (tapset_ram_write_enable[3]),
    .address      (tapset_ram_address[31:24]),
    .write_data   (tapset_ram_write_data[255:192]),
    .read_data    (tapset_ram_read_data[255:192])
);

// COMBINERS
combiner u_combiner0 (
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .lane_clocked  (lane_clocked[3:0]),
    .tone_valid    (tone_strobe[3:0]),
    .tone_phase    (tone_phase[63:0]),
    .tone_present  (tone_present[3:0]),
    .error_valid   (error_valid[3:0]),
    .error_phase   (error_phase[79:0])
);

combiner u_combiner1 (
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .lane_clocked  (lane_clocked[7:4]),
    .tone_valid    (tone_strobe[7:4]),
    .tone_phase    (tone_phase[127:64]),
    .tone_present  (tone_present[7:4]),
    .error_valid   (error_valid[7:4]),
    .error_phase   (error_phase[159:80])
);

// STATE RECOVERY
state_recovery u_recovery0 (
    .clk_quarter      (clk_quarter),
    .rst_quarter_n    (rst_quarter_n),
    .lane_clocked     (lane_clocked[3:0]),
    .tone_valid       (tone_strobe[3:0]),
    .tone_present     (tone_present[3:0]),
    .interp_valid     (interp_strobe[3:0]),
    .state_locked     (state_locked[3:0]),
    .state_saved      (state_saved[255:0]),
    .state_load       (state_load[3:0]),
    .state_load_value (state_load_value[255:0]),
    .cfg_reload_depth (cfg_reload_depth),
    .fw_req           (state_fw_req[0]),
    .fw_lane          (state_fw_lane),
    .fw_slot          (state_fw_slot),
    .fw_ack           (state_fw_ack[0]),
    .fw_rdata         (state_fw_rdata[63:0]),
    .state_count      (state_count[27:0]),
    .ram_enable       (state_ram_enable[0]),
    .ram_write_enable (state_ram_write_enable[0]),
    .ram_address      (state_ram_address[7:0]),
    .ram_write_data   (state_ram_write_data[63:0]),
    .ram_read_data    (state_ram_read_data[63:0])
);

sram_1p_256x64 u_state_ram0 (
    .clk          (clk_quarter),
    .enable       (state_ram_enable[0]),
    .write_enable (state_ram_write_enable[0]),
    .address      (state_ram_address[7:0]),
    .write_data   (state_ram_write_data[63:0]),
    .read_data    (state_ram_read_data[63:0])
);

state_recovery u_recovery1 (
    .clk_quarter      (clk_quarter),
    .rst_quarter_n    (rst_quarter_n),
    .lane_clocked     (lane_clocked[7:4]),
    .tone_valid       (tone_strobe[7:4]),
    .tone_present     (tone_present[7:4]),
    .interp_valid     (interp_strobe[7:4]),
    .state_locked     (state_locked[7:4]),
    .state_saved      (state_saved[511:256]),
    .state_load       (state_load[7:4]),
    .state_load_value (state_load_value[511:256]),
    .cfg_reload_depth (cfg_reload_depth),
    .fw_req           (state_fw_req[1]),
    .fw_lane          (state_fw_lane),
    .fw_slot          (state_fw_slot),
    .fw_ack           (state_fw_ack[1]),
    .fw_rdata         (state_fw_rdata[127:64]),
    .state_count      (state_count[55:28]),
    .ram_enable       (state_ram_enable[1]),
    .ram_write_enable (state_ram_write_enable[1]),
    .ram_address      (state_ram_address[15:8]),
    .ram_write_data   (state_ram_write_data[127:64]),
    .ram_read_data    (state_ram_read_data[127:64])
);

sram_1p_256x64 u_state_ram1 (
    .clk          (clk_quarter),
    .enable       (state_ram_enable[1]),
    .write_enable (state_ram_write_enable[1]),
    .address      (state_ram_address[15:8]),
    .write_data   (state_ram_write_data[127:64]),
    .read_data    (state_ram_read_data[127:64])
);

// LANE STROBES
// lane_stopped seen at a clk_quarter edge tells whether the lane's gates pass
// the next one, so its register tells whether they pass this one. A lane's
// clk_quarter outputs change only on the edges that its gates pass, so a valid
// seen at a top edge is new only if the lane took the edge before. A lane
// stopped right after a strobe would otherwise hold it high and be counted
// again when it runs.
assign tone_strobe = tone_valid & lane_clocked_before;
assign interp_strobe = interp_valid & lane_clocked_before;

always @(posedge clk_quarter) begin
    lane_clocked <= ~lane_stopped;
    lane_clocked_before <= lane_clocked;
end

// COUPLED-LOOP LATENCY
// After a present tone from a running lane, that lane's interp_valid must
// come within 7 clk_quarter cycles. A lane whose gates skip an edge meanwhile
// has its error held by the combiner, so its wait is dropped instead of checked.
reg [7:0]  loop_waiting;
reg [23:0] loop_cycles;
reg        loop_check_armed = 1'b0;   // a reset has been seen
integer    loop_lane;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        loop_check_armed <= 1'b1;
    end
    for (loop_lane = 0; loop_lane < 8; loop_lane = loop_lane + 1) begin
        if (!rst_quarter_n | ~lane_clocked[loop_lane] | interp_strobe[loop_lane]) begin
            loop_waiting[loop_lane] <= 1'b0;
        end else if (tone_strobe[loop_lane] & tone_present[loop_lane]) begin
            loop_waiting[loop_lane] <= 1'b1;
            loop_cycles[3*loop_lane +: 3] <= 3'd1;
        end else if (loop_waiting[loop_lane]) begin
            assert (!loop_check_armed || loop_cycles[3*loop_lane +: 3] != 3'd7) else $error("lane %0d: no interp_valid within 7 clk_quarter cycles of its tone", loop_lane);
            loop_cycles[3*loop_lane +: 3] <= loop_cycles[3*loop_lane +: 3] + 3'd1;
        end
    end
end

endmodule
