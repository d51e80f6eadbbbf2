// North merge of the four row streams and the top read responses onto the output and release ports.
module tre_north_merge
  import tre_pkg::*;
#(
  parameter int ROWS = 4,
  parameter int UPPER_DEPTH = 4,
  parameter int LOWER_DEPTH = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [ROWS-1:0]                  row_egress_valid,
  input  logic [ROWS-1:0][WORD_BITS-1:0]   row_egress_word,
  input  logic [ROWS-1:0]                  row_release_valid,
  input  logic [ROWS-1:0][HANDLE_BITS-1:0] row_release_handle,
  output logic [ROWS-1:0]                  row_egress_credit,
  output logic [ROWS-1:0]                  row_release_credit,
  input  logic                             response_valid,
  input  logic [WORD_BITS-1:0]             response_word,
  output logic                             response_pop,
  output logic                             out_valid,
  output logic [WORD_BITS-1:0]             out_data,
  input  logic                             out_credit,
  output logic                             rel_valid,
  output logic [HANDLE_BITS-1:0]           rel_handle
);

  localparam int OUTPUT_CREDIT_BITS = $clog2(OUTPUT_CREDITS + 1);
  localparam int SOURCES = ROWS + 1;

  // ROW QUEUES
  logic [ROWS-1:0][WORD_BITS-1:0]   egress_head;
  logic [ROWS-1:0]                  egress_ready;
  logic [ROWS-1:0][HANDLE_BITS-1:0] release_head;
  logic [ROWS-1:0]                  release_ready;
  logic [SOURCES-1:0]               egress_grant;
  logic [ROWS-1:0]                  release_grant;

  // The level outputs are not needed, so they are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar row = 0; row < ROWS; row++) begin : row_queue
    localparam int DEPTH = (row < ROWS / 2) ? UPPER_DEPTH : LOWER_DEPTH;

    tre_gated_fifo #(
      .WIDTH(WORD_BITS),
      .DEPTH(DEPTH)
    ) u_egress (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (row_egress_valid[row]),
      .push_data(row_egress_word[row]),
      .pop      (egress_grant[row]),
      .head_data(egress_head[row]),
      .not_empty(egress_ready[row]),
      .level    ()
    );

    tre_gated_fifo #(
      .WIDTH(HANDLE_BITS),
      .DEPTH(DEPTH)
    ) u_release (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (row_release_valid[row]),
      .push_data(row_release_handle[row]),
      .pop      (release_grant[row]),
      .head_data(release_head[row]),
      .not_empty(release_ready[row]),
      .level    ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // CREDITS BACK TO THE ROWS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_egress_credit <= '0;
      row_release_credit <= '0;
    end else begin
      row_egress_credit <= egress_grant[ROWS-1:0];
      row_release_credit <= release_grant;
    end
  end

  // OUTPUT CREDITS
  logic                          out_credit_pin;
  logic [OUTPUT_CREDIT_BITS-1:0] output_credits;
  logic                          egress_sent;

  always_ff @(posedge clk) begin
    out_credit_pin <= out_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_credits <= OUTPUT_CREDIT_BITS'(OUTPUT_CREDITS);
    end else if (out_credit_pin && !egress_sent) begin
      output_credits <= output_credits + 1'b1;
    end else if (!out_credit_pin && egress_sent) begin
      output_credits <= output_credits - 1'b1;
    end
  end

  // EGRESS ARBITER
  tre_round_robin #(
    .REQUESTERS(SOURCES)
  ) u_egress_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request({response_valid, egress_ready}),
    .enable (output_credits != '0),
    .grant  (egress_grant)
  );

  assign egress_sent = egress_grant != '0;
  assign response_pop = egress_grant[ROWS];

  // OUTPUT REGISTER
  logic [WORD_BITS-1:0] egress_selected;

  always_comb begin
    egress_selected = {WORD_BITS{egress_grant[ROWS]}} & response_word;
    for (int row = 0; row < ROWS; row++) begin
      egress_selected = egress_selected | ({WORD_BITS{egress_grant[row]}} & egress_head[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= egress_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_sent) begin
      out_data <= egress_selected;
    end
  end

  // RELEASE ARBITER
  logic release_sent;

  tre_round_robin #(
    .REQUESTERS(ROWS)
  ) u_release_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(release_ready),
    .enable (1'b1),
    .grant  (release_grant)
  );

  assign release_sent = release_grant != '0;

  // RELEASE REGISTER
  logic [HANDLE_BITS-1:0] release_selected;

  always_comb begin
    release_selected = '0;
    for (int row = 0; row < ROWS; row++) begin
      release_selected = release_selected | ({HANDLE_BITS{release_grant[row]}} & release_head[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= release_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (release_sent) begin
      rel_handle <= release_selected;
    end
  end

endmodule
