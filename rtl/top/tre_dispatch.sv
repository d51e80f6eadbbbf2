// Input port registers, skid buffer and credit-checked dispatch of descriptors.
module tre_dispatch
  import tre_pkg::*;
#(
  parameter int SKID_DEPTH = 4,
  parameter int RESPONSE_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  output logic                 in_ready,
  input  logic [SLICES-1:0]    slice_credit,     // one pulse per freed slice input entry
  input  logic                 response_credit,  // one pulse per freed top response entry
  output logic [SLICES-1:0]    dispatch_valid,
  output logic                 dispatch_top,
  output logic [WORD_BITS-1:0] dispatch_word
);

  localparam int CREDIT_BITS = $clog2(INPUT_FIFO_DEPTH + 1);
  localparam int RESPONSE_BITS = $clog2(RESPONSE_DEPTH + 1);
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);

  // PORT REGISTERS
  logic                 port_valid_pin;
  logic                 port_ready;
  logic [WORD_BITS-1:0] port_word;
  logic                 port_valid;

  always_ff @(posedge clk) begin
    port_valid_pin <= in_valid;
    port_word <= in_data;
  end

  // The copy of in_ready marks the cycles in which a transfer could happen, so the pin registers need no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= in_ready;
    end
  end

  assign port_valid = port_valid_pin & port_ready;

  // SKID BUFFER
  logic                 skid_push;
  logic                 skid_pop;
  logic [WORD_BITS-1:0] skid_head;
  logic                 skid_not_empty;
  logic [SKID_BITS-1:0] skid_level;

  tre_gated_fifo #(
    .WIDTH(WORD_BITS),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (skid_push),
    .push_data(port_word),
    .pop      (skid_pop),
    .head_data(skid_head),
    .not_empty(skid_not_empty),
    .level    (skid_level)
  );

  // HEAD DECODE
  logic [WORD_BITS-1:0] head_word;
  logic                 head_valid;
  logic [1:0]           head_kind;
  logic [2:0]           head_slice;
  logic                 head_top_address;
  logic                 head_top;
  logic                 head_top_read;
  logic                 head_go;
  logic [SLICES-1:0]    slice_has_credit;
  logic [SLICES-1:0]    slice_taken;

  logic [CREDIT_BITS-1:0]   slice_credits [SLICES];
  logic [RESPONSE_BITS-1:0] response_credits;

  assign head_word = skid_not_empty ? skid_head : port_word;
  assign head_valid = skid_not_empty | port_valid;
  assign head_kind = head_word[KIND_MSB:KIND_LSB];
  assign head_slice = head_word[SLICE_MSB:SLICE_LSB];
  assign head_top_address = head_word[LENGTH_MSB];
  assign head_top = (head_kind == KIND_RESERVED) || ((head_kind != KIND_SEGMENT) && head_top_address);
  assign head_top_read = (head_kind == KIND_CONFIG_READ) && head_top_address;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_has_credit[slice] = (slice_credits[slice] != '0);
    end
  end

  always_comb begin
    if (!head_valid) begin
      head_go = 1'b0;
    end else if (head_top) begin
      head_go = !head_top_read || (response_credits != '0);
    end else begin
      head_go = slice_has_credit[head_slice];
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_taken[slice] = head_go && !head_top && (head_slice == 3'(slice));
    end
  end

  assign skid_pop = skid_not_empty && head_go;
  assign skid_push = port_valid && (skid_not_empty || !head_go);

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
      dispatch_top <= 1'b0;
    end else begin
      dispatch_valid <= slice_taken;
      dispatch_top <= head_go && head_top;
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      dispatch_word <= head_word;
    end
  end

  // SLICE CREDITS
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        slice_credits[slice] <= '0;
      end else if (slice_credit[slice] && !slice_taken[slice]) begin
        slice_credits[slice] <= slice_credits[slice] + 1'b1;
      end else if (!slice_credit[slice] && slice_taken[slice]) begin
        slice_credits[slice] <= slice_credits[slice] - 1'b1;
      end
    end
  end

  // RESPONSE CREDITS
  logic response_taken;

  assign response_taken = head_go && head_top_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credits <= RESPONSE_BITS'(RESPONSE_DEPTH);
    end else if (response_credit && !response_taken) begin
      response_credits <= response_credits + 1'b1;
    end else if (!response_credit && response_taken) begin
      response_credits <= response_credits - 1'b1;
    end
  end

  // START AFTER SLICE INITIALISATION
  logic started;
  logic all_credits_returned;

  always_comb begin
    all_credits_returned = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_credits[slice] != CREDIT_BITS'(INPUT_FIFO_DEPTH)) begin
        all_credits_returned = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (all_credits_returned) begin
      started <= 1'b1;
    end
  end

  // READY
  // The ready register is decided one cycle ahead, so it counts the word in the port register and a word that may be
  // on the pins now, and leaves room for one more.
  logic [SKID_BITS:0] skid_commitment;

  assign skid_commitment = {1'b0, skid_level} + (SKID_BITS + 1)'(port_valid) + (SKID_BITS + 1)'(in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= started && (skid_commitment <= (SKID_BITS + 1)'(SKID_DEPTH - 1));
    end
  end

endmodule
