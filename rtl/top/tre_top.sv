// Engine top with dispatch, spine, merges, configuration, timebase and the eight slices.
module tre_top
  import tre_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ref,
  input  logic                   rst_core_n,
  input  logic                   rst_ref_n,
  input  logic                   in_valid,
  input  logic [WORD_BITS-1:0]   in_data,
  output logic                   in_ready,
  output logic                   out_valid,
  output logic [WORD_BITS-1:0]   out_data,
  input  logic                   out_credit,
  output logic                   rel_valid,
  output logic [HANDLE_BITS-1:0] rel_handle,
  input  logic                   scan_en,
  // Chain 4 has no flop until the flow stitches the top's own registers.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]             scan_out
);

  localparam int ROWS = SLICES / 2;
  localparam int SKID_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 2;
  localparam int UPPER_DEPTH = 4;  // row credit loop without a spine stage
  localparam int LOWER_DEPTH = 6;  // two spine stages added to the loop

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic ref_rst_n;

  tre_reset_sync u_core_reset (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (core_rst_n)
  );

  tre_reset_sync u_ref_reset (
    .clk        (clk_ref),
    .async_rst_n(rst_ref_n),
    .sync_rst_n (ref_rst_n)
  );

  // DISPATCH
  logic [SLICES-1:0]    dispatch_credit;
  logic                 response_pop;
  logic [SLICES-1:0]    dispatch_valid;
  logic                 dispatch_top;
  logic [WORD_BITS-1:0] dispatch_word;

  tre_dispatch #(
    .SKID_DEPTH    (SKID_DEPTH),
    .RESPONSE_DEPTH(RESPONSE_DEPTH)
  ) u_dispatch (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .slice_credit   (dispatch_credit),
    .response_credit(response_pop),
    .dispatch_valid (dispatch_valid),
    .dispatch_top   (dispatch_top),
    .dispatch_word  (dispatch_word)
  );

  // CONFIGURATION
  logic [AGE_BITS-1:0]  age_time;
  logic [AGE_BITS-1:0]  prescale;
  logic                 response_valid;
  logic [WORD_BITS-1:0] response_word;

  tre_config #(
    .RESPONSE_DEPTH(RESPONSE_DEPTH)
  ) u_config (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .access_valid  (dispatch_top),
    .access_kind   (dispatch_word[KIND_MSB:KIND_LSB]),
    .access_slot   (dispatch_word[SLICE_MSB:FLOW_LSB]),
    .access_address(dispatch_word[LENGTH_MSB:LENGTH_LSB]),
    .access_data   (dispatch_word[SEQ_LSB +: AGE_BITS]),
    .access_tag    (dispatch_word[HANDLE_MSB:HANDLE_LSB]),
    .age_time      (age_time),
    .prescale      (prescale),
    .response_valid(response_valid),
    .response_word (response_word),
    .response_pop  (response_pop)
  );

  // TIMEBASE
  tre_timebase u_timebase (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .clk_ref   (clk_ref),
    .ref_rst_n (ref_rst_n),
    .prescale  (prescale),
    .age_time  (age_time)
  );

  // SPINE DOWN
  logic [ROWS-1:0]                    north_egress_credit;
  logic [ROWS-1:0]                    north_release_credit;
  logic [ROWS-1:0]                    row_rst_n;
  logic [ROWS-1:0]                    row_egress_credit;
  logic [ROWS-1:0]                    row_release_credit;
  logic [SLICES-1:0]                  slice_rst_n;
  logic [SLICES-1:0]                  slice_dispatch_valid;
  logic [SLICES-1:0][DSP_BITS-1:0]    slice_dispatch_data;
  logic [SLICES-1:0][AGE_BITS-1:0]    slice_age_time;

  // The slice field is dropped from the broadcast, since every slice has its own valid.
  logic [DSP_BITS-1:0] dispatch_data;

  assign dispatch_data = {dispatch_word[KIND_MSB:KIND_LSB], dispatch_word[FLOW_MSB:0]};

  tre_spine_down #(
    .ROWS(ROWS)
  ) u_spine_down (
    .clk               (clk_core),
    .core_rst_n        (core_rst_n),
    .dispatch_valid    (dispatch_valid),
    .dispatch_data     (dispatch_data),
    .age_time          (age_time),
    .egress_credit     (north_egress_credit),
    .release_credit    (north_release_credit),
    .row_rst_n         (row_rst_n),
    .row_egress_credit (row_egress_credit),
    .row_release_credit(row_release_credit),
    .slice_rst_n       (slice_rst_n),
    .slice_valid       (slice_dispatch_valid),
    .slice_data        (slice_dispatch_data),
    .slice_age_time    (slice_age_time)
  );

  // SLICES
  logic [SLICES-1:0]                  slice_dispatch_credit;
  logic [SLICES-1:0]                  slice_egress_valid;
  logic [SLICES-1:0][WORD_BITS-1:0]   slice_egress_data;
  logic [SLICES-1:0]                  slice_egress_credit;
  logic [SLICES-1:0]                  slice_release_valid;
  logic [SLICES-1:0][HANDLE_BITS-1:0] slice_release_handle;
  logic [SLICES-1:0]                  slice_release_credit;
  logic [SLICES:0][3:0]               scan_link;

  assign scan_link[0] = scan_in[3:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    tre_slice u_slice (
      .clk_core  (clk_core),
      .rst_n     (slice_rst_n[slice]),
      .dsp_valid (slice_dispatch_valid[slice]),
      .dsp_data  (slice_dispatch_data[slice]),
      .dsp_credit(slice_dispatch_credit[slice]),
      .egr_valid (slice_egress_valid[slice]),
      .egr_data  (slice_egress_data[slice]),
      .egr_credit(slice_egress_credit[slice]),
      .rls_valid (slice_release_valid[slice]),
      .rls_handle(slice_release_handle[slice]),
      .rls_credit(slice_release_credit[slice]),
      .age_time  (slice_age_time[slice]),
      .scan_en   (scan_en),
      .scan_in   (scan_link[slice]),
      .scan_out  (scan_link[slice+1])
    );
  end

  // SCAN
  assign scan_out[3:0] = scan_link[SLICES];
  assign scan_out[4] = 1'b0;

  // ROW MERGES
  logic [ROWS-1:0]                  row_egress_valid;
  logic [ROWS-1:0][WORD_BITS-1:0]   row_egress_word;
  logic [ROWS-1:0]                  row_release_valid;
  logic [ROWS-1:0][HANDLE_BITS-1:0] row_release_handle;

  for (genvar row = 0; row < ROWS; row++) begin : rows
    localparam int WEST = row;
    localparam int EAST = row + ROWS;

    logic [1:0] egress_credit;
    logic [1:0] release_credit;

    tre_row_merge #(
      .ROW        (row),
      .NORTH_DEPTH((row < ROWS / 2) ? UPPER_DEPTH : LOWER_DEPTH)
    ) u_row_merge (
      .clk                 (clk_core),
      .rst_n               (row_rst_n[row]),
      .scan_en             (scan_en),
      .slice_egress_valid  ({slice_egress_valid[EAST], slice_egress_valid[WEST]}),
      .slice_egress_data   ({slice_egress_data[EAST], slice_egress_data[WEST]}),
      .slice_release_valid ({slice_release_valid[EAST], slice_release_valid[WEST]}),
      .slice_release_handle({slice_release_handle[EAST], slice_release_handle[WEST]}),
      .slice_egress_credit (egress_credit),
      .slice_release_credit(release_credit),
      .north_egress_credit (row_egress_credit[row]),
      .north_release_credit(row_release_credit[row]),
      .row_egress_valid    (row_egress_valid[row]),
      .row_egress_word     (row_egress_word[row]),
      .row_release_valid   (row_release_valid[row]),
      .row_release_handle  (row_release_handle[row])
    );

    assign slice_egress_credit[WEST] = egress_credit[0];
    assign slice_egress_credit[EAST] = egress_credit[1];
    assign slice_release_credit[WEST] = release_credit[0];
    assign slice_release_credit[EAST] = release_credit[1];
  end

  // SPINE UP
  logic [ROWS-1:0]                  north_egress_valid;
  logic [ROWS-1:0][WORD_BITS-1:0]   north_egress_word;
  logic [ROWS-1:0]                  north_release_valid;
  logic [ROWS-1:0][HANDLE_BITS-1:0] north_release_handle;

  tre_spine_up #(
    .ROWS(ROWS)
  ) u_spine_up (
    .clk                 (clk_core),
    .row_rst_n           (row_rst_n),
    .row_egress_valid    (row_egress_valid),
    .row_egress_word     (row_egress_word),
    .row_release_valid   (row_release_valid),
    .row_release_handle  (row_release_handle),
    .slice_credit        (slice_dispatch_credit),
    .north_egress_valid  (north_egress_valid),
    .north_egress_word   (north_egress_word),
    .north_release_valid (north_release_valid),
    .north_release_handle(north_release_handle),
    .dispatch_credit     (dispatch_credit)
  );

  // NORTH MERGE
  tre_north_merge #(
    .ROWS       (ROWS),
    .UPPER_DEPTH(UPPER_DEPTH),
    .LOWER_DEPTH(LOWER_DEPTH)
  ) u_north_merge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .row_egress_valid  (north_egress_valid),
    .row_egress_word   (north_egress_word),
    .row_release_valid (north_release_valid),
    .row_release_handle(north_release_handle),
    .row_egress_credit (north_egress_credit),
    .row_release_credit(north_release_credit),
    .response_valid    (response_valid),
    .response_word     (response_word),
    .response_pop      (response_pop),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_credit        (out_credit),
    .rel_valid         (rel_valid),
    .rel_handle        (rel_handle)
  );

endmodule
