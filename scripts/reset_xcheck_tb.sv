`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 0.5333;
  localparam real REF_HALF_NS = 3.2;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REF_RESET_CYCLES = 4;
  localparam int READY_TIMEOUT = 200;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int SLICES = 8;

  logic        clk_core = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_ref_n = 1'bx;
  logic        in_valid = 1'b0;
  logic [79:0] in_data = '0;
  logic        out_credit = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [79:0] out_data;
  logic        rel_valid;
  logic [16:0] rel_handle;
  logic [4:0]  scan_out;

  tre_top dut (
    .clk_core  (clk_core),
    .clk_ref   (clk_ref),
    .rst_core_n(rst_core_n),
    .rst_ref_n (rst_ref_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_credit(out_credit),
    .rel_valid (rel_valid),
    .rel_handle(rel_handle),
    .scan_en   (1'b0),
    .scan_in   (5'b0),
    .scan_out  (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(REF_HALF_NS) clk_ref = ~clk_ref;

  // SLICE OUTPUTS
  logic [SLICES-1:0] dsp_credit;
  logic [SLICES-1:0] egr_valid;
  logic [SLICES-1:0] rls_valid;

  for (genvar slice = 0; slice < SLICES; slice++) begin : watch
    assign dsp_credit[slice] = dut.slices[slice].u_slice.dsp_credit;
    assign egr_valid[slice] = dut.slices[slice].u_slice.egr_valid;
    assign rls_valid[slice] = dut.slices[slice].u_slice.rls_valid;
  end

  // CHECKS
  int  errors = 0;
  int  core_edges_since_fall = -1;
  bit  core_released = 1'b0;
  int  delivered = 0;
  int  released = 0;

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= 10) begin
      $display("%0.1f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(posedge clk_core) begin
    if (core_edges_since_fall >= 0) begin
      core_edges_since_fall++;
    end
    if (core_edges_since_fall >= 2) begin
      if ($isunknown(in_ready)) report("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(rel_valid)) report("rel_valid", $sformatf("%b", rel_valid));
    end
    if (core_released) begin
      if ($isunknown(dsp_credit)) report("slice dsp_credit", $sformatf("%b", dsp_credit));
      if ($isunknown(egr_valid)) report("slice egr_valid", $sformatf("%b", egr_valid));
      if ($isunknown(rls_valid)) report("slice rls_valid", $sformatf("%b", rls_valid));
      delivered += (out_valid === 1'b1);
      released += (rel_valid === 1'b1);
    end
  end

  // RESETS AT THEIR MINIMUM LENGTH
  // Both resets start unknown, as at power-up, and fall together between clock edges.
  initial begin
    repeat (3) @(negedge clk_core);
    fork
      begin
        rst_core_n = 1'b0;
        core_edges_since_fall = 0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        rst_ref_n = 1'b0;
        repeat (REF_RESET_CYCLES) @(posedge clk_ref);
        @(negedge clk_ref);
        rst_ref_n = 1'b1;
      end
    join
  end

  // TRAFFIC
  // A configuration read and a segment to a closed flow for every slice, so that egress and release
  // both carry words, then a few output credits.
  function automatic logic [79:0] descriptor(input logic [1:0] kind, input int slice, input int field);
    logic [79:0] word;
    word = '0;
    word[79:78] = kind;
    word[77:75] = slice[2:0];
    word[74:69] = 6'd0;
    word[68:37] = 32'h1000 + field;
    word[36:23] = (kind == 2'd2) ? 14'h0000 : 14'd64;
    word[22:6] = 17'(field);
    return word;
  endfunction

  initial begin
    int waited;
    int sent;
    logic [79:0] queue [$];

    wait (core_released);
    waited = 0;
    while (in_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      $display("in_ready did not rise within %0d cycles of the core reset", READY_TIMEOUT);
      errors++;
    end else begin
      $display("in_ready rose %0d cycles after the core reset", waited);
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      queue.push_back(descriptor(2'd2, slice, slice));
      queue.push_back(descriptor(2'd0, slice, 100 + slice));
    end
    sent = 0;
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk_core);
      out_credit = (cycle % 4 == 0) && (cycle < 64);
      in_valid = (queue.size() > 0);
      in_data = in_valid ? queue[0] : '0;
      @(posedge clk_core);
      if (in_valid && in_ready === 1'b1) begin
        sent++;
        void'(queue.pop_front());
      end
    end

    $display("sent %0d descriptors, %0d output words, %0d releases", sent, delivered, released);
    $display("XCHECK DONE errors %0d", errors);
    $finish;
  end

endmodule
