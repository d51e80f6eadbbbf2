// Output queue that sends one word per cycle from a registered port while it holds a credit.
module tre_credit_queue #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 16,
  parameter int CREDITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH+1)-1:0] level,
  input  logic                       credit_pulse,  // already registered at the pin
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [WIDTH-1:0]       head_data;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  assign send = (level != '0) && (credits != '0);

  // STORAGE
  tre_gated_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_data),
    .pop      (send),
    .head_data(head_data),
    .not_empty(),
    .level    (level)
  );

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else if (send && !credit_pulse) begin
      credits <= credits - 1'b1;
    end else if (credit_pulse && !send) begin
      credits <= credits + 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= head_data;
    end
  end

endmodule
