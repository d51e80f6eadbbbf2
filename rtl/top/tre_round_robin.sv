// Round-robin arbiter that starts its search after the requester granted last.
module tre_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  enable,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] last_grant;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] later_request;
  logic [REQUESTERS-1:0] candidates;

  // SEARCH ORDER
  assign after_last = ~((last_grant << 1) - REQUESTERS'(1));
  assign later_request = request & after_last;
  assign candidates = (later_request != '0) ? later_request : request;

  // LOWEST CANDIDATE WINS
  assign grant = enable ? (candidates & (~candidates + REQUESTERS'(1))) : '0;

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= REQUESTERS'(1) << (REQUESTERS - 1);
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

endmodule
