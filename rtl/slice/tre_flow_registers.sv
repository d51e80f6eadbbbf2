// Per-flow minimum key, insert stamp counter and aging shadow, one clock gate per flow.
module tre_flow_registers #(
  parameter int FLOWS = 64
) (
  input  logic        clk,
  input  logic        scan_en,
  // write port, from the write stage or the context init
  input  logic        write_enable,
  input  logic [5:0]  write_flow,
  input  logic        write_min_valid,
  input  logic [21:0] write_min_seq,
  input  logic [5:0]  write_stamp_count,
  input  logic [15:0] write_age_stamp,
  input  logic        write_armed,
  // read port of the check stage
  input  logic [5:0]  check_flow,
  output logic        check_min_valid,
  output logic [21:0] check_min_seq,
  output logic [5:0]  check_stamp_count,
  // read port of the aging scanner
  input  logic [5:0]  scan_flow,
  output logic [15:0] scan_age_stamp,
  output logic        scan_armed
);

  logic        min_valid   [FLOWS];
  logic [21:0] min_seq     [FLOWS];
  logic [5:0]  stamp_count [FLOWS];
  logic [15:0] age_stamp   [FLOWS];
  logic        armed       [FLOWS];

  // READ PORTS
  always_comb begin
    check_min_valid = 1'b0;
    check_min_seq = '0;
    check_stamp_count = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (check_flow == 6'(flow)) begin
        check_min_valid = min_valid[flow];
        check_min_seq = min_seq[flow];
        check_stamp_count = stamp_count[flow];
      end
    end
  end

  always_comb begin
    scan_age_stamp = '0;
    scan_armed = 1'b0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (scan_flow == 6'(flow)) begin
        scan_age_stamp = age_stamp[flow];
        scan_armed = armed[flow];
      end
    end
  end

  // STORAGE
  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    logic flow_clk;
    logic flow_write;

    assign flow_write = write_enable && (write_flow == 6'(flow));

    tre_clock_gate u_gate (
      .clk      (clk),
      .enable   (flow_write),
      .scan_en  (scan_en),
      .gated_clk(flow_clk)
    );

    logic        stored_min_valid;
    logic [21:0] stored_min_seq;
    logic [5:0]  stored_stamp_count;
    logic [15:0] stored_age_stamp;
    logic        stored_armed;

    always_ff @(posedge flow_clk) begin
      stored_min_valid <= write_min_valid;
      stored_min_seq <= write_min_seq;
      stored_stamp_count <= write_stamp_count;
      stored_age_stamp <= write_age_stamp;
      stored_armed <= write_armed;
    end

    assign min_valid[flow] = stored_min_valid;
    assign min_seq[flow] = stored_min_seq;
    assign stamp_count[flow] = stored_stamp_count;
    assign age_stamp[flow] = stored_age_stamp;
    assign armed[flow] = stored_armed;
  end

endmodule
