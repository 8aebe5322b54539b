`timescale 1ns / 1ps

// SRAM PIN TIMING
// Every input of an SRAM macro may change only just after a rising edge of
// its own clock. The checker is bound into the macro models, which RTL and
// netlist runs share. The sign-off bench may not bind into the design, so
// this file is compiled beside skew_tracker_tb in runs of its own. It then
// checks every test and not only sram_edges, because the rule holds at all
// times and the tests with running lanes, traffic and port resets reach
// states that sram_edges does not. It starts once the first joint reset has
// loaded divider_phase, as the pins are unknown before that.

module sram_pin_timing #(
    parameter int WIDTH = 1,
    parameter string PIN = ""
) (
    input wire             clock,
    input wire [WIDTH-1:0] pins
);

  real edge_time = -1.0e9;               // time of the last rising edge of clock
  real change_time = 0.0;

  always @(posedge clock) edge_time = $realtime;

  // In zero-delay runs a pin can change in the time step of its edge before
  // the edge reaches this monitor, so a change that looks late is judged
  // again 1 ps later.
  always @(pins) begin
    if (skew_tracker_tb.phase_known) begin
      change_time = $realtime;
      if (change_time - edge_time > skew_tracker_tb.period_ns / 10.0) #0.001;
      if (change_time - edge_time > skew_tracker_tb.period_ns / 10.0) begin
        skew_tracker_tb.error($sformatf("SRAM pin %s of %m changed %0.3f ns after the last rising edge of its clock",
                                        PIN, change_time - edge_time));
      end else begin
        skew_tracker_tb.sram_pin_changes++;
      end
    end
  end

endmodule

bind fakeram_256x64 sram_pin_timing #(.WIDTH(1), .PIN("ce_in")) u_ce_timing (.clock(clk), .pins(ce_in));
bind fakeram_256x64 sram_pin_timing #(.WIDTH(1), .PIN("we_in")) u_we_timing (.clock(clk), .pins(we_in));
bind fakeram_256x64 sram_pin_timing #(.WIDTH(8), .PIN("addr_in")) u_addr_timing (.clock(clk), .pins(addr_in));
bind fakeram_256x64 sram_pin_timing #(.WIDTH(64), .PIN("wd_in")) u_wd_timing (.clock(clk), .pins(wd_in));

bind fakeregfile_128x64 sram_pin_timing #(.WIDTH(1), .PIN("ren_in")) u_ren_timing (.clock(rclk), .pins(ren_in));
bind fakeregfile_128x64 sram_pin_timing #(.WIDTH(7), .PIN("raddr_in")) u_raddr_timing (.clock(rclk), .pins(raddr_in));
bind fakeregfile_128x64 sram_pin_timing #(.WIDTH(1), .PIN("wen_in")) u_wen_timing (.clock(wclk), .pins(wen_in));
bind fakeregfile_128x64 sram_pin_timing #(.WIDTH(7), .PIN("waddr_in")) u_waddr_timing (.clock(wclk), .pins(waddr_in));
bind fakeregfile_128x64 sram_pin_timing #(.WIDTH(64), .PIN("wdata_in")) u_wdata_timing (.clock(wclk), .pins(wdata_in));
