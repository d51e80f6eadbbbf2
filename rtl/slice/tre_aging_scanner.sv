// Aging scanner that walks the shadow one flow per cycle and requests an expiry.
module tre_aging_scanner #(
  parameter int FLOWS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] age_time,
  input  logic [15:0] timeout,
  output logic [5:0]  scan_flow,
  input  logic [15:0] scan_age_stamp,
  input  logic        scan_armed,
  output logic        request_valid,
  output logic [5:0]  request_flow,
  input  logic        grant
);

  localparam logic [5:0] LAST = 6'(FLOWS - 1);

  logic [15:0] age;
  logic        expired;
  logic        stall;

  assign age = age_time - scan_age_stamp;
  assign expired = scan_armed && (timeout != '0) && (age >= timeout);
  assign stall = request_valid && !grant;

  // SCAN INDEX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_flow <= '0;
    end else if (!stall) begin
      scan_flow <= (scan_flow == LAST) ? '0 : scan_flow + 1'b1;
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (!stall) begin
      request_valid <= expired;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      request_flow <= scan_flow;
    end
  end

endmodule
