`timescale 1ns / 1ps

module tre_tb;

  // STIMULUS OPCODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DESC = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_CREDIT = 8'h04;
  localparam logic [7:0] OP_RESET_CORE = 8'h05;
  localparam logic [7:0] OP_RESET_REF = 8'h06;
  localparam logic [7:0] OP_RESET_BOTH = 8'h07;
  localparam logic [7:0] OP_WAIT_REF = 8'h08;
  localparam logic [7:0] OP_AGE_CHECK = 8'h09;
  localparam logic [7:0] OP_NOTE = 8'h0B;
  localparam logic [7:0] OP_HOLD = 8'h0C;

  // LIMITS
  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int QUEUES = 521;
  localparam int TOP_READ_QUEUE = 520;
  localparam int OUTPUT_CREDITS = 16;
  localparam int INIT_CYCLES = 100;
  localparam int ACCEPT_TIMEOUT = 20000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int RESET_ACT_CYCLES = 3;
  localparam int MAX_ERRORS = 8;
  localparam int LATENCY_BOUND = 16;
  localparam real REF_PERIOD_NS = 6.4;

  // CLOCKS AND RESETS
  real period_ns = 1.0666;
  real drive_delay_ns = 0.1;
  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ref_n = 1'b0;

  // PORTS
  logic in_valid = 1'b0;
  logic [79:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [79:0] out_data;
  logic out_credit = 1'b0;
  logic rel_valid;
  logic [16:0] rel_handle;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  string test_name = "";
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] expected [EXPECTED_DEPTH];
  int expected_pointer = 0;
  int epoch = 0;
  int errors = 0;
  longint cycle = 0;
  logic finished = 1'b0;

  // EXPECTED RESULTS
  // Each output queue is a list threaded through the expected entries, so that no dynamic queue is needed.
  int queue_head [QUEUES];
  int queue_tail [QUEUES];
  int queue_next [EXPECTED_DEPTH];
  int epoch_first = 0;
  logic [1:0] release_state [131072];  // 0 none, 1 expected, 2 seen
  int outstanding = 0;
  logic [31:0] read_data [65536];
  logic read_seen [65536];
  logic probe_pending [131072];
  longint probe_cycle [131072];
  int probes_seen = 0;
  longint latency_max = 0;

  // RESET TRACKING
  logic core_reset_acted = 1'b0;
  int core_reset_cycles = 0;
  int ready_wait = -1;
  int ready_wait_max = 0;
  logic ref_busy = 1'b0;
  longint ref_edges = 0;

  // CREDITS
  int credit_mode = 0;
  int credit_every = 0;
  int withhold_left = 0;
  int withhold_outs = 0;
  int withhold_expected = 32'hFFFF;
  int credit_owed = 0;
  longint credit_sampled = 0;
  longint outs_counted = 0;
  int slow_count = 0;

  // DRIVER HANDSHAKE
  logic [7:0] offer_attrs = '0;
  int offer_heap_ops = 0;
  logic offer_open = 1'b0;
  longint marked_cycle = 0;

  // FIGURE WINDOWS
  localparam int FIG_HEAP_OPS = 2;
  string figure_names [3] = '{"descriptors_per_cycle", "slice_inorder_per_cycle", "heap_ops_per_cycle"};
  real figure_bounds [3] = '{1.0, 1.0, 0.5};
  logic window_active [3] = '{1'b0, 1'b0, 1'b0};
  longint window_start [3] = '{0, 0, 0};
  longint window_accepts [3] = '{0, 0, 0};
  longint window_ops [3] = '{0, 0, 0};
  int window_count [3] = '{0, 0, 0};
  real window_worst [3] = '{0.0, 0.0, 0.0};  // lowest rate over the closed windows

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns * 0.1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #(REF_PERIOD_NS / 2.0) clk_ref = ~clk_ref;
  end

  always @(posedge clk_ref) begin
    if (rst_ref_n) begin
      ref_edges <= ref_edges + 1;
    end else begin
      ref_edges <= 0;
    end
  end

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string describe(input logic [79:0] word);
    case (word[79:78])
      2'd0: return $sformatf("segment slice %0d flow %0d seq %08h length %0d handle %05h flags %02h", word[77:75],
                             word[74:69], word[68:37], word[36:23], word[22:6], word[5:0]);
      2'd1: return $sformatf("gap slice %0d flow %0d from %08h to %08h", word[77:75], word[74:69], word[68:37],
                             word[36:5]);
      2'd2: return $sformatf("read response slice %0d flow %0d data %08h address %04h tag %05h", word[77:75],
                             word[74:69], word[68:37], word[36:23], word[22:6]);
      default: return $sformatf("reserved kind %020h", word);
    endcase
  endfunction

  // EPOCH LOADING
  task automatic load_epoch();
    logic [127:0] entry;
    int key;
    epoch_first = expected_pointer;
    forever begin
      entry = expected[expected_pointer];
      if (entry[127:124] == 4'd0 || int'(entry[119:104]) != epoch) begin
        break;
      end
      if (entry[127:124] == 4'd1) begin
        key = int'(entry[103:88]);
        queue_next[expected_pointer] = -1;
        if (queue_head[key] < 0) begin
          queue_head[key] = expected_pointer;
        end else begin
          queue_next[queue_tail[key]] = expected_pointer;
        end
        queue_tail[key] = expected_pointer;
      end else begin
        release_state[entry[16:0]] = 2'd1;
      end
      outstanding++;
      expected_pointer++;
    end
  endtask

  task automatic drop_epoch();
    for (int key = 0; key < QUEUES; key++) begin
      queue_head[key] = -1;
      queue_tail[key] = -1;
    end
    for (int index = epoch_first; index < expected_pointer; index++) begin
      if (expected[index][127:124] == 4'd2 && release_state[expected[index][16:0]] == 2'd1) begin
        release_state[expected[index][16:0]] = 2'd0;
      end
    end
    outstanding = 0;
  endtask

  function automatic void report_missing();
    int shown = 0;
    for (int key = 0; key < QUEUES && shown < 4; key++) begin
      if (queue_head[key] >= 0) begin
        fail($sformatf("still expected in queue %0d: %s", key, describe(expected[queue_head[key]][79:0])));
        shown++;
      end
    end
    for (int index = epoch_first; index < expected_pointer && shown < 6; index++) begin
      if (expected[index][127:124] == 4'd2 && release_state[expected[index][16:0]] == 2'd1) begin
        fail($sformatf("release of handle %05h never seen", expected[index][16:0]));
        shown++;
      end
    end
  endfunction

  // MONITOR
  // Every port is sampled at the falling edge, so a value seen here is the one that the next rising edge takes.
  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      core_reset_cycles++;
      ready_wait = -1;
      if (core_reset_cycles == RESET_ACT_CYCLES) begin
        core_reset_acted = 1'b1;
        drop_epoch();
        credit_owed = 0;
        credit_sampled = 0;
        outs_counted = 0;
      end
      if (core_reset_cycles >= RESET_ACT_CYCLES) begin
        if (in_ready !== 1'b0) fail("in_ready not low during core reset");
        if (out_valid !== 1'b0) fail("out_valid during core reset");
        if (rel_valid !== 1'b0) fail("rel_valid during core reset");
      end
    end else if (core_reset_acted) begin
      if (core_reset_cycles != 0) begin
        core_reset_cycles = 0;
        ready_wait = 0;
        if (in_ready !== 1'b0) fail("in_ready high in the first cycle after core reset");
      end
      if ($isunknown({in_ready, out_valid, rel_valid})) begin
        fail("unknown value on in_ready, out_valid or rel_valid after reset");
      end
      if (ready_wait >= 0) begin
        if (in_ready === 1'b1) begin
          if (ready_wait > ready_wait_max) ready_wait_max = ready_wait;
          ready_wait = -1;
        end else begin
          ready_wait++;
          if (ready_wait > INIT_CYCLES) begin
            fail($sformatf("in_ready still low %0d cycles after core reset", INIT_CYCLES));
            ready_wait = -1;
          end
        end
      end
      if (in_valid && in_ready) accept();
      if (out_valid) check_output();
      if (rel_valid) check_release();
    end
  end

  function automatic void accept();
    logic [79:0] word = in_data;
    int figure = int'(offer_attrs[6:4]);
    if (!offer_open) fail($sformatf("descriptor taken twice: %s", describe(word)));
    offer_open = 1'b0;
    if (offer_attrs[0]) marked_cycle = cycle;
    if (offer_attrs[2]) begin
      window_active[figure] = 1'b1;
      window_start[figure] = cycle;
      window_accepts[figure] = 0;
      window_ops[figure] = 0;
    end
    for (int index = 0; index < 3; index++) begin
      if (window_active[index]) begin
        window_accepts[index]++;
        window_ops[index] += offer_heap_ops;
      end
    end
    if (offer_attrs[3] && window_active[figure]) begin
      window_active[figure] = 1'b0;
      close_window(figure);
    end
    if (offer_attrs[1]) begin
      probe_pending[word[22:6]] = 1'b1;
      probe_cycle[word[22:6]] = cycle;
    end
  endfunction

  function automatic void close_window(input int figure);
    longint cycles = cycle - window_start[figure] + 1;
    real rate = real'(figure == FIG_HEAP_OPS ? window_ops[figure] : window_accepts[figure]) / real'(cycles);
    $display("NOTE %s window %0d: %0.3f over %0d cycles", figure_names[figure], window_count[figure], rate, cycles);
    if (window_count[figure] == 0 || rate < window_worst[figure]) window_worst[figure] = rate;
    window_count[figure]++;
    if (rate < figure_bounds[figure]) begin
      fail($sformatf("%s window %0d is %0.3f, below its bound of %0.1f", figure_names[figure], window_count[figure] - 1,
                     rate, figure_bounds[figure]));
    end
  endfunction

  function automatic void check_output();
    logic [79:0] word = out_data;
    logic [83:0] head;
    logic [79:0] mask;
    int key;
    int entry;
    int flow_key;
    if ($isunknown(word)) begin
      fail("unknown bits in out_data while out_valid");
      return;
    end
    outs_counted++;
    if (outs_counted > OUTPUT_CREDITS + credit_sampled) begin
      fail($sformatf("out_valid number %0d with only %0d credits given", outs_counted, OUTPUT_CREDITS + credit_sampled));
    end
    if (withhold_left > 0) withhold_outs++;
    credit_owed++;
    case (word[79:78])
      2'd2: key = word[36] ? TOP_READ_QUEUE : 512 + int'(word[77:75]);
      2'd3: begin
        fail($sformatf("output of reserved kind: %020h", word));
        return;
      end
      default: key = int'({word[77:75], word[74:69]});
    endcase
    if (queue_head[key] < 0) begin
      fail($sformatf("unexpected output: %s", describe(word)));
      return;
    end
    entry = queue_head[key];
    head = {expected[entry][123:120], expected[entry][79:0]};
    queue_head[key] = queue_next[entry];
    if (queue_head[key] < 0) queue_tail[key] = -1;

    // A flow register read must not pass a word that its flow owed before the read
    flow_key = int'({word[77:75], word[74:69]});
    if (word[79:78] == 2'd2 && word[36:35] == 2'b01 && queue_head[flow_key] >= 0 && queue_head[flow_key] < entry) begin
      fail($sformatf("read response passed an earlier word of its flow: %s", describe(expected[queue_head[flow_key]][79:0])));
    end
    mask = head[81] ? ~(80'hFFFFFFFF << 37) : '1;
    if ((word & mask) !== (head[79:0] & mask)) begin
      fail($sformatf("output mismatch in queue %0d: got %s, expected %s", key, describe(word), describe(head[79:0])));
    end
    if (head[81]) begin
      read_data[word[21:6]] = word[68:37];
      read_seen[word[21:6]] = 1'b1;
    end
    if (word[79:78] == 2'd0 && probe_pending[word[22:6]]) begin
      probe_pending[word[22:6]] = 1'b0;
      probes_seen++;
      if (cycle - probe_cycle[word[22:6]] > latency_max) latency_max = cycle - probe_cycle[word[22:6]];
    end
    outstanding--;
  endfunction

  function automatic void check_release();
    logic [16:0] handle = rel_handle;
    if ($isunknown(handle)) begin
      fail("unknown bits in rel_handle while rel_valid");
      return;
    end
    case (release_state[handle])
      2'd1: begin
        release_state[handle] = 2'd2;
        outstanding--;
      end
      2'd2: fail($sformatf("handle %05h released twice", handle));
      default: fail($sformatf("unexpected release of handle %05h", handle));
    endcase
  endfunction

  // CREDIT RETURN
  always @(posedge clk_core) begin
    if (out_credit) credit_sampled++;
    #(drive_delay_ns);
    out_credit = 1'b0;
    if (!rst_core_n) begin
      credit_owed = 0;
    end else if (withhold_left > 0) begin
      withhold_left--;
      if (withhold_left == 0 && withhold_expected != 32'hFFFF && withhold_outs != withhold_expected) begin
        fail($sformatf("%0d words left while credit was withheld, %0d expected", withhold_outs, withhold_expected));
      end
    end else if (credit_owed > 0) begin
      if (credit_mode == 2) begin
        slow_count++;
        if (slow_count >= credit_every) begin
          slow_count = 0;
          out_credit = 1'b1;
          credit_owed--;
        end
      end else begin
        out_credit = 1'b1;
        credit_owed--;
      end
    end
  end

  // DRIVER
  task automatic step();
    @(posedge clk_core);
    #(drive_delay_ns);
  endtask

  task automatic offer(input logic [79:0] word, input logic [7:0] attrs, input int gap, input int heap_ops);
    logic taken;
    int waited = 0;
    if (gap > 0) begin
      in_valid = 1'b0;
      repeat (gap) step();
    end
    in_valid = 1'b1;
    in_data = word;
    offer_attrs = attrs;
    offer_heap_ops = heap_ops;
    offer_open = 1'b1;
    do begin
      @(negedge clk_core);
      taken = rst_core_n && core_reset_acted && in_ready === 1'b1;
      step();
      waited++;
      if (waited > ACCEPT_TIMEOUT) begin
        fail($sformatf("descriptor not taken within %0d cycles: %020h", ACCEPT_TIMEOUT, word));
        $finish;
      end
    end while (!taken);
    offer_attrs = '0;
  endtask

  task automatic sync(input int timeout);
    int waited = 0;
    in_valid = 1'b0;
    while (outstanding != 0) begin
      step();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("epoch %0d not complete after %0d cycles", epoch, timeout));
        report_missing();
        drop_epoch();
      end
    end
    repeat (4) step();
    epoch++;
    load_epoch();
  endtask

  task automatic align(input logic [31:0] code);
    if (code[7]) begin
      do @(posedge clk_ref); while (ref_edges[0] != code[0]);
      repeat (int'(code[15:8])) @(posedge clk_core);
      #(period_ns * 0.3);
    end else begin
      step();
    end
  endtask

  task automatic core_reset(input int cycles, input logic offer_during, input logic [79:0] next_word,
                            input logic [31:0] code);
    align(code);
    if (offer_during) begin
      in_valid = 1'b1;
      in_data = next_word;
    end else begin
      in_valid = 1'b0;
    end
    rst_core_n = 1'b0;
    out_credit = 1'b0;
    #(period_ns * cycles);
    rst_core_n = 1'b1;
    epoch++;
    load_epoch();
  endtask

  task automatic ref_reset(input int cycles, input logic [31:0] code);
    ref_busy = 1'b1;
    align(code);
    rst_ref_n = 1'b0;
    #(REF_PERIOD_NS * cycles);
    rst_ref_n = 1'b1;
    ref_busy = 1'b0;
  endtask

  task automatic both_reset(input int core_cycles, input int ref_cycles, input logic [31:0] code);
    align(code);
    in_valid = 1'b0;
    ref_busy = 1'b1;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    out_credit = 1'b0;
    fork
      begin
        #(period_ns * core_cycles);
        rst_core_n = 1'b1;
      end
      begin
        #(REF_PERIOD_NS * ref_cycles);
        rst_ref_n = 1'b1;
      end
    join
    ref_busy = 1'b0;
    step();
    epoch++;
    load_epoch();
  endtask

  task automatic age_check(input logic [31:0] tags, input logic [31:0] bounds);
    int waited = 0;
    logic [15:0] delta;
    while (!(read_seen[tags[15:0]] && read_seen[tags[31:16]])) begin
      step();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("age reads %0d and %0d never answered", tags[15:0], tags[31:16]));
        return;
      end
    end
    delta = read_data[tags[31:16]][15:0] - read_data[tags[15:0]][15:0];
    if (delta < bounds[15:0] || delta > bounds[31:16]) begin
      fail($sformatf("age_time moved by %0d between reads %0d and %0d, expected %0d to %0d", delta, tags[15:0],
                     tags[31:16], bounds[15:0], bounds[31:16]));
    end
  endtask

  // COMMANDS
  task automatic run_commands();
    logic [127:0] command;
    logic [7:0] opcode;
    logic [31:0] argument;
    logic [7:0] attrs;
    logic [79:0] payload;
    for (int pc = 0; pc < STIMULUS_DEPTH; pc++) begin
      command = stimulus[pc];
      opcode = command[127:120];
      argument = command[119:88];
      attrs = command[87:80];
      payload = command[79:0];
      if (opcode != OP_DESC) in_valid = 1'b0;
      case (opcode)
        OP_END: return;
        OP_DESC: offer(payload, attrs, int'(argument[23:0]), int'(argument[31:24]));
        OP_IDLE: begin
          in_valid = 1'b0;
          repeat (int'(argument)) step();
        end
        OP_SYNC: sync(int'(argument));
        OP_CREDIT: begin
          credit_mode = int'(argument);
          slow_count = 0;
          if (argument == 1) begin
            withhold_left = int'(payload[15:0]);
            withhold_outs = 0;
            withhold_expected = int'(payload[31:16]);
          end else begin
            withhold_left = 0;
            credit_every = int'(payload[15:0]);
          end
        end
        OP_RESET_CORE: begin
          withhold_left = 0;
          core_reset(int'(argument), attrs[0], stimulus[pc+1][79:0], payload[31:0]);
        end
        OP_RESET_REF: begin
          if (attrs[1]) begin
            in_valid = 1'b0;
            ref_reset(int'(argument), payload[31:0]);
            step();
          end else begin
            fork
              begin
                automatic int length = int'(argument);
                automatic logic [31:0] code = payload[31:0];
                ref_reset(length, code);
              end
            join_none
            #0;
          end
        end
        OP_RESET_BOTH: begin
          withhold_left = 0;
          both_reset(int'(argument), int'(payload[23:16]), {16'd0, payload[15:0]});
        end
        OP_WAIT_REF: begin
          while (ref_busy) begin
            @(posedge clk_core or posedge rst_ref_n);
          end
          step();
        end
        OP_AGE_CHECK: age_check(argument, payload[31:0]);
        OP_HOLD: begin
          in_valid = 1'b0;
          while (cycle < marked_cycle + longint'(argument)) step();
        end
        OP_NOTE: begin
          if (argument == 1) $display("NOTE absent-flow case skipped: FLOWS is 64, so no flow index is absent");
        end
        default: begin
          fail($sformatf("unknown command %02h at %0d", opcode, pc));
          return;
        end
      endcase
    end
    fail("stimulus has no end");
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_CYCLES * 1.0667);
    fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, WATCHDOG_CYCLES));
    $finish;
  end

  // FIGURES
  task automatic report_figures();
    for (int index = 0; index < 3; index++) begin
      if (window_active[index]) fail($sformatf("figure window %s never closed", figure_names[index]));
      if (window_count[index] != 0) begin
        $display("FIGURE %s %0.3f", figure_names[index], window_worst[index]);
      end else if (test_name == "workload") begin
        fail($sformatf("workload run measured no %s", figure_names[index]));
      end
    end
    if (probes_seen != 0) begin
      $display("FIGURE inorder_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_BOUND) fail($sformatf("inorder_latency_cycles is %0d, above its bound of %0d", latency_max, LATENCY_BOUND));
    end else if (test_name == "workload") begin
      fail("workload run measured no inorder_latency_cycles");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE longest wait for in_ready after core reset: %0d cycles", ready_wait_max);
  endtask

  // MAIN
  initial begin
    for (int index = 0; index < 131072; index++) begin
      release_state[index] = 2'd0;
      probe_pending[index] = 1'b0;
    end
    for (int index = 0; index < 65536; index++) begin
      read_seen[index] = 1'b0;
    end
    for (int key = 0; key < QUEUES; key++) begin
      queue_head[key] = -1;
      queue_tail[key] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    if (stimulus[0][127:120] == OP_END) begin
      $display("BENCH FAIL stimulus for %s is empty", test_name);
      $finish;
    end

    // Both resets from time zero, each past its minimum length
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    #(REF_PERIOD_NS * 5);
    rst_ref_n = 1'b1;
    #(period_ns * 4);
    rst_core_n = 1'b1;
    step();
    load_epoch();

    run_commands();
    in_valid = 1'b0;
    sync(4000);
    if (expected[expected_pointer][127:124] != 4'd0) begin
      fail($sformatf("expected results left unread from entry %0d", expected_pointer));
    end
    if (withhold_left != 0) fail("run ended while credit was withheld");
    report_figures();
    if (errors == 0) begin
      $display("%s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
