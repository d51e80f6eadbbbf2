// Input FIFO that issues entries ahead of their commit and rewinds to a held entry.
module tre_input_fifo #(
  parameter int WIDTH = 77,
  parameter int DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             candidate_valid,
  output logic [WIDTH-1:0] candidate_data,
  input  logic             take,           // the candidate enters the context read
  input  logic             commit,         // the oldest issued entry passed its check
  input  logic             rewind,         // the oldest issued entry was held
  input  logic             init_done,      // context init finished, return every credit
  output logic             credit          // registered port output
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] issue_pointer;
  logic [LEVEL_BITS-1:0]   level;           // written and not committed
  logic [LEVEL_BITS-1:0]   unissued;        // written and not issued
  logic [LEVEL_BITS-1:0]   credits_owed;
  logic [WIDTH-1:0]        entries [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] commit_pointer_next;
  logic [POINTER_BITS-1:0] issue_pointer_next;

  assign candidate_valid = (unissued != '0);
  assign candidate_data = entries[issue_pointer];

  assign write_pointer_next = (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
  assign commit_pointer_next = (commit_pointer == LAST) ? '0 : commit_pointer + 1'b1;
  assign issue_pointer_next = (issue_pointer == LAST) ? '0 : issue_pointer + 1'b1;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      issue_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (commit) begin
        commit_pointer <= commit_pointer_next;
      end
      if (rewind) begin
        issue_pointer <= commit_pointer;
      end else if (take) begin
        issue_pointer <= issue_pointer_next;
      end
    end
  end

  // LEVELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      unissued <= '0;
    end else begin
      level <= level + LEVEL_BITS'(push) - LEVEL_BITS'(commit);
      if (rewind) begin
        unissued <= level + LEVEL_BITS'(push);
      end else begin
        unissued <= unissued + LEVEL_BITS'(push) - LEVEL_BITS'(take);
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= (credits_owed != '0);
      if (init_done) begin
        credits_owed <= LEVEL_BITS'(DEPTH);
      end else begin
        credits_owed <= credits_owed + LEVEL_BITS'(commit) - LEVEL_BITS'(credits_owed != '0);
      end
    end
  end

  // STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = push && (write_pointer == POINTER_BITS'(index));

    tre_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[index] = stored;
  end

endmodule
