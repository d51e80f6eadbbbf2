// Key order of two heap nodes: modular sequence first, then the arrival stamp.
//
// The sequence term is the top bit of a_seq - b_seq. That bit is the exclusive or of the two top
// bits and of the borrow out of the lower bits, and the borrow is a plain "less than" of the lower
// bits. The lower bits and the stamp are compared as one key by a tree of depth log2 of the width,
// so that no carry ripples through the compare (the plan's sift compare budget).
module tre_heap_compare
  import tre_pkg::*;
(
  input  logic [NODE_SEQ_BITS-1:0] a_seq,
  input  logic [STAMP_BITS-1:0]    a_stamp,
  input  logic [NODE_SEQ_BITS-1:0] b_seq,
  input  logic [STAMP_BITS-1:0]    b_stamp,
  output logic                     a_first
);

  localparam int LOW_BITS = NODE_SEQ_BITS - 1;
  localparam int DEPTH = $clog2(LOW_BITS);
  localparam int WIDTH = 1 << DEPTH;

  // Tree compare of the lower sequence bits. Each node holds "less" and "equal" for its span; a
  // parent takes the upper child's "less", or the lower child's when the upper span is equal.
  logic [WIDTH-1:0] less [DEPTH+1];
  logic [WIDTH-1:0] equal [DEPTH+1];

  always_comb begin
    less[0] = '0;
    equal[0] = '1;
    for (int bit_index = 0; bit_index < LOW_BITS; bit_index++) begin
      less[0][bit_index] = !a_seq[bit_index] && b_seq[bit_index];
      equal[0][bit_index] = (a_seq[bit_index] == b_seq[bit_index]);
    end
    for (int depth = 1; depth <= DEPTH; depth++) begin
      less[depth] = '0;
      equal[depth] = '1;
      for (int node = 0; node < (WIDTH >> depth); node++) begin
        less[depth][node] = less[depth-1][2*node+1] || (equal[depth-1][2*node+1] && less[depth-1][2*node]);
        equal[depth][node] = equal[depth-1][2*node+1] && equal[depth-1][2*node];
      end
    end
  end

  logic low_less;
  logic low_equal;
  logic top_differs;
  logic stamp_before;

  assign low_less = less[DEPTH][0];
  assign low_equal = equal[DEPTH][0];
  assign top_differs = a_seq[LOW_BITS] ^ b_seq[LOW_BITS];

  // STAMP TERM
  assign stamp_before = (a_stamp < b_stamp);

  // With the top bits equal, the sequence term is the borrow and a tie falls to the stamp. With
  // them different, the sequences differ and the term is the inverted borrow.
  assign a_first = top_differs ? !low_less : (low_less || (low_equal && stamp_before));

endmodule
