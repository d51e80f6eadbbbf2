// Heap engine of one slice: per-flow min-heaps of fifteen nodes in four levels of banks.
module tre_heap_engine
  import tre_pkg::*;
#(
  parameter int FLOWS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 issue_slot,
  output logic [FLOWS-1:0]     flow_busy,
  input  logic                 op_valid,
  input  logic                 op_pop,
  input  logic [FLOW_BITS-1:0] op_flow,
  input  logic [63:0]          op_node,
  output logic                 pop_done,
  output logic [FLOW_BITS-1:0] pop_flow,
  output logic [63:0]          pop_removed,
  output logic                 pop_root_valid,
  output logic [63:0]          pop_root
);

  localparam int STAGES = 4;

  // ISSUE PHASE
  // Operations enter and every level step runs in step cycles. Pops write the banks on the
  // edge that ends the following cycle, inserts one edge later.
  logic step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= !step;
    end
  end

  assign issue_slot = step;

  // FLOW BUSY
  tre_heap_busy #(
    .FLOWS(FLOWS)
  ) u_busy (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .enter_pop (op_valid && op_pop),
    .enter_flow(op_flow),
    .flow_busy (flow_busy)
  );

  // STAGE REGISTERS
  logic                  stage_valid  [STAGES];
  logic                  stage_pop    [STAGES];
  logic                  stage_live   [1:STAGES-1];
  logic [FLOW_BITS-1:0]  stage_flow   [STAGES];
  logic [63:0]           stage_node   [STAGES];
  logic [HEAP_NODES-1:0] stage_map    [STAGES];
  logic [3:0]            stage_target [STAGES];
  logic [3:0]            stage_index  [1:STAGES-1];
  logic [3:0]            stage_held_index [1:STAGES-1];

  logic                  next_live    [STAGES];
  logic [63:0]           next_node    [STAGES];
  logic [3:0]            next_index   [STAGES];
  logic                  read_left    [STAGES];
  logic                  read_right   [STAGES];
  logic [3:0]            read_pair    [STAGES];
  logic                  promote_valid [1:STAGES-1];
  logic [63:0]           promote_node  [1:STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else if (step) begin
      stage_valid[0] <= op_valid;
    end
  end

  logic                 capture_clk;
  logic                 capture_pop;
  logic [FLOW_BITS-1:0] capture_flow;
  logic [63:0]          capture_node;

  tre_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (step && op_valid),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_pop <= op_pop;
    capture_flow <= op_flow;
    capture_node <= op_node;
  end

  assign stage_pop[0] = capture_pop;
  assign stage_flow[0] = capture_flow;
  assign stage_node[0] = capture_node;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else if (step) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    tre_heap_stage u_stage (
      .clk       (clk),
      .scan_en   (scan_en),
      .load      (step && stage_valid[stage-1]),
      .in_pop    (stage_pop[stage-1]),
      .in_live   (next_live[stage-1]),
      .in_flow   (stage_flow[stage-1]),
      .in_node   (next_node[stage-1]),
      .in_map    (stage_map[stage-1]),
      .in_target (stage_target[stage-1]),
      .in_index  (next_index[stage-1]),
      .out_pop   (stage_pop[stage]),
      .out_live  (stage_live[stage]),
      .out_flow  (stage_flow[stage]),
      .out_node  (stage_node[stage]),
      .out_map   (stage_map[stage]),
      .out_target(stage_target[stage]),
      .out_index (stage_held_index[stage])
    );

    // The root's index is always 1. Level 1 takes it as a constant, since synthesis removes
    // a register that only ever loads 1 and the RTL comparison cannot match that.
    if (stage == 1) begin : g_root_index
      assign stage_index[stage] = 4'd1;
    end else begin : g_held_index
      assign stage_index[stage] = stage_held_index[stage];
    end
  end

  // OCCUPANCY AND TARGET
  logic                 free_valid;
  logic [FLOW_BITS-1:0] free_flow;
  logic [3:0]           free_index;

  tre_heap_map #(
    .FLOWS(FLOWS)
  ) u_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_valid (stage_valid[0] && !step),
    .lookup_insert(!stage_pop[0]),
    .lookup_flow  (stage_flow[0]),
    .snapshot     (stage_map[0]),
    .target       (stage_target[0]),
    .free_valid   (free_valid && !step),
    .free_flow    (free_flow),
    .free_index   (free_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else if (step) begin
      free_valid <= stage_valid[STAGES-1] && stage_pop[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (step && stage_valid[STAGES-1]) begin
      free_flow <= stage_flow[STAGES-1];
      free_index <= next_index[STAGES-1];
    end
  end

  // ROOT BANK
  logic                 root_read_enable;
  logic [FLOW_BITS-1:0] root_read_address;
  logic [63:0]          root_read_data;
  logic                 root_write_enable;
  logic [FLOW_BITS-1:0] root_write_address;
  logic [63:0]          root_write_data;
  logic                 root_pending_valid;
  logic [FLOW_BITS-1:0] root_pending_flow;
  logic [63:0]          root_pending_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_read_enable <= 1'b0;
    end else begin
      root_read_enable <= step && op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step && op_valid) begin
      root_read_address <= op_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_write_enable <= 1'b0;
    end else if (step) begin
      root_write_enable <= promote_valid[1];
    end else begin
      root_write_enable <= root_pending_valid;
    end
  end

  logic root_write_clk;

  tre_clock_gate u_root_write_gate (
    .clk      (clk),
    .enable   (step ? promote_valid[1] : root_pending_valid),
    .scan_en  (scan_en),
    .gated_clk(root_write_clk)
  );

  always_ff @(posedge root_write_clk) begin
    root_write_address <= step ? stage_flow[1] : root_pending_flow;
    root_write_data <= step ? promote_node[1] : root_pending_node;
  end

  tre_bank_64x64 u_root_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (root_read_enable),
    .read_address (root_read_address),
    .read_data    (root_read_data),
    .write_enable (root_write_enable),
    .write_address(root_write_address),
    .write_data   (root_write_data)
  );

  // ROOT STEP
  logic        root_bypass;
  logic [63:0] root_node;
  logic        root_empty;
  logic        root_carried_first;
  logic        root_insert;
  logic        root_write;
  logic        first_side;

  assign root_bypass = root_write_enable && (root_write_address == root_read_address);
  assign root_node = root_bypass ? root_write_data : root_read_data;
  assign root_empty = (stage_target[0] == 4'd1);
  assign root_insert = stage_valid[0] && !stage_pop[0];

  tre_heap_compare u_root_compare (
    .a_seq  (stage_node[0][NODE_SEQ_MSB:NODE_SEQ_LSB]),
    .a_stamp(stage_node[0][NODE_STAMP_MSB:NODE_STAMP_LSB]),
    .b_seq  (root_node[NODE_SEQ_MSB:NODE_SEQ_LSB]),
    .b_stamp(root_node[NODE_STAMP_MSB:NODE_STAMP_LSB]),
    .a_first(root_carried_first)
  );

  assign root_write = root_insert && (root_empty || root_carried_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_pending_valid <= 1'b0;
    end else if (step) begin
      root_pending_valid <= root_write;
    end
  end

  logic root_pending_clk;

  tre_clock_gate u_root_pending_gate (
    .clk      (clk),
    .enable   (step && root_insert),
    .scan_en  (scan_en),
    .gated_clk(root_pending_clk)
  );

  always_ff @(posedge root_pending_clk) begin
    root_pending_flow <= stage_flow[0];
    root_pending_node <= stage_node[0];
  end

  // Side of an insert's path at level 1: the target bit below its leading one.
  always_comb begin
    if (stage_target[0][3]) begin
      first_side = stage_target[0][2];
    end else if (stage_target[0][2]) begin
      first_side = stage_target[0][1];
    end else begin
      first_side = stage_target[0][0];
    end
  end

  always_comb begin
    if (stage_pop[0]) begin
      next_live[0] = 1'b1;
      next_node[0] = root_node;
      read_left[0] = stage_valid[0] && stage_map[0][1];
      read_right[0] = stage_valid[0] && stage_map[0][2];
    end else begin
      next_live[0] = !root_empty;
      next_node[0] = (root_carried_first && !root_empty) ? root_node : stage_node[0];
      read_left[0] = root_insert && !root_empty && !first_side;
      read_right[0] = root_insert && !root_empty && first_side;
    end
  end

  assign next_index[0] = 4'd1;
  assign read_pair[0] = 4'd1;

  // LEVELS 1 TO 3
  for (genvar level = 1; level < STAGES; level++) begin : g_level
    logic                 fill_valid;
    logic [FLOW_BITS-1:0] fill_flow;
    logic [3:0]           fill_index;
    logic [63:0]          fill_node;

    if (level == STAGES - 1) begin : g_last
      assign fill_valid = 1'b0;
      assign fill_flow = '0;
      assign fill_index = '0;
      assign fill_node = '0;
    end else begin : g_inner
      assign fill_valid = promote_valid[level+1];
      assign fill_flow = stage_flow[level+1];
      assign fill_index = stage_index[level+1];
      assign fill_node = promote_node[level+1];
    end

    tre_heap_level #(
      .LEVEL(level)
    ) u_level (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .step           (step),
      .read_left      (read_left[level-1]),
      .read_right     (read_right[level-1]),
      .read_flow      (stage_flow[level-1]),
      .read_pair      (read_pair[level-1]),
      .stage_valid    (stage_valid[level]),
      .stage_pop      (stage_pop[level]),
      .stage_live     (stage_live[level]),
      .stage_flow     (stage_flow[level]),
      .stage_node     (stage_node[level]),
      .stage_map      (stage_map[level]),
      .stage_target   (stage_target[level]),
      .stage_index    (stage_index[level]),
      .fill_valid     (fill_valid),
      .fill_flow      (fill_flow),
      .fill_index     (fill_index),
      .fill_node      (fill_node),
      .next_live      (next_live[level]),
      .next_node      (next_node[level]),
      .next_index     (next_index[level]),
      .next_read_left (read_left[level]),
      .next_read_right(read_right[level]),
      .next_read_pair (read_pair[level]),
      .promote_valid  (promote_valid[level]),
      .promote_node   (promote_node[level])
    );
  end

  // POP RESULT
  // The removed root rides in the stage node of a pop, and the new root is the word that the
  // pop is about to write into the root bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_done <= 1'b0;
    end else begin
      pop_done <= step && stage_valid[1] && stage_pop[1];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      pop_root_valid <= promote_valid[1];
    end
  end

  assign pop_flow = stage_flow[2];
  assign pop_removed = stage_node[2];
  assign pop_root = root_write_data;

endmodule
