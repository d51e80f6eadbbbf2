// Top configuration registers and the queue of their read responses.
module tre_config
  import tre_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   access_valid,
  input  logic [1:0]             access_kind,
  input  logic [8:0]             access_slot,     // slice and flow, echoed in the response
  input  logic [13:0]            access_address,
  input  logic [AGE_BITS-1:0]    access_data,     // low half of the write data
  input  logic [HANDLE_BITS-1:0] access_tag,
  input  logic [AGE_BITS-1:0]    age_time,
  output logic [AGE_BITS-1:0]    prescale,
  output logic                   response_valid,
  output logic [WORD_BITS-1:0]   response_word,
  input  logic                   response_pop
);

  localparam int RECORD_BITS = 9 + 32 + 14 + HANDLE_BITS;

  // ACCESS DECODE
  logic write;
  logic read;

  assign write = access_valid && (access_kind == KIND_CONFIG_WRITE);
  assign read = access_valid && (access_kind == KIND_CONFIG_READ);

  // PRESCALE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
    end else if (write && (access_address == ADDR_PRESCALE)) begin
      prescale <= access_data;
    end
  end

  // BAD_KIND
  logic [15:0] bad_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_kind <= '0;
    end else if (write && (access_address == ADDR_BAD_KIND)) begin
      bad_kind <= '0;
    end else if (access_valid && (access_kind == KIND_RESERVED) && (bad_kind != 16'hffff)) begin
      bad_kind <= bad_kind + 1'b1;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (access_address)
      ADDR_PRESCALE: read_data = {16'b0, prescale};
      ADDR_AGE_TIME: read_data = {16'b0, age_time};
      ADDR_BAD_KIND: read_data = {16'b0, bad_kind};
      default:       read_data = '0;
    endcase
  end

  // RESPONSE QUEUE
  logic [RECORD_BITS-1:0] record_in;
  logic [RECORD_BITS-1:0] record_out;

  assign record_in = {access_slot, read_data, access_address, access_tag};

  // The level output is not needed, so it is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  tre_gated_fifo #(
    .WIDTH(RECORD_BITS),
    .DEPTH(RESPONSE_DEPTH)
  ) u_responses (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (read),
    .push_data(record_in),
    .pop      (response_pop),
    .head_data(record_out),
    .not_empty(response_valid),
    .level    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign response_word = {KIND_READ_RESPONSE, record_out, {FLAG_BITS{1'b0}}};

endmodule
