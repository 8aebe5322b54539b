// Root clock, divided clocks, root gates and reset synchronizers of the tracker.
module clock_generator (
    input  wire       clk_core,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       rst_n,
    input  wire       s_axi_aresetn,
    input  wire [7:0] lane_run,          // clk_half
    input  wire [7:0] lane_idle,         // clk_half, registered at the top
    output wire       clk_half,
    output wire       clk_quarter,
    output wire [7:0] lane_clk_core,
    output wire [7:0] lane_clk_half,
    output wire [7:0] lane_clk_quarter,
    output wire       rst_core_n,
    output wire       rst_half_n,
    output wire       rst_quarter_n,
    output wire       axi_rst_n,
    output wire       datapath_live,     // clk_half, registered
    output reg        half_slot,
    output wire [7:0] lane_stopped,
    output wire [1:0] divider_phase
);

wire root_clock;
wire top_clk_core;
wire core_live;
wire axi_core_live;

reg  [1:0] phase;
reg        joint_reset;
reg        joint_reset_seen;
reg        top_half_enable;
reg        top_quarter_enable;
reg  [7:0] lane_pending;             // gates of the next clk_quarter period
reg  [7:0] lane_open;                // gates of this clk_quarter period
reg  [7:0] lane_core_enable;
reg  [7:0] lane_half_enable;
reg  [7:0] lane_quarter_enable;

// ROOT
clock_mux u_root_mux (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (root_clock)
);

// TOP GATES
// The core gate is always enabled. It stays in the netlist so that the
// clock generator and the top sit one gate delay from the root, like the lanes.
clock_gate u_gate_top_core (
    .clk         (root_clock),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clock (top_clk_core)
);

clock_gate u_gate_top_half (
    .clk         (root_clock),
    .enable      (top_half_enable),
    .test_enable (test_mode),
    .gated_clock (clk_half)
);

clock_gate u_gate_top_quarter (
    .clk         (root_clock),
    .enable      (top_quarter_enable),
    .test_enable (test_mode),
    .gated_clock (clk_quarter)
);

// RESET SYNCHRONIZERS
reset_synchronizer u_sync_core (
    .clk        (top_clk_core),
    .rst_n      (rst_n),
    .sync_rst_n (rst_core_n)
);

reset_synchronizer u_sync_half (
    .clk        (clk_half),
    .rst_n      (rst_n),
    .sync_rst_n (rst_half_n)
);

reset_synchronizer u_sync_quarter (
    .clk        (clk_quarter),
    .rst_n      (rst_n),
    .sync_rst_n (rst_quarter_n)
);

// The register port's decisions and the tap-set lookups' firmware issue read
// the datapath reset only through this synchronizer's registered output, so
// they never see the asynchronous assertion of rst_half_n.
level_synchronizer u_sync_half_live (
    .clk       (clk_half),
    .level_in  (rst_n),
    .level_out (datapath_live)
);

reset_synchronizer u_sync_axi (
    .clk        (clk_half),
    .rst_n      (s_axi_aresetn),
    .sync_rst_n (axi_rst_n)
);

// The phase counter's registers are cleared by no reset, so they see both
// resets through synchronizers without an asynchronous clear.
level_synchronizer u_sync_core_live (
    .clk       (top_clk_core),
    .level_in  (rst_n),
    .level_out (core_live)
);

level_synchronizer u_sync_axi_core_live (
    .clk       (top_clk_core),
    .level_in  (s_axi_aresetn),
    .level_out (axi_core_live)
);

// PHASE COUNTER
// The counter is loaded with 0 in the first cycle after a joint reset ends.
// Its start cannot be told from a reset already under way at power-up, since
// both registers below start at any value, but its end always can. Loading 0
// never shortens a divided period, so the counter runs free through the reset.
wire       phase_load = joint_reset_seen & ~joint_reset;
wire [1:0] next_phase = phase_load ? 2'd0 : phase + 2'd1;
wire       quarter_boundary = (phase == 2'd3);

always @(posedge top_clk_core) begin
    joint_reset <= ~core_live & ~axi_core_live;
    joint_reset_seen <= joint_reset;
    phase <= next_phase;
end

assign divider_phase = phase;

// GATE ENABLES
// A lane's gates open and close only for whole clk_quarter periods, decided
// one period ahead, so that lane_stopped seen at a clk_quarter edge tells
// whether the lane takes the next clk_quarter edge.
// The gate registers are cleared by no reset, so they read the datapath
// reset through a synchronizer rather than straight from its asynchronous
// assertion. The gates open two clk_core cycles later and stay open two
// cycles longer than the reset.
wire       datapath_in_reset = ~(rst_core_n & rst_half_n & rst_quarter_n);
wire       gate_reset_request;

level_synchronizer u_sync_core_gates (
    .clk       (top_clk_core),
    .level_in  (datapath_in_reset),
    .level_out (gate_reset_request)
);

wire [7:0] lane_open_request = lane_run | ~lane_idle | {8{gate_reset_request}};
wire [7:0] window_open = quarter_boundary ? lane_pending : lane_open;

always @(posedge top_clk_core) begin
    if (quarter_boundary) begin
        lane_pending <= lane_open_request;
        lane_open <= lane_pending;
    end
end

always @(posedge top_clk_core) begin
    top_half_enable <= next_phase[0];
    top_quarter_enable <= &next_phase;
    lane_core_enable <= window_open;
    lane_half_enable <= window_open & {8{next_phase[0]}};
    lane_quarter_enable <= window_open & {8{&next_phase}};
end

assign lane_stopped = ~lane_pending;

// CHECK OF THE GATE WINDOW
// The constraints give the clk_quarter readers of lane_pending four clk_core
// periods, which holds only while it loads at clk_quarter edges alone.
// The check starts after the first clk_quarter edge, because until then
// lane_pending holds its start state.
reg [7:0] pending_before;
reg       boundary_before;
reg       window_check_armed = 1'b0;

always @(posedge top_clk_core) begin
    pending_before <= lane_pending;
    boundary_before <= quarter_boundary;
    if (boundary_before) begin
        window_check_armed <= 1'b1;
    end
    if (window_check_armed && rst_core_n && !boundary_before) begin
        assert (lane_pending == pending_before) else $error("lane_pending changed away from a clk_quarter edge");
    end
end

// SLOT OF THE TAP-SET LOOKUPS
// Slot 0 is the clk_half cycle that starts at a clk_quarter edge.
always @(posedge clk_half) begin
    half_slot <= ~phase[1];
end

// LANE GATES
clock_gate u_gate_lane0_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[0]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[0])
);

clock_gate u_gate_lane0_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[0]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[0])
);

clock_gate u_gate_lane0_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[0]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[0])
);

clock_gate u_gate_lane1_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[1]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[1])
);

clock_gate u_gate_lane1_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[1]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[1])
);

clock_gate u_gate_lane1_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[1]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[1])
);

clock_gate u_gate_lane2_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[2]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[2])
);

clock_gate u_gate_lane2_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[2]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[2])
);

clock_gate u_gate_lane2_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[2]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[2])
);

clock_gate u_gate_lane3_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[3]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[3])
);

clock_gate u_gate_lane3_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[3]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[3])
);

clock_gate u_gate_lane3_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[3]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[3])
);

clock_gate u_gate_lane4_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[4]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[4])
);

clock_gate u_gate_lane4_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[4]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[4])
);

clock_gate u_gate_lane4_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[4]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[4])
);

clock_gate u_gate_lane5_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[5]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[5])
);

clock_gate u_gate_lane5_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[5]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[5])
);

clock_gate u_gate_lane5_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[5]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[5])
);

clock_gate u_gate_lane6_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[6]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[6])
);

clock_gate u_gate_lane6_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[6]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[6])
);

clock_gate u_gate_lane6_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[6]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[6])
);

clock_gate u_gate_lane7_core (
    .clk         (root_clock),
    .enable      (lane_core_enable[7]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_core[7])
);

clock_gate u_gate_lane7_half (
    .clk         (root_clock),
    .enable      (lane_half_enable[7]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_half[7])
);

clock_gate u_gate_lane7_quarter (
    .clk         (root_clock),
    .enable      (lane_quarter_enable[7]),
    .test_enable (test_mode),
    .gated_clock (lane_clk_quarter[7])
);

endmodule
