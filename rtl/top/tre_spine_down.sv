// Southbound spine: reset pipeline, descriptor broadcast, age time and row credits.
module tre_spine_down
  import tre_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic [SLICES-1:0]                  dispatch_valid,
  input  logic [DSP_BITS-1:0]                dispatch_data,     // descriptor without its slice field
  input  logic [AGE_BITS-1:0]                age_time,
  input  logic [ROWS-1:0]                    egress_credit,      // from the north merge
  input  logic [ROWS-1:0]                    release_credit,
  output logic [ROWS-1:0]                    row_rst_n,
  output logic [ROWS-1:0]                    row_egress_credit,
  output logic [ROWS-1:0]                    row_release_credit,
  output logic [SLICES-1:0]                  slice_rst_n,
  output logic [SLICES-1:0]                  slice_valid,
  output logic [SLICES-1:0][DSP_BITS-1:0]    slice_data,
  output logic [SLICES-1:0][AGE_BITS-1:0]    slice_age_time
);

  localparam int UPPER_ROWS = ROWS / 2;

  // RESET PIPELINE
  logic upper_rst_n;
  logic lower_rst_n;

  always_ff @(posedge clk) begin
    upper_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    lower_rst_n <= upper_rst_n;
  end

  // STAGE AFTER THE SECOND ROW
  logic [SLICES-1:0]   lower_valid;
  logic [DSP_BITS-1:0] lower_data;
  logic [AGE_BITS-1:0] lower_age_time;
  logic [ROWS-1:0]     lower_egress_credit;
  logic [ROWS-1:0]     lower_release_credit;

  always_ff @(posedge clk) begin
    if (!lower_rst_n) begin
      lower_valid <= '0;
      lower_egress_credit <= '0;
      lower_release_credit <= '0;
    end else begin
      lower_valid <= dispatch_valid;
      lower_egress_credit <= egress_credit;
      lower_release_credit <= release_credit;
    end
  end

  always_ff @(posedge clk) begin
    lower_data <= dispatch_data;
    lower_age_time <= age_time;
  end

  // ROW MERGE SIDE
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (row < UPPER_ROWS) begin
        row_rst_n[row] = upper_rst_n;
        row_egress_credit[row] = egress_credit[row];
        row_release_credit[row] = release_credit[row];
      end else begin
        row_rst_n[row] = lower_rst_n;
        row_egress_credit[row] = lower_egress_credit[row];
        row_release_credit[row] = lower_release_credit[row];
      end
    end
  end

  // SLICE PIN REGISTERS
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_port
    localparam bit UPPER = (slice % ROWS) < UPPER_ROWS;

    logic local_rst_n;

    assign local_rst_n = UPPER ? upper_rst_n : lower_rst_n;

    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= local_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        slice_valid[slice] <= 1'b0;
      end else begin
        slice_valid[slice] <= UPPER ? dispatch_valid[slice] : lower_valid[slice];
      end
    end

    always_ff @(posedge clk) begin
      slice_data[slice] <= UPPER ? dispatch_data : lower_data;
      slice_age_time[slice] <= UPPER ? age_time : lower_age_time;
    end
  end

endmodule
