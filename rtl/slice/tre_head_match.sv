// Head match buffer that takes the heap engine's pop results and offers them as pop commits.
module tre_head_match #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // pop result from the heap engine
  input  logic        pop_done,
  input  logic [5:0]  pop_flow,
  // The removed node's stamp and the new root's fields other than its sequence are not needed.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] pop_removed,
  input  logic        pop_root_valid,
  input  logic [63:0] pop_root,
  // verilator lint_on UNUSEDSIGNAL
  // pop commit request
  output logic        commit_valid,
  output logic [5:0]  commit_flow,
  output logic [21:0] commit_seq,
  output logic [13:0] commit_length,
  output logic [16:0] commit_handle,
  output logic [5:0]  commit_flags,
  output logic [21:0] commit_end,      // low sequence bits of the node's end
  output logic        commit_root_valid,
  output logic [21:0] commit_root_seq,
  output logic        commit_due_at_end, // new root at or before the node's end
  input  logic        commit_take
);

  import tre_pkg::*;

  localparam int RECORD_BITS = 111;

  logic        result_valid;
  logic [5:0]  result_flow;
  logic [63:5] result_removed;
  logic        result_root_valid;
  logic [21:0] result_root_seq;

  logic [21:0] result_seq;
  logic [21:0] result_end;
  logic [21:0] root_offset;
  logic        result_due_at_end;
  logic [RECORD_BITS-1:0] push_record;
  logic [RECORD_BITS-1:0] head_record;
  logic [$clog2(DEPTH+1)-1:0] level;

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pop_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_done) begin
      result_flow <= pop_flow;
      result_removed <= pop_removed[63:5];
      result_root_valid <= pop_root_valid;
      result_root_seq <= pop_root[NODE_SEQ_MSB:NODE_SEQ_LSB];
    end
  end

  // END AND DUE PRECOMPUTE
  assign result_seq = result_removed[NODE_SEQ_MSB:NODE_SEQ_LSB];
  assign result_end = result_seq + 22'(result_removed[NODE_LENGTH_MSB:NODE_LENGTH_LSB]);
  assign root_offset = result_end - result_root_seq;
  assign result_due_at_end = result_root_valid && (root_offset < 22'h20_0000);

  assign push_record = {
    result_flow,
    result_seq,
    result_removed[NODE_LENGTH_MSB:NODE_LENGTH_LSB],
    result_removed[NODE_HANDLE_MSB:NODE_HANDLE_LSB],
    result_removed[NODE_FLAGS_MSB:NODE_FLAGS_LSB],
    result_end,
    result_root_valid,
    result_root_seq,
    result_due_at_end
  };

  // RESULT QUEUE
  tre_gated_fifo #(
    .WIDTH(RECORD_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (result_valid),
    .push_data(push_record),
    .pop      (commit_take),
    .head_data(head_record),
    .not_empty(),
    .level    (level)
  );

  assign commit_valid = (level != '0);
  assign {
    commit_flow,
    commit_seq,
    commit_length,
    commit_handle,
    commit_flags,
    commit_end,
    commit_root_valid,
    commit_root_seq,
    commit_due_at_end
  } = head_record;

endmodule
