// Northbound spine: row streams and dispatch credits, with a stage after the second row.
module tre_spine_up
  import tre_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                                 clk,
  input  logic [ROWS-1:0]                      row_rst_n,
  input  logic [ROWS-1:0]                      row_egress_valid,
  input  logic [ROWS-1:0][WORD_BITS-1:0]       row_egress_word,
  input  logic [ROWS-1:0]                      row_release_valid,
  input  logic [ROWS-1:0][HANDLE_BITS-1:0]     row_release_handle,
  input  logic [SLICES-1:0]                    slice_credit,
  output logic [ROWS-1:0]                      north_egress_valid,
  output logic [ROWS-1:0][WORD_BITS-1:0]       north_egress_word,
  output logic [ROWS-1:0]                      north_release_valid,
  output logic [ROWS-1:0][HANDLE_BITS-1:0]     north_release_handle,
  output logic [SLICES-1:0]                    dispatch_credit
);

  localparam int UPPER_ROWS = ROWS / 2;

  // ROW STREAMS
  for (genvar row = 0; row < ROWS; row++) begin : row_stream
    if (row < UPPER_ROWS) begin : direct
      assign north_egress_valid[row] = row_egress_valid[row];
      assign north_egress_word[row] = row_egress_word[row];
      assign north_release_valid[row] = row_release_valid[row];
      assign north_release_handle[row] = row_release_handle[row];
    end else begin : staged
      always_ff @(posedge clk) begin
        if (!row_rst_n[row]) begin
          north_egress_valid[row] <= 1'b0;
          north_release_valid[row] <= 1'b0;
        end else begin
          north_egress_valid[row] <= row_egress_valid[row];
          north_release_valid[row] <= row_release_valid[row];
        end
      end

      always_ff @(posedge clk) begin
        north_egress_word[row] <= row_egress_word[row];
        north_release_handle[row] <= row_release_handle[row];
      end
    end
  end

  // DISPATCH CREDITS
  for (genvar slice = 0; slice < SLICES; slice++) begin : credit
    localparam int ROW = slice % ROWS;

    if (ROW < UPPER_ROWS) begin : direct
      assign dispatch_credit[slice] = slice_credit[slice];
    end else begin : staged
      always_ff @(posedge clk) begin
        if (!row_rst_n[ROW]) begin
          dispatch_credit[slice] <= 1'b0;
        end else begin
          dispatch_credit[slice] <= slice_credit[slice];
        end
      end
    end
  end

endmodule
