// Reassembly slice of FLOWS flows behind registered ports.
module tre_slice (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        dsp_valid,
  input  logic [76:0] dsp_data,
  output logic        dsp_credit,
  output logic        egr_valid,
  output logic [79:0] egr_data,
  input  logic        egr_credit,
  output logic        rls_valid,
  output logic [16:0] rls_handle,
  input  logic        rls_credit,
  input  logic [15:0] age_time,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  import tre_pkg::*;

  // PORT REGISTERS
  logic        reset_n;
  logic        dsp_valid_q;
  logic [76:0] dsp_data_q;
  logic        egr_credit_q;
  logic        rls_credit_q;
  logic [15:0] age_time_q;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    dsp_data_q <= dsp_data;
    age_time_q <= age_time;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      dsp_valid_q <= 1'b0;
      egr_credit_q <= 1'b0;
      rls_credit_q <= 1'b0;
    end else begin
      dsp_valid_q <= dsp_valid;
      egr_credit_q <= egr_credit;
      rls_credit_q <= rls_credit;
    end
  end

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // INPUT FIFO
  logic        fifo_valid;
  logic [76:0] fifo_data;
  logic        fifo_take;
  logic        fifo_commit;
  logic        fifo_rewind;
  logic        init_done;

  tre_input_fifo #(
    .WIDTH(DSP_BITS),
    .DEPTH(INPUT_FIFO_DEPTH)
  ) u_input_fifo (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .push           (dsp_valid_q),
    .push_data      (dsp_data_q),
    .candidate_valid(fifo_valid),
    .candidate_data (fifo_data),
    .take           (fifo_take),
    .commit         (fifo_commit),
    .rewind         (fifo_rewind),
    .init_done      (init_done),
    .credit         (dsp_credit)
  );

  // HEAP ENGINE
  logic             issue_slot;
  logic [FLOWS-1:0] flow_busy;
  logic             op_valid;
  logic             op_pop;
  logic [5:0]       op_flow;
  logic [63:0]      op_node;
  logic             pop_done;
  logic [5:0]       pop_flow;
  logic [63:0]      pop_removed;
  logic             pop_root_valid;
  logic [63:0]      pop_root;

  tre_heap_engine #(
    .FLOWS(FLOWS)
  ) u_heap_engine (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .issue_slot    (issue_slot),
    .flow_busy     (flow_busy),
    .op_valid      (op_valid),
    .op_pop        (op_pop),
    .op_flow       (op_flow),
    .op_node       (op_node),
    .pop_done      (pop_done),
    .pop_flow      (pop_flow),
    .pop_removed   (pop_removed),
    .pop_root_valid(pop_root_valid),
    .pop_root      (pop_root)
  );

  // HEAD MATCH
  logic        commit_valid;
  logic [5:0]  commit_flow;
  logic [21:0] commit_seq;
  logic [13:0] commit_length;
  logic [16:0] commit_handle;
  logic [5:0]  commit_flags;
  logic [21:0] commit_end;
  logic        commit_root_valid;
  logic [21:0] commit_root_seq;
  logic        commit_due_at_end;
  logic        commit_take;

  tre_head_match #(
    .DEPTH(4)
  ) u_head_match (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .pop_done         (pop_done),
    .pop_flow         (pop_flow),
    .pop_removed      (pop_removed),
    .pop_root_valid   (pop_root_valid),
    .pop_root         (pop_root),
    .commit_valid     (commit_valid),
    .commit_flow      (commit_flow),
    .commit_seq       (commit_seq),
    .commit_length    (commit_length),
    .commit_handle    (commit_handle),
    .commit_flags     (commit_flags),
    .commit_end       (commit_end),
    .commit_root_valid(commit_root_valid),
    .commit_root_seq  (commit_root_seq),
    .commit_due_at_end(commit_due_at_end),
    .commit_take      (commit_take)
  );

  // ISSUE QUEUE
  logic        issue_push;
  logic        issue_pop;
  logic [5:0]  issue_flow;
  logic [63:0] issue_node;
  logic [3:0]  issue_level;
  logic [2:0]  pops_outstanding;
  logic        insert_issued;

  tre_issue_queue #(
    .FLOWS    (FLOWS),
    .DEPTH    (8),
    .POP_SLOTS(4)
  ) u_issue_queue (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (issue_push),
    .push_pop        (issue_pop),
    .push_flow       (issue_flow),
    .push_node       (issue_node),
    .level           (issue_level),
    .pops_outstanding(pops_outstanding),
    .commit_valid    (commit_valid),
    .commit_take     (commit_take),
    .issue_slot      (issue_slot),
    .flow_busy       (flow_busy),
    .op_valid        (op_valid),
    .op_pop          (op_pop),
    .op_flow         (op_flow),
    .op_node         (op_node),
    .insert_issued   (insert_issued)
  );

  // PER-FLOW REGISTERS
  logic        flow_write_enable;
  logic [5:0]  flow_write_flow;
  logic        flow_write_min_valid;
  logic [21:0] flow_write_min_seq;
  logic [5:0]  flow_write_stamp_count;
  logic [15:0] flow_write_age_stamp;
  logic        flow_write_armed;
  logic [5:0]  flow_check_flow;
  logic        flow_check_min_valid;
  logic [21:0] flow_check_min_seq;
  logic [5:0]  flow_check_stamp_count;
  logic [5:0]  scan_flow;
  logic [15:0] scan_age_stamp;
  logic        scan_armed;

  tre_flow_registers #(
    .FLOWS(FLOWS)
  ) u_flow_registers (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .write_enable     (flow_write_enable),
    .write_flow       (flow_write_flow),
    .write_min_valid  (flow_write_min_valid),
    .write_min_seq    (flow_write_min_seq),
    .write_stamp_count(flow_write_stamp_count),
    .write_age_stamp  (flow_write_age_stamp),
    .write_armed      (flow_write_armed),
    .check_flow       (flow_check_flow),
    .check_min_valid  (flow_check_min_valid),
    .check_min_seq    (flow_check_min_seq),
    .check_stamp_count(flow_check_stamp_count),
    .scan_flow        (scan_flow),
    .scan_age_stamp   (scan_age_stamp),
    .scan_armed       (scan_armed)
  );

  // AGING SCANNER
  logic [15:0] timeout;
  logic [20:0] window;
  logic        expiry_valid;
  logic [5:0]  expiry_flow;
  logic        expiry_grant;

  tre_aging_scanner #(
    .FLOWS(FLOWS)
  ) u_aging_scanner (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .age_time      (age_time_q),
    .timeout       (timeout),
    .scan_flow     (scan_flow),
    .scan_age_stamp(scan_age_stamp),
    .scan_armed    (scan_armed),
    .request_valid (expiry_valid),
    .request_flow  (expiry_flow),
    .grant         (expiry_grant)
  );

  // CONFIGURATION
  logic        config_write_enable;
  logic [13:0] config_write_address;
  logic [20:0] config_write_data;
  logic        count_old;
  logic        count_full;
  logic        count_window;
  logic        count_closed;
  logic [13:0] config_read_address;
  logic [31:0] config_read_data;

  tre_slice_config u_config (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .write_enable (config_write_enable),
    .write_address(config_write_address),
    .write_data   (config_write_data),
    .count_old    (count_old),
    .count_full   (count_full),
    .count_window (count_window),
    .count_closed (count_closed),
    .read_address (config_read_address),
    .read_data    (config_read_data),
    .timeout      (timeout),
    .window       (window)
  );

  // CONTEXT PIPELINE
  logic [4:0]  egress_level;
  logic [3:0]  release_level;
  logic        egress_push;
  logic [79:0] egress_word;
  logic        release_push;
  logic [16:0] release_handle;

  tre_context_pipeline #(
    .FLOWS(FLOWS)
  ) u_context_pipeline (
    .clk                   (clk_core),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .age_time              (age_time_q),
    .fifo_valid            (fifo_valid),
    .fifo_data             (fifo_data),
    .fifo_take             (fifo_take),
    .fifo_commit           (fifo_commit),
    .fifo_rewind           (fifo_rewind),
    .init_done             (init_done),
    .commit_valid          (commit_valid),
    .commit_flow           (commit_flow),
    .commit_seq            (commit_seq),
    .commit_length         (commit_length),
    .commit_handle         (commit_handle),
    .commit_flags          (commit_flags),
    .commit_end            (commit_end),
    .commit_root_valid     (commit_root_valid),
    .commit_root_seq       (commit_root_seq),
    .commit_due_at_end     (commit_due_at_end),
    .commit_take           (commit_take),
    .expiry_valid          (expiry_valid),
    .expiry_flow           (expiry_flow),
    .expiry_grant          (expiry_grant),
    .flow_write_enable     (flow_write_enable),
    .flow_write_flow       (flow_write_flow),
    .flow_write_min_valid  (flow_write_min_valid),
    .flow_write_min_seq    (flow_write_min_seq),
    .flow_write_stamp_count(flow_write_stamp_count),
    .flow_write_age_stamp  (flow_write_age_stamp),
    .flow_write_armed      (flow_write_armed),
    .flow_check_flow       (flow_check_flow),
    .flow_check_min_valid  (flow_check_min_valid),
    .flow_check_min_seq    (flow_check_min_seq),
    .flow_check_stamp_count(flow_check_stamp_count),
    .config_write_enable   (config_write_enable),
    .config_write_address  (config_write_address),
    .config_write_data     (config_write_data),
    .count_old             (count_old),
    .count_full            (count_full),
    .count_window          (count_window),
    .count_closed          (count_closed),
    .config_read_address   (config_read_address),
    .config_read_data      (config_read_data),
    .timeout               (timeout),
    .window                (window),
    .egress_level          (egress_level),
    .release_level         (release_level),
    .issue_level           (issue_level),
    .pops_outstanding      (pops_outstanding),
    .insert_issued         (insert_issued),
    .egress_push           (egress_push),
    .egress_word           (egress_word),
    .release_push          (release_push),
    .release_handle        (release_handle),
    .issue_push            (issue_push),
    .issue_pop             (issue_pop),
    .issue_flow            (issue_flow),
    .issue_node            (issue_node)
  );

  // EGRESS AND RELEASE QUEUES
  tre_credit_queue #(
    .WIDTH  (WORD_BITS),
    .DEPTH  (EGRESS_QUEUE_DEPTH),
    .CREDITS(SLICE_EGRESS_CREDITS)
  ) u_egress_queue (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push        (egress_push),
    .push_data   (egress_word),
    .level       (egress_level),
    .credit_pulse(egr_credit_q),
    .out_valid   (egr_valid),
    .out_data    (egr_data)
  );

  tre_credit_queue #(
    .WIDTH  (HANDLE_BITS),
    .DEPTH  (RELEASE_QUEUE_DEPTH),
    .CREDITS(SLICE_RELEASE_CREDITS)
  ) u_release_queue (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push        (release_push),
    .push_data   (release_handle),
    .level       (release_level),
    .credit_pulse(rls_credit_q),
    .out_valid   (rls_valid),
    .out_data    (rls_handle)
  );

endmodule
