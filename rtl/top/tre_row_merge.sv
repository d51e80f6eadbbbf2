// Merge of the west and east slices' egress and release streams beside one slice row.
module tre_row_merge
  import tre_pkg::*;
#(
  parameter int ROW = 0,
  parameter int NORTH_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  slice_egress_valid,     // west, east
  input  logic [1:0][WORD_BITS-1:0]   slice_egress_data,
  input  logic [1:0]                  slice_release_valid,
  input  logic [1:0][HANDLE_BITS-1:0] slice_release_handle,
  output logic [1:0]                  slice_egress_credit,
  output logic [1:0]                  slice_release_credit,
  input  logic                        north_egress_credit,
  input  logic                        north_release_credit,
  output logic                        row_egress_valid,
  output logic [WORD_BITS-1:0]        row_egress_word,
  output logic                        row_release_valid,
  output logic [HANDLE_BITS-1:0]      row_release_handle
);

  localparam int NORTH_BITS = $clog2(NORTH_DEPTH + 1);
  localparam int ENTRY_BITS = WORD_BITS - 3;
  localparam logic [2:0] WEST_SLICE = 3'(ROW);
  localparam logic [2:0] EAST_SLICE = 3'(ROW + SLICES / 2);

  // SLICE QUEUES
  // The slice field of an egress word is zero and is not stored, since the merge knows the source.
  logic [1:0][ENTRY_BITS-1:0]  egress_head;
  logic [1:0]                  egress_ready;
  logic [1:0][HANDLE_BITS-1:0] release_head;
  logic [1:0]                  release_ready;
  logic [1:0]                  egress_grant;
  logic [1:0]                  release_grant;

  // The level outputs are not needed, so they are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar side = 0; side < 2; side++) begin : side_queue
    tre_gated_fifo #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(SLICE_EGRESS_CREDITS)
    ) u_egress (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (slice_egress_valid[side]),
      .push_data({slice_egress_data[side][KIND_MSB:KIND_LSB], slice_egress_data[side][FLOW_MSB:0]}),
      .pop      (egress_grant[side]),
      .head_data(egress_head[side]),
      .not_empty(egress_ready[side]),
      .level    ()
    );

    tre_gated_fifo #(
      .WIDTH(HANDLE_BITS),
      .DEPTH(SLICE_RELEASE_CREDITS)
    ) u_release (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (slice_release_valid[side]),
      .push_data(slice_release_handle[side]),
      .pop      (release_grant[side]),
      .head_data(release_head[side]),
      .not_empty(release_ready[side]),
      .level    ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // CREDITS BACK TO THE SLICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_egress_credit <= '0;
      slice_release_credit <= '0;
    end else begin
      slice_egress_credit <= egress_grant;
      slice_release_credit <= release_grant;
    end
  end

  // EGRESS ARBITER
  logic [NORTH_BITS-1:0] egress_credits;
  logic                  egress_sent;

  tre_round_robin #(
    .REQUESTERS(2)
  ) u_egress_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(egress_ready),
    .enable (egress_credits != '0),
    .grant  (egress_grant)
  );

  assign egress_sent = egress_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_credits <= NORTH_BITS'(NORTH_DEPTH);
    end else if (north_egress_credit && !egress_sent) begin
      egress_credits <= egress_credits + 1'b1;
    end else if (!north_egress_credit && egress_sent) begin
      egress_credits <= egress_credits - 1'b1;
    end
  end

  // EGRESS REGISTER
  logic [ENTRY_BITS-1:0] egress_entry;
  logic [2:0]            egress_slice;

  assign egress_entry = egress_grant[1] ? egress_head[1] : egress_head[0];
  assign egress_slice = egress_grant[1] ? EAST_SLICE : WEST_SLICE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_egress_valid <= 1'b0;
    end else begin
      row_egress_valid <= egress_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_sent) begin
      row_egress_word <= {egress_entry[ENTRY_BITS-1 -: 2], egress_slice, egress_entry[FLOW_MSB:0]};
    end
  end

  // RELEASE ARBITER
  logic [NORTH_BITS-1:0] release_credits;
  logic                  release_sent;

  tre_round_robin #(
    .REQUESTERS(2)
  ) u_release_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(release_ready),
    .enable (release_credits != '0),
    .grant  (release_grant)
  );

  assign release_sent = release_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_credits <= NORTH_BITS'(NORTH_DEPTH);
    end else if (north_release_credit && !release_sent) begin
      release_credits <= release_credits + 1'b1;
    end else if (!north_release_credit && release_sent) begin
      release_credits <= release_credits - 1'b1;
    end
  end

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_release_valid <= 1'b0;
    end else begin
      row_release_valid <= release_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (release_sent) begin
      row_release_handle <= release_grant[1] ? release_head[1] : release_head[0];
    end
  end

endmodule
