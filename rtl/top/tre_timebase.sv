// Aging timebase counting prescaled ticks of the reference clock divided by two.
module tre_timebase
  import tre_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                clk_ref,
  input  logic                ref_rst_n,
  input  logic [AGE_BITS-1:0] prescale,
  output logic [AGE_BITS-1:0] age_time
);

  // REFERENCE DIVIDER
  logic ref_toggle;

  always_ff @(posedge clk_ref) begin
    if (!ref_rst_n) begin
      ref_toggle <= 1'b0;
    end else begin
      ref_toggle <= !ref_toggle;
    end
  end

  // CROSSING
  logic toggle_core;

  tre_sync u_toggle_sync (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .async_in(ref_toggle),
    .sync_out(toggle_core)
  );

  // TICK ON RISING TOGGLE
  // Ticks are held off for three cycles after a core reset, until the synchronizer and the previous value both
  // carry the real toggle, because their reset values would otherwise show a false edge.
  logic       toggle_previous;
  logic [2:0] settle;
  logic       tick;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      toggle_previous <= 1'b0;
      settle <= '0;
    end else begin
      toggle_previous <= toggle_core;
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign tick = settle[2] && toggle_core && !toggle_previous;

  // PRESCALER AND AGE TIME
  logic [AGE_BITS-1:0] prescale_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      prescale_count <= '0;
      age_time <= '0;
    end else if (tick) begin
      if (prescale_count >= prescale) begin
        prescale_count <= '0;
        age_time <= age_time + 1'b1;
      end else begin
        prescale_count <= prescale_count + 1'b1;
      end
    end
  end

endmodule
