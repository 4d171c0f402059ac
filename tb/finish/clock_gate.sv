// The clock gate wrapper as a plain latch and AND, for the unit testbench of the finish-time loop,
// which simulates sch_finish alone in four states without the kit's cell timing
module hb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_latched;

  always_latch begin
    if (!clk) begin
      open_latched = enable | scan_en;
    end
  end

  assign gated_clk = clk & open_latched;

endmodule
