// Key order of two heap nodes: modular sequence first, then the arrival stamp.
module tre_heap_compare
  import tre_pkg::*;
(
  input  logic [NODE_SEQ_BITS-1:0] a_seq,
  input  logic [STAMP_BITS-1:0]    a_stamp,
  input  logic [NODE_SEQ_BITS-1:0] b_seq,
  input  logic [STAMP_BITS-1:0]    b_stamp,
  output logic                     a_first
);

  logic [NODE_SEQ_BITS-1:0] difference;
  logic                     sequence_before;
  logic                     sequence_equal;
  logic                     stamp_before;

  // SEQUENCE TERM
  assign difference = a_seq - b_seq;
  assign sequence_before = difference[NODE_SEQ_BITS-1];
  assign sequence_equal = (a_seq == b_seq);

  // STAMP TERM
  assign stamp_before = (a_stamp < b_stamp);

  assign a_first = sequence_before | (sequence_equal & stamp_before);

endmodule
