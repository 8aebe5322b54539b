// Probe that times each lane's coupled loop at its own ports.
`timescale 1ns / 1ps

module loop_latency_probe (
  input wire clk_quarter,
  input wire rst_quarter_n,
  input wire tone_valid,
  input wire tone_present,
  input wire interp_valid
);

  localparam int TIMEOUT_CYCLES = 32;

  real period_ns = 0.6757;
  real last_edge_ns = -1.0;
  real tone_ns = 0.0;
  bit waiting = 1'b0;
  int cycles = 0;

  initial void'($value$plusargs("period_ns=%f", period_ns));

  // Outputs are sampled at the falling edge of the lane's clk_quarter pulse,
  // so a value seen there was launched by the rising edge just before.
  always @(negedge clk_quarter) begin
    // A gap of more than one clk_quarter period means the lane's gates were
    // closed. The combiner holds a stopped lane's error, so that wait is
    // dropped rather than timed.
    if (waiting && last_edge_ns >= 0.0 && $realtime - last_edge_ns > 4.5 * period_ns) begin
      $display("loop-latency: %m tone at %0.3f ns not timed, the lane stopped", tone_ns);
      waiting = 1'b0;
    end
    last_edge_ns = $realtime;

    if (rst_quarter_n !== 1'b1) begin
      waiting = 1'b0;
    end else if (waiting) begin
      cycles++;
      if (interp_valid === 1'b1) begin
        $display("LOOP-LATENCY %m tone %0.3f ns cycles %0d", tone_ns, cycles);
        waiting = 1'b0;
      end else if (cycles >= TIMEOUT_CYCLES) begin
        $display("LOOP-LATENCY %m tone %0.3f ns none within %0d", tone_ns, cycles);
        waiting = 1'b0;
      end
    end

    if (!waiting && rst_quarter_n === 1'b1 && tone_valid === 1'b1 && tone_present === 1'b1) begin
      waiting = 1'b1;
      cycles = 0;
      tone_ns = $realtime;
    end
  end

  final begin
    if (waiting && $realtime - last_edge_ns > 4.5 * period_ns) begin
      $display("loop-latency: %m tone at %0.3f ns not timed, the lane stopped", tone_ns);
    end else if (waiting) begin
      $display("LOOP-LATENCY %m tone %0.3f ns open after %0d", tone_ns, cycles);
    end
  end

endmodule

bind skew_lane loop_latency_probe loop_probe (
  .clk_quarter   (clk_quarter),
  .rst_quarter_n (rst_quarter_n),
  .tone_valid    (tone_valid),
  .tone_present  (tone_present),
  .interp_valid  (interp_valid)
);
