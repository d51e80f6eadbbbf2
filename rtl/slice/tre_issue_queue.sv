// Heap issue queue that sends the oldest operation whose flow is free, keeping each flow's order.
module tre_issue_queue #(
  parameter int FLOWS = 64,
  parameter int DEPTH = 8,
  parameter int POP_SLOTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // from the write stage
  input  logic             push,
  input  logic             push_pop,
  input  logic [5:0]       push_flow,
  input  logic [63:0]      push_node,
  output logic [3:0]       level,
  output logic [2:0]       pops_outstanding,  // issued pops whose commit has not entered
  input  logic             commit_valid,
  input  logic             commit_take,
  // heap engine
  input  logic             issue_slot,
  input  logic [FLOWS-1:0] flow_busy,
  output logic             op_valid,
  output logic             op_pop,
  output logic [5:0]       op_flow,
  output logic [63:0]      op_node,
  output logic             insert_issued
);

  logic             entry_pop  [DEPTH];
  logic [5:0]       entry_flow [DEPTH];
  logic [63:0]      entry_node [DEPTH];

  logic             staged_valid;
  logic [2:0]       staged_index;
  logic             fire;
  logic [DEPTH-1:0] present;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] free;
  logic             choice_valid;
  logic [2:0]       choice_index;
  logic             pop_slot_free;
  logic             pop_room;
  logic [3:0]       push_position;
  logic [DEPTH-1:0] from_staged;

  // A pop is staged while a commit is offered, because a commit offered in the staging cycle is
  // normally taken there and frees its slot for the step slot. The step slot checks the count
  // again, so head match never holds more than POP_SLOTS results.
  assign pop_slot_free = (pops_outstanding < 3'(POP_SLOTS)) || commit_valid;

  // ELIGIBLE ENTRIES
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      present[index] = (4'(index) < level);
      eligible[index] = present[index] && (pop_slot_free || !entry_pop[index]);
      for (int older = 0; older < index; older++) begin
        if (entry_flow[older] == entry_flow[index]) begin
          eligible[index] = 1'b0;
        end
      end
      free[index] = eligible[index] && !flow_busy[entry_flow[index]];
    end
  end

  // OLDEST CHOICE
  // The engine changes flow_busy only at the end of an issue slot, so the value seen in the
  // cycle before a slot still holds in the slot.
  always_comb begin
    choice_valid = 1'b0;
    choice_index = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (free[index]) begin
        choice_valid = 1'b1;
        choice_index = 3'(index);
      end
    end
  end

  // STAGE REGISTER
  assign pop_room = !op_pop || (pops_outstanding < 3'(POP_SLOTS));
  assign fire = staged_valid && issue_slot && !flow_busy[op_flow] && pop_room;
  assign op_valid = fire;

  // A staged entry's flow was free in the staging cycle and stays free in the step slot, so a
  // staged insert always issues.
  assign insert_issued = staged_valid && issue_slot && !op_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (!issue_slot) begin
      staged_valid <= choice_valid;
    end else if (fire) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_slot) begin
      staged_index <= choice_index;
      op_pop <= entry_pop[choice_index];
      op_flow <= entry_flow[choice_index];
      op_node <= entry_node[choice_index];
    end
  end

  // LEVEL AND POP SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      pops_outstanding <= '0;
    end else begin
      level <= level + 4'(push) - 4'(fire);
      pops_outstanding <= pops_outstanding + 3'(fire && op_pop) - 3'(commit_take);
    end
  end

  // ENTRIES
  // An issued entry leaves from the middle and the younger ones move down, so position is age.
  assign push_position = level - 4'(fire);
  assign from_staged = ~((DEPTH'(1) << staged_index) - 1'b1);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic shift;
    logic load;
    logic take_push;

    assign shift = fire && from_staged[index] && (4'(index + 1) < level);
    assign take_push = push && (push_position == 4'(index));
    assign load = shift || take_push;

    tre_clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic        stored_pop;
    logic [5:0]  stored_flow;
    logic [63:0] stored_node;

    if (index == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        stored_pop <= push_pop;
        stored_flow <= push_flow;
        stored_node <= push_node;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        stored_pop <= shift ? entry_pop[index+1] : push_pop;
        stored_flow <= shift ? entry_flow[index+1] : push_flow;
        stored_node <= shift ? entry_node[index+1] : push_node;
      end
    end

    assign entry_pop[index] = stored_pop;
    assign entry_flow[index] = stored_flow;
    assign entry_node[index] = stored_node;
  end

endmodule
