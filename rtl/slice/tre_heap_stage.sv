// Operation registers of one heap level step, clocked only when an operation moves in.
module tre_heap_stage
  import tre_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic                  in_pop,
  input  logic                  in_live,
  input  logic [FLOW_BITS-1:0]  in_flow,
  input  logic [63:0]           in_node,
  input  logic [HEAP_NODES-1:0] in_map,
  input  logic [3:0]            in_target,
  input  logic [3:0]            in_index,
  output logic                  out_pop,
  output logic                  out_live,
  output logic [FLOW_BITS-1:0]  out_flow,
  output logic [63:0]           out_node,
  output logic [HEAP_NODES-1:0] out_map,
  output logic [3:0]            out_target,
  output logic [3:0]            out_index
);

  logic stage_clk;

  tre_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_pop <= in_pop;
    out_live <= in_live;
    out_flow <= in_flow;
    out_node <= in_node;
    out_map <= in_map;
    out_target <= in_target;
    out_index <= in_index;
  end

endmodule
