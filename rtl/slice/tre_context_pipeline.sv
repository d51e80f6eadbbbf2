// Context pipeline that runs one transaction per cycle through select, check and write stages.
module tre_context_pipeline #(
  parameter int FLOWS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] age_time,

  // input FIFO
  input  logic        fifo_valid,
  input  logic [76:0] fifo_data,
  output logic        fifo_take,
  output logic        fifo_commit,
  output logic        fifo_rewind,
  output logic        init_done,

  // head match
  input  logic        commit_valid,
  input  logic [5:0]  commit_flow,
  input  logic [21:0] commit_seq,
  input  logic [13:0] commit_length,
  input  logic [16:0] commit_handle,
  input  logic [5:0]  commit_flags,
  input  logic [21:0] commit_end,
  input  logic        commit_root_valid,
  input  logic [21:0] commit_root_seq,
  input  logic        commit_due_at_end,
  output logic        commit_take,

  // aging scanner
  input  logic        expiry_valid,
  input  logic [5:0]  expiry_flow,
  output logic        expiry_grant,

  // per-flow registers
  output logic        flow_write_enable,
  output logic [5:0]  flow_write_flow,
  output logic        flow_write_min_valid,
  output logic [21:0] flow_write_min_seq,
  output logic [5:0]  flow_write_stamp_count,
  output logic [15:0] flow_write_age_stamp,
  output logic        flow_write_armed,
  output logic [5:0]  flow_check_flow,
  input  logic        flow_check_min_valid,
  input  logic [21:0] flow_check_min_seq,
  input  logic [5:0]  flow_check_stamp_count,

  // configuration
  output logic        config_write_enable,
  output logic [13:0] config_write_address,
  output logic [20:0] config_write_data,
  output logic        count_old,
  output logic        count_full,
  output logic        count_window,
  output logic        count_closed,
  output logic [13:0] config_read_address,
  input  logic [31:0] config_read_data,
  input  logic [15:0] timeout,
  input  logic [20:0] window,

  // queues
  input  logic [4:0]  egress_level,
  input  logic [3:0]  release_level,
  input  logic [3:0]  issue_level,
  input  logic [2:0]  pops_outstanding,
  input  logic        insert_issued,  // an insert leaves the issue queue in this cycle
  output logic        egress_push,
  output logic [79:0] egress_word,
  output logic        release_push,
  output logic [16:0] release_handle,
  output logic        issue_push,
  output logic        issue_pop,
  output logic [5:0]  issue_flow,
  output logic [63:0] issue_node
);

  import tre_pkg::*;

  localparam int EGRESS_DEPTH = EGRESS_QUEUE_DEPTH;
  localparam int RELEASE_DEPTH = RELEASE_QUEUE_DEPTH;
  localparam int ISSUE_DEPTH = 8;

  // A sequence number is before another when their difference is at least half the range.
  localparam logic [31:0] HALF_RANGE = 32'h8000_0000;
  localparam logic [21:0] HALF_NODE_RANGE = 22'h20_0000;

  // CONTEXT WORD FIELDS
  localparam int CTX_EXPECT_LSB = 0;
  localparam int CTX_COUNT_LSB = 32;
  localparam int CTX_STAMP_LSB = 36;
  localparam int CTX_OPEN = 52;
  localparam int CTX_PENDING = 53;
  localparam int CTX_FLUSH = 54;

  // CONTEXT INIT

  logic       init_active;
  logic [5:0] init_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_flow <= '0;
      init_done <= 1'b0;
    end else begin
      init_done <= init_active && (init_flow == 6'd63);
      if (init_active) begin
        init_flow <= init_flow + 1'b1;
        if (init_flow == 6'd63) begin
          init_active <= 1'b0;
        end
      end
    end
  end

  // SELECT STAGE

  logic        p1_valid;
  logic        p1_write;
  logic [5:0]  p1_flow;
  logic        p2_egress_push;
  logic        p2_release_push;
  logic        p2_issue_push;
  logic [5:0]  p2_flow;

  logic [1:0]  fifo_kind;
  logic [5:0]  fifo_flow;
  logic [31:0] fifo_seq;
  logic [13:0] fifo_length;
  logic [16:0] fifo_handle;
  logic [5:0]  fifo_flags;

  logic [5:0]  egress_claimed;
  logic [4:0]  release_claimed;
  logic [4:0]  issue_claimed;
  logic        egress_free;
  logic        release_free;
  logic        issue_free;
  logic        fifo_allowed;
  logic        select_commit;
  logic        select_expiry;
  logic        select_fifo;
  logic        select_valid;
  logic [5:0]  select_flow;
  logic        select_present;

  assign fifo_kind = fifo_data[76:75];
  assign fifo_flow = fifo_data[FLOW_MSB:FLOW_LSB];
  assign fifo_seq = fifo_data[SEQ_MSB:SEQ_LSB];
  assign fifo_length = fifo_data[LENGTH_MSB:LENGTH_LSB];
  assign fifo_handle = fifo_data[HANDLE_MSB:HANDLE_LSB];
  assign fifo_flags = fifo_data[FLAGS_MSB:FLAGS_LSB];

  // Queue reservations
  // Every stage ahead of the queue counts as one claimed entry. A pop commit needs no issue
  // entry because its issued pop already holds one until the commit enters.
  assign egress_claimed = 6'(egress_level) + 6'(p1_valid) + 6'(p2_egress_push);
  assign release_claimed = 5'(release_level) + 5'(p1_valid) + 5'(p2_release_push);
  assign issue_claimed = 5'(issue_level) + 5'(pops_outstanding) + 5'(p1_valid) + 5'(p2_issue_push);
  assign egress_free = (egress_claimed < 6'(EGRESS_DEPTH));
  assign release_free = (release_claimed < 5'(RELEASE_DEPTH));
  // The claim never passes ISSUE_DEPTH. An insert issued now leaves its entry at the edge from
  // which a transaction selected now first counts, so that transaction may have the entry.
  assign issue_free = (issue_claimed < 5'(ISSUE_DEPTH)) || insert_issued;

  // Source priority
  // A configuration write in the check stage keeps the FIFO out for one cycle, so the
  // next descriptor sees its settings.
  assign fifo_allowed = fifo_valid && !init_active && !(p1_valid && p1_write);

  assign select_commit = commit_valid && egress_free && release_free;
  assign select_expiry = !commit_valid && expiry_valid && egress_free && release_free && issue_free;
  assign select_fifo = !commit_valid && !expiry_valid && fifo_allowed && egress_free && release_free && issue_free;
  assign select_valid = select_commit || select_expiry || select_fifo;

  always_comb begin
    if (commit_valid) begin
      select_flow = commit_flow;
    end else if (expiry_valid) begin
      select_flow = expiry_flow;
    end else begin
      select_flow = fifo_flow;
    end
  end

  if (FLOWS < 64) begin : g_absent
    assign select_present = (select_flow < 6'(FLOWS));
  end else begin : g_all_present
    assign select_present = 1'b1;
  end

  assign commit_take = select_commit;
  assign expiry_grant = select_expiry;
  assign fifo_take = select_fifo;

  // Context bank
  logic [63:0] bank_read_data;
  logic        p2_context_write;
  logic [63:0] p2_context_word;

  tre_bank_64x64 u_context_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (select_valid),
    .read_address (select_flow),
    .read_data    (bank_read_data),
    .write_enable (p2_context_write),
    .write_address(p2_flow),
    .write_data   (p2_context_word)
  );

  // CHECK STAGE REGISTERS

  logic        p1_arrival;
  logic        p1_read;
  logic        p1_commit;
  logic        p1_expiry;
  logic        p1_from_fifo;
  logic        p1_present;
  logic        p1_forward_one;   // same flow as the transaction one ahead
  logic        p1_forward_two;   // same flow as the transaction two ahead
  logic [31:0] p1_seq;
  logic [31:0] p1_seq_end;
  logic [31:0] p1_window_start;
  logic [13:0] p1_length;
  logic [16:0] p1_handle;
  logic [5:0]  p1_flags;
  logic        p1_root_valid;
  logic [21:0] p1_root_seq;
  logic        p1_due_at_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      p1_arrival <= select_fifo && (fifo_kind == KIND_SEGMENT);
      p1_read <= select_fifo && (fifo_kind == KIND_CONFIG_READ);
      p1_write <= select_fifo && (fifo_kind == KIND_CONFIG_WRITE);
      p1_commit <= select_commit;
      p1_expiry <= select_expiry;
      p1_from_fifo <= select_fifo;
      p1_flow <= select_flow;
      p1_present <= select_present;
      p1_forward_one <= (select_flow == p1_flow);
      p1_forward_two <= (select_flow == p2_flow);
      p1_root_valid <= commit_root_valid;
      p1_root_seq <= commit_root_seq;
      p1_due_at_end <= commit_due_at_end;
      if (select_commit) begin
        p1_seq <= {10'd0, commit_seq};
        p1_seq_end <= {10'd0, commit_end};
        p1_length <= commit_length;
        p1_handle <= commit_handle;
        p1_flags <= commit_flags;
      end else begin
        p1_seq <= fifo_seq;
        p1_seq_end <= fifo_seq + 32'(fifo_length);
        p1_length <= fifo_length;
        p1_handle <= fifo_handle;
        p1_flags <= fifo_flags;
      end
      p1_window_start <= fifo_seq - 32'(window);
    end
  end

  // CHECK STAGE

  logic        p1_squash;
  logic        p1_active;
  logic        held_last;

  logic        p2_write_valid;
  logic [63:0] p2_word;
  logic        p2_min_valid;
  logic [21:0] p2_min_seq;
  logic [5:0]  p2_stamp_count;
  logic        p3_write_valid;
  logic [63:0] p3_word;

  // A FIFO transaction behind a held one was read speculatively and is dropped here.
  assign p1_squash = p1_from_fifo && held_last;
  assign p1_active = p1_valid && !p1_squash;

  // Context forwarding
  logic [63:0] context_word;
  logic [31:0] expect_seq;
  logic [3:0]  count;
  logic [15:0] age_stamp;
  logic        flow_open;
  logic        pending;
  logic        flush;

  always_comb begin
    if (p1_forward_one && p2_write_valid) begin
      context_word = p2_word;
    end else if (p1_forward_two && p3_write_valid) begin
      context_word = p3_word;
    end else begin
      context_word = bank_read_data;
    end
  end

  assign expect_seq = context_word[CTX_EXPECT_LSB +: 32];
  assign count = context_word[CTX_COUNT_LSB +: 4];
  assign age_stamp = context_word[CTX_STAMP_LSB +: 16];
  assign flow_open = context_word[CTX_OPEN] && p1_present;
  assign pending = context_word[CTX_PENDING];
  assign flush = context_word[CTX_FLUSH];

  // Per-flow register forwarding
  logic        min_valid;
  logic [21:0] min_seq;
  logic [5:0]  stamp_count;

  assign flow_check_flow = p1_flow;
  assign min_valid = (p1_forward_one && p2_write_valid) ? p2_min_valid : flow_check_min_valid;
  assign min_seq = (p1_forward_one && p2_write_valid) ? p2_min_seq : flow_check_min_seq;
  assign stamp_count = (p1_forward_one && p2_write_valid) ? p2_stamp_count : flow_check_stamp_count;

  // Expected sequence arithmetic
  // Only these subtracts, their compares and the final mux depend on the forwarded
  // expected sequence. Every other operand was prepared in the select stage.
  logic [31:0] seq_offset;
  logic [31:0] end_offset;
  logic [31:0] window_offset;
  logic [22:0] commit_end_offset;
  logic        min_wraps;
  logic [21:0] root_offset;
  logic [9:0]  expect_high_next;

  assign seq_offset = p1_seq - expect_seq;
  assign end_offset = p1_seq_end - expect_seq;
  assign window_offset = p1_window_start - expect_seq;
  assign commit_end_offset = {1'b0, p1_seq_end[21:0]} - {1'b0, expect_seq[21:0]};
  assign min_wraps = (min_seq < expect_seq[21:0]);
  assign root_offset = expect_seq[21:0] - p1_root_seq;
  assign expect_high_next = expect_seq[31:22] + 1'b1;

  // Arrival classes
  logic seq_at_expect;
  logic seq_before;
  logic end_after_expect;
  logic in_order;
  logic wholly_old;
  logic ahead;
  logic beyond_window;
  logic heap_full;
  logic stamps_exhausted;
  logic due_at_seq_end;
  logic seq_before_min;
  logic [21:0] end_min_offset;
  logic [21:0] seq_min_offset;

  assign seq_at_expect = (seq_offset == '0);
  assign seq_before = (seq_offset >= HALF_RANGE);
  assign end_after_expect = (end_offset < HALF_RANGE) && (end_offset != '0);
  assign in_order = seq_at_expect || (seq_before && end_after_expect);
  assign wholly_old = seq_before && !in_order;
  assign ahead = !seq_before && !seq_at_expect;
  assign beyond_window = (window_offset < HALF_RANGE);
  assign heap_full = (count == 4'd15);
  assign end_min_offset = p1_seq_end[21:0] - min_seq;
  assign seq_min_offset = p1_seq[21:0] - min_seq;
  assign due_at_seq_end = min_valid && (end_min_offset < HALF_NODE_RANGE);
  assign seq_before_min = (seq_min_offset >= HALF_NODE_RANGE);

  // A flow with nodes queued takes no further insert once its 32 stamps are used, because two nodes
  // that shared a stamp would leave by heap position. Bit 5 is set only at 32.
  assign stamps_exhausted = stamp_count[5] && (count != '0);

  // Arrival decision
  logic arrival;
  logic arrival_closed;
  logic arrival_hold;
  logic arrival_in_order;
  logic arrival_old;
  logic arrival_beyond;
  logic arrival_full;
  logic arrival_insert;

  assign arrival = p1_active && p1_arrival;
  assign arrival_closed = arrival && !flow_open;
  assign arrival_hold = arrival && flow_open && (pending || flush);
  assign arrival_in_order = arrival && flow_open && !pending && !flush && in_order;
  assign arrival_old = arrival && flow_open && !pending && !flush && wholly_old;
  assign arrival_beyond = arrival && flow_open && !pending && !flush && ahead && beyond_window;
  assign arrival_full = arrival && flow_open && !pending && !flush && ahead && !beyond_window && (heap_full || stamps_exhausted);
  assign arrival_insert = arrival && flow_open && !pending && !flush && ahead && !beyond_window && !heap_full && !stamps_exhausted;

  // Pop commit decision
  logic commit;
  logic commit_at_expect;
  logic commit_advance;
  logic commit_deliver;
  logic commit_old;
  logic commit_due;
  logic [3:0] count_less;

  assign commit = p1_active && p1_commit;
  assign count_less = count - 1'b1;
  assign commit_at_expect = (p1_seq[21:0] == expect_seq[21:0]);
  assign commit_advance = !flush && (commit_end_offset[21:0] < HALF_NODE_RANGE) && (commit_end_offset[21:0] != '0);
  assign commit_deliver = commit && !flush && (commit_at_expect || commit_advance);
  assign commit_old = commit && !flush && !commit_deliver;

  always_comb begin
    if (flush) begin
      commit_due = (count_less != '0);
    end else if (commit_advance) begin
      commit_due = p1_due_at_end;
    end else begin
      commit_due = p1_root_valid && (root_offset < HALF_NODE_RANGE);
    end
  end

  // Expiry decision
  logic [15:0] age;
  logic expiry_action;  // gap marker up to the minimum key and a forced pop

  assign age = age_time - age_stamp;
  assign expiry_action = p1_active && p1_expiry && flow_open && (count != '0) && !pending && !flush && (timeout != '0) && (age >= timeout);

  // Configuration decision
  logic config_read;
  logic config_write;
  logic flow_register;
  logic flow_read_hold;
  logic flow_write;
  logic flow_write_hold;
  logic flush_start;
  logic flow_write_apply;
  logic flow_open_apply;
  logic flow_close_apply;
  logic [13:0] config_address;
  logic [31:0] flow_read_data;

  assign config_read = p1_active && p1_read;
  assign config_write = p1_active && p1_write;
  assign config_address = p1_length;
  assign flow_register = (config_address[13:12] == 2'b01) && p1_present;
  assign flow_read_hold = config_read && flow_register && (pending || flush);
  assign flow_write = config_write && flow_register && ((config_address == ADDR_FLOW_OPEN) || (config_address == ADDR_FLOW_CLOSE));
  assign flow_write_hold = flow_write && (pending || (count != '0));
  assign flush_start = flow_write && !pending && (count != '0);
  assign flow_write_apply = flow_write && !pending && (count == '0);
  assign flow_open_apply = flow_write_apply && (config_address == ADDR_FLOW_OPEN);
  assign flow_close_apply = flow_write_apply && (config_address == ADDR_FLOW_CLOSE);

  always_comb begin
    flow_read_data = '0;
    if (flow_register && (config_address == ADDR_FLOW_EXPECT)) begin
      flow_read_data = expect_seq;
    end else if (flow_register && (config_address == ADDR_FLOW_STATUS)) begin
      flow_read_data = {flow_open, pending, 26'd0, count};
    end
  end

  assign config_write_enable = config_write && (config_address[13:12] == 2'b00);
  assign config_write_address = config_address;
  assign config_write_data = p1_seq[20:0];

  // Hold and retry
  logic hold;

  assign hold = arrival_hold || flow_write_hold || flow_read_hold;
  assign fifo_rewind = hold;
  assign fifo_commit = p1_active && p1_from_fifo && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last <= 1'b0;
    end else begin
      held_last <= hold;
    end
  end

  // New context
  logic [31:0] next_expect;
  logic [3:0]  next_count;
  logic [15:0] next_age_stamp;
  logic        next_open;
  logic        next_pending;
  logic        next_flush;
  logic        stamp_refresh;
  logic        queue_pop;

  always_comb begin
    if (arrival_in_order) begin
      next_expect = p1_seq_end;
    end else if (commit && commit_advance) begin
      next_expect = {commit_end_offset[22] ? expect_high_next : expect_seq[31:22], p1_seq_end[21:0]};
    end else if (expiry_action) begin
      next_expect = {min_wraps ? expect_high_next : expect_seq[31:22], min_seq};
    end else if (flow_open_apply) begin
      next_expect = p1_seq;
    end else begin
      next_expect = expect_seq;
    end
  end

  always_comb begin
    if (arrival_insert) begin
      next_count = count + 1'b1;
    end else if (commit) begin
      next_count = count_less;
    end else begin
      next_count = count;
    end
  end

  assign queue_pop = (arrival_in_order && due_at_seq_end) || (commit && commit_due) || expiry_action || flush_start;
  assign stamp_refresh = (arrival_in_order && (end_offset != '0)) || (commit && commit_advance) || expiry_action || flow_open_apply || (arrival_insert && (count == '0));
  assign next_age_stamp = stamp_refresh ? age_time : age_stamp;
  assign next_open = flow_open_apply || (flow_open && !flow_close_apply);
  assign next_flush = (flush || flush_start) && !flow_write_apply;

  always_comb begin
    if (arrival_in_order || commit) begin
      next_pending = queue_pop;
    end else begin
      next_pending = pending || queue_pop;
    end
  end

  // New per-flow registers
  logic        next_min_valid;
  logic [21:0] next_min_seq;
  logic [4:0]  node_stamp;
  logic [5:0]  next_stamp_count;

  assign node_stamp = (count == '0) ? 5'd0 : stamp_count[4:0];

  always_comb begin
    next_min_valid = min_valid;
    next_min_seq = min_seq;
    next_stamp_count = stamp_count;
    if (arrival_insert) begin
      next_min_valid = 1'b1;
      if (!min_valid || seq_before_min) begin
        next_min_seq = p1_seq[21:0];
      end
      next_stamp_count = 6'(node_stamp) + 6'd1;
    end else if (commit) begin
      next_min_valid = p1_root_valid;
      next_min_seq = p1_root_seq;
    end else if (flow_write_apply) begin
      next_min_valid = 1'b0;
      next_stamp_count = '0;
    end
  end

  // Outputs of the decision
  logic        next_egress_push;
  logic [79:0] next_egress_word;
  logic        next_read_slice;
  logic        next_release_push;
  logic [63:0] insert_node;

  assign next_egress_push = arrival_in_order || commit_deliver || expiry_action || (config_read && !flow_read_hold);
  assign next_read_slice = config_read && (config_address[13:12] == 2'b00);
  assign next_release_push = arrival_closed || arrival_old || arrival_beyond || arrival_full || (commit && !commit_deliver);
  assign insert_node = {p1_seq[21:0], p1_length, p1_handle, p1_flags, node_stamp};

  always_comb begin
    next_egress_word = '0;
    next_egress_word[FLOW_MSB:FLOW_LSB] = p1_flow;
    if (expiry_action) begin
      next_egress_word[KIND_MSB:KIND_LSB] = KIND_GAP;
      next_egress_word[SEQ_MSB:SEQ_LSB] = expect_seq;
      next_egress_word[GAP_END_MSB:GAP_END_LSB] = next_expect;
    end else if (p1_read) begin
      next_egress_word[KIND_MSB:KIND_LSB] = KIND_READ_RESPONSE;
      next_egress_word[SEQ_MSB:SEQ_LSB] = flow_read_data;
      next_egress_word[LENGTH_MSB:LENGTH_LSB] = config_address;
      next_egress_word[HANDLE_MSB:HANDLE_LSB] = p1_handle;
    end else begin
      next_egress_word[KIND_MSB:KIND_LSB] = KIND_SEGMENT;
      next_egress_word[SEQ_MSB:SEQ_LSB] = expect_seq;
      next_egress_word[LENGTH_MSB:LENGTH_LSB] = p1_commit ? commit_end_offset[13:0] : end_offset[13:0];
      next_egress_word[HANDLE_MSB:HANDLE_LSB] = p1_handle;
      next_egress_word[FLAGS_MSB:FLAGS_LSB] = p1_flags;
    end
  end

  // WRITE STAGE REGISTERS

  logic        p2_read_slice;
  logic [79:0] p2_egress_word;
  logic [31:0] p2_expect;
  logic [3:0]  p2_count;
  logic [15:0] p2_age_stamp;
  logic        p2_open;
  logic        p2_pending;
  logic        p2_flush;
  logic        p2_count_old;
  logic        p2_count_full;
  logic        p2_count_window;
  logic        p2_count_closed;
  logic [16:0] p2_release_handle;
  logic        p2_issue_pop;
  logic [63:0] p2_issue_node;

  // The context init drives the write stage for 64 cycles after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_write_valid <= 1'b0;
      p2_egress_push <= 1'b0;
      p2_release_push <= 1'b0;
      p2_issue_push <= 1'b0;
      p2_count_old <= 1'b0;
      p2_count_full <= 1'b0;
      p2_count_window <= 1'b0;
      p2_count_closed <= 1'b0;
    end else begin
      p2_write_valid <= init_active || (p1_active && p1_present);
      p2_egress_push <= next_egress_push;
      p2_release_push <= next_release_push;
      p2_issue_push <= arrival_insert || queue_pop;
      p2_count_old <= arrival_old || commit_old;
      p2_count_full <= arrival_full;
      p2_count_window <= arrival_beyond;
      p2_count_closed <= arrival_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      p2_flow <= init_flow;
      p2_expect <= '0;
      p2_count <= '0;
      p2_age_stamp <= '0;
      p2_open <= 1'b0;
      p2_pending <= 1'b0;
      p2_flush <= 1'b0;
      p2_min_valid <= 1'b0;
      p2_min_seq <= '0;
      p2_stamp_count <= '0;
    end else if (p1_valid) begin
      p2_flow <= p1_flow;
      p2_expect <= next_expect;
      p2_count <= next_count;
      p2_age_stamp <= next_age_stamp;
      p2_open <= next_open;
      p2_pending <= next_pending;
      p2_flush <= next_flush;
      p2_min_valid <= next_min_valid;
      p2_min_seq <= next_min_seq;
      p2_stamp_count <= next_stamp_count;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_egress_word <= next_egress_word;
      p2_read_slice <= next_read_slice;
      p2_release_handle <= p1_handle;
      p2_issue_pop <= !arrival_insert;
      p2_issue_node <= insert_node;
    end
  end

  // WRITE STAGE

  assign p2_word = {9'd0, p2_flush, p2_pending, p2_open, p2_age_stamp, p2_count, p2_expect};
  assign p2_context_write = p2_write_valid;
  assign p2_context_word = p2_word;

  assign flow_write_enable = p2_write_valid;
  assign flow_write_flow = p2_flow;
  assign flow_write_min_valid = p2_min_valid;
  assign flow_write_min_seq = p2_min_seq;
  assign flow_write_stamp_count = p2_stamp_count;
  assign flow_write_age_stamp = p2_age_stamp;
  assign flow_write_armed = p2_open && (p2_count != '0) && !p2_pending && !p2_flush;

  assign count_old = p2_count_old;
  assign count_full = p2_count_full;
  assign count_window = p2_count_window;
  assign count_closed = p2_count_closed;
  assign config_read_address = p2_egress_word[LENGTH_MSB:LENGTH_LSB];

  assign egress_push = p2_egress_push;
  assign release_push = p2_release_push;
  assign release_handle = p2_release_handle;
  assign issue_push = p2_issue_push;
  assign issue_pop = p2_issue_pop;
  assign issue_flow = p2_flow;
  assign issue_node = p2_issue_node;

  always_comb begin
    egress_word = p2_egress_word;
    if (p2_read_slice) begin
      egress_word[SEQ_MSB:SEQ_LSB] = config_read_data;
    end
  end

  // WRITTEN STAGE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_write_valid <= 1'b0;
    end else begin
      p3_write_valid <= p2_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_write_valid) begin
      p3_word <= p2_word;
    end
  end

endmodule
