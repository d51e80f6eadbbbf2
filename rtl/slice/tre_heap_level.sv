// One heap level below the root: its banks, the sibling-pair step and the write-to-read bypass.
module tre_heap_level
  import tre_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  step,
  input  logic                  read_left,      // pair read requested by the step above
  input  logic                  read_right,
  input  logic [FLOW_BITS-1:0]  read_flow,
  input  logic [3:0]            read_pair,      // parent of the pair, counted from 1 at the root
  input  logic                  stage_valid,    // operation in this level's step
  input  logic                  stage_pop,
  input  logic                  stage_live,
  input  logic [FLOW_BITS-1:0]  stage_flow,
  input  logic [63:0]           stage_node,
  input  logic [HEAP_NODES-1:0] stage_map,
  input  logic [3:0]            stage_target,
  input  logic [3:0]            stage_index,
  input  logic                  fill_valid,     // promoted child from the step below
  input  logic [FLOW_BITS-1:0]  fill_flow,
  input  logic [3:0]            fill_index,
  input  logic [63:0]           fill_node,
  output logic                  next_live,
  output logic [63:0]           next_node,
  output logic [3:0]            next_index,
  output logic                  next_read_left,
  output logic                  next_read_right,
  output logic [3:0]            next_read_pair,
  output logic                  promote_valid,  // promoted child for the level above
  output logic [63:0]           promote_node
);

  localparam int ADDRESS_BITS = FLOW_BITS + LEVEL - 1;
  localparam int PIN_BITS = (LEVEL == 1) ? 6 : 7;
  localparam int BANKS = (LEVEL == 3) ? 4 : 2;

  // Word address within the level. Level 3 keeps the bank half (flow bit 5) as its top bit.
  function automatic logic [ADDRESS_BITS-1:0] word_address(input logic [FLOW_BITS-1:0] flow, input logic [3:0] pair);
    logic [ADDRESS_BITS-1:0] low_mask;
    low_mask = ADDRESS_BITS'((1 << (LEVEL - 1)) - 1);
    word_address = (ADDRESS_BITS'(flow) << (LEVEL - 1)) | (ADDRESS_BITS'(pair) & low_mask);
  endfunction

  function automatic logic bank_half(input logic [ADDRESS_BITS-1:0] address);
    bank_half = (LEVEL == 3) && address[ADDRESS_BITS-1];
  endfunction

  function automatic logic [1:0] node_level(input logic [3:1] index);
    if (index[3]) begin
      node_level = 2'd3;
    end else if (index[2]) begin
      node_level = 2'd2;
    end else if (index[1]) begin
      node_level = 2'd1;
    end else begin
      node_level = 2'd0;
    end
  endfunction

  function automatic logic occupied(input logic [HEAP_NODES-1:0] map, input logic [4:0] index);
    occupied = 1'b0;
    for (int position = 1; position <= HEAP_NODES; position++) begin
      if (index == 5'(position)) begin
        occupied = map[position-1];
      end
    end
  endfunction

  logic [BANKS-1:0]        read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [63:0]             read_data [BANKS];
  logic [BANKS-1:0]        write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [63:0]             write_data;

  logic                    pending_valid;     // insert write waiting for its odd-cycle slot
  logic                    pending_side;
  logic [ADDRESS_BITS-1:0] pending_address;
  logic [63:0]             pending_node;

  // READ PORT
  logic [ADDRESS_BITS-1:0] request_address;

  assign request_address = word_address(read_flow, read_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else if (step) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_enable[bank] <= ((bank % 2 == 0) ? read_left : read_right) && ((bank / 2 == 1) == bank_half(request_address));
      end
    end else begin
      read_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (step && (read_left || read_right)) begin
      read_address <= request_address;
    end
  end

  // WRITE PORT
  logic [ADDRESS_BITS-1:0] fill_address;
  logic                    fill_side;

  assign fill_address = word_address(fill_flow, fill_index >> 1);
  assign fill_side = fill_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (step) begin
          write_enable[bank] <= fill_valid && ((bank % 2 == 1) == fill_side) && ((bank / 2 == 1) == bank_half(fill_address));
        end else begin
          write_enable[bank] <= pending_valid && ((bank % 2 == 1) == pending_side) && ((bank / 2 == 1) == bank_half(pending_address));
        end
      end
    end
  end

  logic write_load;
  logic write_clk;

  assign write_load = step ? fill_valid : pending_valid;

  tre_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_load),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= step ? fill_address : pending_address;
    write_data <= step ? fill_node : pending_node;
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    if (LEVEL == 1) begin : g_small
      tre_bank_64x64 u_bank (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable[bank]),
        .read_address (read_address[PIN_BITS-1:0]),
        .read_data    (read_data[bank]),
        .write_enable (write_enable[bank]),
        .write_address(write_address[PIN_BITS-1:0]),
        .write_data   (write_data)
      );
    end else begin : g_large
      tre_bank_128x64 u_bank (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable[bank]),
        .read_address (read_address[PIN_BITS-1:0]),
        .read_data    (read_data[bank]),
        .write_enable (write_enable[bank]),
        .write_address(write_address[PIN_BITS-1:0]),
        .write_data   (write_data)
      );
    end
  end

  // PAIR DATA AND BYPASS
  // An insert of the same flow two cycles ahead writes this word one edge after the read,
  // so its write register stands in for the stale bank word.
  logic        read_half;
  logic        address_match;
  logic        left_bypass;
  logic        right_bypass;
  logic [63:0] left_raw;
  logic [63:0] right_raw;
  logic [63:0] left_node;
  logic [63:0] right_node;

  assign read_half = bank_half(read_address);
  assign address_match = (write_address == read_address);
  assign left_raw = read_half ? read_data[BANKS-2] : read_data[0];
  assign right_raw = read_half ? read_data[BANKS-1] : read_data[1];
  assign left_bypass = address_match && (read_half ? write_enable[BANKS-2] : write_enable[0]);
  assign right_bypass = address_match && (read_half ? write_enable[BANKS-1] : write_enable[1]);
  assign left_node = left_bypass ? write_data : left_raw;
  assign right_node = right_bypass ? write_data : right_raw;

  // INSERT STEP
  logic [1:0]  target_level;
  logic [3:0]  path_node;
  logic        next_side;
  logic        at_target;
  logic        insert_active;
  logic [63:0] stored_node;
  logic        carried_first;
  logic        insert_write;

  assign target_level = node_level(stage_target[3:1]);
  assign path_node = stage_target >> (3'(target_level) - 3'(LEVEL));
  assign next_side = 1'(stage_target >> (3'(target_level) - 3'(LEVEL + 1)));
  assign at_target = (target_level == 2'(LEVEL));
  assign insert_active = stage_valid && !stage_pop && stage_live;
  assign stored_node = path_node[0] ? right_node : left_node;

  tre_heap_compare u_insert_compare (
    .a_seq  (stage_node[NODE_SEQ_MSB:NODE_SEQ_LSB]),
    .a_stamp(stage_node[NODE_STAMP_MSB:NODE_STAMP_LSB]),
    .b_seq  (stored_node[NODE_SEQ_MSB:NODE_SEQ_LSB]),
    .b_stamp(stored_node[NODE_STAMP_MSB:NODE_STAMP_LSB]),
    .a_first(carried_first)
  );

  assign insert_write = insert_active && (at_target || carried_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (step) begin
      pending_valid <= insert_write;
    end
  end

  // The pending register loads on every active insert step, ahead of the compare, so that its
  // clock gate enable stays off the sift path.
  logic pending_clk;

  tre_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (step && insert_active),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_side <= path_node[0];
    pending_address <= word_address(stage_flow, path_node >> 1);
    pending_node <= stage_node;
  end

  // POP STEP
  logic [4:0] left_child;
  logic [4:0] right_child;
  logic       left_occupied;
  logic       right_occupied;
  logic       pop_active;
  logic       left_first;
  logic       take_left;
  logic [3:0] new_hole;

  assign left_child = {stage_index, 1'b0};
  assign right_child = {stage_index, 1'b1};
  assign left_occupied = occupied(stage_map, left_child);
  assign right_occupied = occupied(stage_map, right_child);
  assign pop_active = stage_valid && stage_pop && stage_live;

  tre_heap_compare u_pop_compare (
    .a_seq  (left_node[NODE_SEQ_MSB:NODE_SEQ_LSB]),
    .a_stamp(left_node[NODE_STAMP_MSB:NODE_STAMP_LSB]),
    .b_seq  (right_node[NODE_SEQ_MSB:NODE_SEQ_LSB]),
    .b_stamp(right_node[NODE_STAMP_MSB:NODE_STAMP_LSB]),
    .a_first(left_first)
  );

  assign take_left = left_occupied && (!right_occupied || left_first);
  assign promote_valid = pop_active && (left_occupied || right_occupied);
  assign promote_node = take_left ? left_node : right_node;
  assign new_hole = take_left ? left_child[3:0] : right_child[3:0];

  // NEXT STAGE
  always_comb begin
    if (stage_pop) begin
      next_live = promote_valid;
      next_node = stage_node;
      next_index = promote_valid ? new_hole : stage_index;
      next_read_left = promote_valid && occupied(stage_map, {new_hole, 1'b0});
      next_read_right = promote_valid && occupied(stage_map, {new_hole, 1'b1});
      next_read_pair = new_hole;
    end else begin
      next_live = insert_active && !at_target;
      next_node = (carried_first && !at_target) ? stored_node : stage_node;
      next_index = path_node;
      next_read_left = insert_active && !at_target && !next_side;
      next_read_right = insert_active && !at_target && next_side;
      next_read_pair = path_node;
    end
  end

endmodule
