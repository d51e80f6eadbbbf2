// Per-flow occupancy maps of the heap positions and the choice of each insert's target.
module tre_heap_map
  import tre_pkg::*;
#(
  parameter int FLOWS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lookup_valid,
  input  logic                  lookup_insert,
  input  logic [FLOW_BITS-1:0]  lookup_flow,
  output logic [HEAP_NODES-1:0] snapshot,      // map seen by the operation, its own target included
  output logic [3:0]            target,        // node index counted from 1 at the root
  input  logic                  free_valid,
  input  logic [FLOW_BITS-1:0]  free_flow,
  input  logic [3:0]            free_index
);

  // A packed array: synthesis keeps one register a map bit under the same name as the RTL does.
  // As an unpacked array it became a memory whose words were recut (six words of 120 bits), and
  // the register names then meant other bits than in the RTL.
  logic [FLOWS-1:0][HEAP_NODES-1:0] occupancy;
  logic [HEAP_NODES-1:0] selected;
  logic [HEAP_NODES-1:0] free_mask;
  logic [HEAP_NODES-1:0] current;
  logic [HEAP_NODES-1:0] candidate;
  logic [3:0]            chosen;
  logic [HEAP_NODES-1:0] chosen_mask;
  logic [FLOWS-1:0]      set_flow;
  logic [FLOWS-1:0]      keep_flow;
  logic [HEAP_NODES-1:0] keep_position;

  // FLOW SELECT
  always_comb begin
    selected = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (lookup_flow == FLOW_BITS'(flow)) begin
        selected = occupancy[flow];
      end
    end
  end

  // A pop frees its last hole one cycle before the map register clears it, so the lookup
  // applies that free itself.
  always_comb begin
    free_mask = '0;
    for (int position = 0; position < HEAP_NODES; position++) begin
      if (free_index == 4'(position + 1)) begin
        free_mask[position] = 1'b1;
      end
    end
  end

  assign current = (free_valid && (free_flow == lookup_flow)) ? (selected & ~free_mask) : selected;

  // TARGET CHOICE
  always_comb begin
    candidate[0] = !current[0];
    for (int position = 1; position < HEAP_NODES; position++) begin
      candidate[position] = !current[position] && current[(position - 1) / 2];
    end
  end

  always_comb begin
    chosen = 4'd0;
    chosen_mask = '0;
    for (int position = HEAP_NODES - 1; position >= 0; position--) begin
      if (candidate[position]) begin
        chosen = 4'(position + 1);
        chosen_mask = HEAP_NODES'(1) << position;
      end
    end
  end

  // LOOKUP RESULT
  // Loaded every cycle because the step that uses it follows the lookup cycle directly.
  always_ff @(posedge clk) begin
    snapshot <= lookup_insert ? (current | chosen_mask) : current;
    target <= chosen;
  end

  // MAP UPDATE
  // Reset is folded into the keep terms, so that each map bit needs one and-or cell.
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      set_flow[flow] = rst_n && lookup_valid && lookup_insert && (lookup_flow == FLOW_BITS'(flow));
      keep_flow[flow] = rst_n && !(free_valid && (free_flow == FLOW_BITS'(flow)));
    end
    for (int position = 0; position < HEAP_NODES; position++) begin
      keep_position[position] = rst_n && !free_mask[position];
    end
  end

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    always_ff @(posedge clk) begin
      occupancy[flow] <= ({HEAP_NODES{set_flow[flow]}} & chosen_mask)
                       | (occupancy[flow] & {HEAP_NODES{keep_flow[flow]}})
                       | (occupancy[flow] & keep_position);
    end
  end

endmodule
