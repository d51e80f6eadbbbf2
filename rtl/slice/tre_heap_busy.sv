// Flows popped in the last three issue slots, which may not take another heap operation yet.
module tre_heap_busy
  import tre_pkg::*;
#(
  parameter int FLOWS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 step,
  input  logic                 enter_pop,
  input  logic [FLOW_BITS-1:0] enter_flow,
  output logic [FLOWS-1:0]     flow_busy
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0]     history_valid;
  logic [FLOW_BITS-1:0] history_flow [DEPTH];

  // POP HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (step) begin
      history_valid <= {history_valid[DEPTH-2:0], enter_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      history_flow[0] <= enter_flow;
      for (int slot = 1; slot < DEPTH; slot++) begin
        history_flow[slot] <= history_flow[slot-1];
      end
    end
  end

  // BUSY DECODE
  always_comb begin
    flow_busy = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (history_valid[slot] && (history_flow[slot] == FLOW_BITS'(flow))) begin
          flow_busy[flow] = 1'b1;
        end
      end
    end
  end

endmodule
