`timescale 1ns / 100fs

module gate_idle_tb;

  localparam integer OPS_DEPTH = 32768;
  localparam integer BEATS_DEPTH = 16384;
  localparam integer QUEUE_DEPTH = 1024;
  localparam integer ERROR_LIMIT = 20;
  localparam integer FIXED_GATES = 18;
  localparam integer GATES_PER_LANE = 5;

  // enables forced by either reset, through both domains' synchronizers, are over by then
  localparam integer RESET_CLEAR_CYCLES = 64;

  // op codes of the case files
  localparam [7:0] OP_END = 8'h00;
  localparam [7:0] OP_HEADER = 8'h01;
  localparam [7:0] OP_BEAT = 8'h02;
  localparam [7:0] OP_COMMAND = 8'h03;
  localparam [7:0] OP_APB = 8'h04;
  localparam [7:0] OP_TIMEOUT = 8'h05;
  localparam [7:0] OP_WAIT_CHAN = 8'h10;
  localparam [7:0] OP_WAIT_SCHED = 8'h11;
  localparam [7:0] OP_WAIT_APB = 8'h12;
  localparam [7:0] OP_WAIT_IDLE = 8'h13;
  localparam [7:0] OP_WAIT_CLK = 8'h14;
  localparam [7:0] OP_WAIT_BEATS = 8'h16;
  localparam [7:0] OP_WAIT_INGEST = 8'h17;
  localparam [7:0] OP_SINK = 8'h30;
  localparam [7:0] OP_CHAN_STALL = 8'h31;
  localparam [7:0] OP_SCHED_STALL = 8'h32;
  localparam [7:0] OP_APB_GAP = 8'h33;
  localparam [7:0] OP_FIGURE = 8'h40;
  localparam [7:0] OP_SET_LIMIT = 8'h41;
  localparam [7:0] OP_QUIET = 8'h42;

  // sink modes
  localparam integer SINK_READY = 0;
  localparam integer SINK_RANDOM = 1;
  localparam integer SINK_HOLD = 2;
  localparam integer SINK_BURST = 3;

  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic chan_tvalid;
  logic chan_tready;
  logic [127:0] chan_tdata;
  logic [4:0] chan_tdest;
  logic chan_tlast;
  logic sched_valid;
  logic sched_ready;
  logic [63:0] sched_data;
  logic wgt_tvalid;
  logic wgt_tready;
  logic [127:0] wgt_tdata;
  logic [4:0] wgt_tdest;
  logic wgt_tlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  plumbline dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .chan_tvalid(chan_tvalid),
    .chan_tready(chan_tready),
    .chan_tdata(chan_tdata),
    .chan_tdest(chan_tdest),
    .chan_tlast(chan_tlast),
    .sched_valid(sched_valid),
    .sched_ready(sched_ready),
    .sched_data(sched_data),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tready(wgt_tready),
    .wgt_tdata(wgt_tdata),
    .wgt_tdest(wgt_tdest),
    .wgt_tlast(wgt_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [255:0] ops [0:OPS_DEPTH-1];
  logic [135:0] expected [0:BEATS_DEPTH-1];
  string run_name;
  integer pc;
  bit finished;
  bit stopped;

  // cycle state
  longint cycle;
  longint run_start;
  longint watchdog_cycle;
  longint op_deadline;
  bit op_waiting;
  integer op_limit;
  integer released_cycles;
  integer ready_run;
  longint idle_cycle;
  longint idle_stretches;
  longint idle_full_cycles;
  longint traffic_cycles;

  // channel driver
  integer chan_queue [0:QUEUE_DEPTH-1];
  integer chan_head;
  integer chan_tail;
  bit chan_presenting;
  integer chan_wait;
  integer chan_stall_chance;
  integer chan_stall_max;
  logic [31:0] chan_random;

  // command driver
  integer sched_queue [0:QUEUE_DEPTH-1];
  integer sched_head;
  integer sched_tail;
  bit sched_presenting;
  integer sched_wait;
  integer sched_delay_max;
  logic [31:0] sched_random;

  // weight sink
  integer sink_mode;
  integer sink_chance;
  integer sink_burst_max;
  integer sink_burst_left;
  bit sink_state;
  logic [31:0] sink_random;
  integer beat_index;
  integer armed;
  longint beats_total;

  // apb master
  integer apb_queue [0:QUEUE_DEPTH-1];
  integer apb_head;
  integer apb_tail;
  integer apb_state;
  integer apb_access_cycles;
  integer apb_gap;
  integer apb_gap_max;
  longint apb_total;
  logic [31:0] apb_random;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [7:0] op_code(input integer index);
    return ops[index][255:248];
  endfunction

  function automatic logic [31:0] op_a(input integer index);
    return ops[index][239:208];
  endfunction

  function automatic logic [31:0] op_b(input integer index);
    return ops[index][207:176];
  endfunction

  function automatic logic [31:0] op_c(input integer index);
    return ops[index][175:144];
  endfunction

  task automatic fail(input string message);
    gate_probes::errors = gate_probes::errors + 1;
    $display("ERROR %0.3f ns, cycle %0d, run %s: %s", $realtime, cycle, run_name, message);
  endtask

  // clocks
  initial begin : clocks
    clk = 1'b0;
    apb_clk = 1'b0;
    fork
      forever begin
        #0.3703;
        clk = 1'b1;
        #0.3704;
        clk = 1'b0;
      end
      begin
        #2.2;
        forever begin
          apb_clk = 1'b1;
          #5.0;
          apb_clk = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  // core clock domain
  always @(posedge clk) begin
    cycle = cycle + 1;
    gate_probes::cycle = cycle;
    classify_cycle();
    take_weight();
    drive_channel();
    drive_command();
    drive_sink();
    if (op_waiting && cycle > op_deadline) begin
      fail($sformatf("op %0d (code 0x%02h) did not finish in time", pc - 1, op_code(pc - 1)));
      stopped = 1'b1;
      finish_check();
    end
    if (run_start > 0 && cycle > watchdog_cycle) begin
      fail("watchdog expired");
      stopped = 1'b1;
      finish_check();
    end
    if (gate_probes::errors >= ERROR_LIMIT && !finished) begin
      $display("too many errors, the runs stop here");
      stopped = 1'b1;
      finish_check();
    end
  end

  // idle cycle: both resets released, no handshake pending, every armed beat taken
  task automatic classify_cycle;
    bit idle;
    if (rst_n === 1'b1 && apb_rst_n === 1'b1) begin
      released_cycles = released_cycles + 1;
    end else begin
      released_cycles = 0;
    end
    idle = released_cycles >= 4 && beat_index == armed
           && chan_tready === 1'b1 && sched_ready === 1'b1 && wgt_tvalid === 1'b0
           && chan_tvalid === 1'b0 && sched_valid === 1'b0 && apb_psel === 1'b0;
    if (idle) begin
      if (idle_cycle == 0) begin
        idle_stretches = idle_stretches + 1;
      end
      idle_cycle = idle_cycle + 1;
      if (idle_cycle >= 3) begin
        idle_full_cycles = idle_full_cycles + 1;
      end
    end else begin
      idle_cycle = 0;
    end
    gate_probes::idle_cycle = idle_cycle;
    gate_probes::idle_stretch = idle_stretches;
    gate_probes::traffic = !idle && released_cycles >= RESET_CLEAR_CYCLES;
    if (gate_probes::traffic) begin
      traffic_cycles = traffic_cycles + 1;
    end

    if (chan_tready === 1'b1 && sched_ready === 1'b1 && wgt_tvalid === 1'b0) begin
      ready_run = ready_run + 1;
    end else begin
      ready_run = 0;
    end
  endtask

  task automatic draw_chan_stall;
    chan_random = next_random(chan_random);
    if (32'(chan_random[7:0]) < chan_stall_chance) begin
      chan_random = next_random(chan_random);
      chan_wait = 1 + chan_random % chan_stall_max;
    end else begin
      chan_wait = 0;
    end
  endtask

  task automatic drive_channel;
    integer index;
    if (chan_presenting && chan_tvalid === 1'b1 && chan_tready === 1'b1) begin
      chan_head = chan_head + 1;
      chan_presenting = 1'b0;
      draw_chan_stall();
    end
    if (!chan_presenting) begin
      if (chan_head != chan_tail && rst_n === 1'b1) begin
        if (chan_wait > 0) begin
          chan_wait = chan_wait - 1;
        end else begin
          index = chan_queue[chan_head % QUEUE_DEPTH];
          chan_tdata <= ops[index][127:0];
          chan_tdest <= ops[index][132:128];
          chan_tlast <= ops[index][133];
          chan_tvalid <= 1'b1;
          chan_presenting = 1'b1;
        end
      end
      if (!chan_presenting) begin
        chan_tvalid <= 1'b0;
      end
    end
  endtask

  // a rejected command carries no beats in the case data, so it arms nothing
  task automatic drive_command;
    integer index;
    if (sched_presenting && sched_valid === 1'b1 && sched_ready === 1'b1) begin
      index = sched_queue[sched_head % QUEUE_DEPTH];
      armed = armed + op_a(index);
      sched_head = sched_head + 1;
      sched_presenting = 1'b0;
      sched_random = next_random(sched_random);
      sched_wait = sched_random % (sched_delay_max + 1);
    end
    if (!sched_presenting) begin
      if (sched_head != sched_tail && rst_n === 1'b1) begin
        if (sched_wait > 0) begin
          sched_wait = sched_wait - 1;
        end else begin
          index = sched_queue[sched_head % QUEUE_DEPTH];
          sched_data <= ops[index][63:0];
          sched_valid <= 1'b1;
          sched_presenting = 1'b1;
        end
      end
      if (!sched_presenting) begin
        sched_valid <= 1'b0;
      end
    end
  endtask

  task automatic take_weight;
    logic [135:0] want;
    if (released_cycles == 0 || wgt_tvalid !== 1'b1 || wgt_tready !== 1'b1) begin
      return;
    end
    if (beat_index >= armed) begin
      fail($sformatf("unexpected weight beat: tdest %0d tlast %b (beat %0d, %0d armed)",
                     wgt_tdest, wgt_tlast, beat_index, armed));
      return;
    end
    want = expected[beat_index];
    if (wgt_tdata !== want[127:0] || wgt_tdest !== want[132:128] || wgt_tlast !== want[133]) begin
      fail($sformatf("weight beat %0d: expected tdata %h tdest %0d tlast %b, seen tdata %h tdest %0d tlast %b",
                     beat_index, want[127:0], want[132:128], want[133], wgt_tdata, wgt_tdest, wgt_tlast));
    end
    beat_index = beat_index + 1;
    beats_total = beats_total + 1;
  endtask

  task automatic drive_sink;
    bit ready;
    sink_random = next_random(sink_random);
    case (sink_mode)
      SINK_READY: ready = 1'b1;
      SINK_RANDOM: ready = (sink_random % 256) < sink_chance;
      SINK_HOLD: ready = 1'b0;
      SINK_BURST: begin
        if (sink_burst_left == 0) begin
          sink_state = !sink_state;
          sink_burst_left = 1 + sink_random % sink_burst_max;
        end
        sink_burst_left = sink_burst_left - 1;
        ready = sink_state;
      end
      default: ready = 1'b1;
    endcase
    wgt_tready <= ready;
  endtask

  // apb clock domain
  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b1) begin
      drive_apb();
    end
  end

  task automatic start_apb;
    integer index;
    logic write;
    index = apb_queue[apb_head % QUEUE_DEPTH];
    write = ops[index][240];
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= ops[index][11:0];
    apb_pstrb <= write ? ops[index][15:12] : 4'h0;
    apb_pwdata <= write ? op_a(index) : 32'h0;
    apb_state = 1;
  endtask

  // read data and responses are compared by tb/plumbline_tb.sv, not here
  task automatic drive_apb;
    case (apb_state)
      0: begin
        if (apb_head != apb_tail) begin
          if (apb_gap > 0) begin
            apb_gap = apb_gap - 1;
          end else begin
            start_apb();
          end
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_access_cycles = 0;
        apb_state = 2;
      end
      default: begin
        apb_access_cycles = apb_access_cycles + 1;
        if (apb_pready === 1'b1) begin
          apb_head = apb_head + 1;
          apb_total = apb_total + 1;
          apb_random = next_random(apb_random);
          apb_gap = apb_random % (apb_gap_max + 1);
          if (apb_head != apb_tail && apb_gap == 0) begin
            start_apb();
          end else begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = 0;
          end
        end else if (apb_access_cycles > 64) begin
          fail("apb transfer never completed");
          stopped = 1'b1;
          finish_check();
        end
      end
    endcase
  endtask

  // sequencer
  function automatic bit drivers_idle();
    return chan_head == chan_tail && !chan_presenting && sched_head == sched_tail && !sched_presenting
           && apb_head == apb_tail && apb_state == 0;
  endfunction

  task automatic begin_wait(input integer limit);
    op_deadline = cycle + longint'(limit);
    op_waiting = 1'b1;
  endtask

  task automatic run_op(input integer index);
    logic [7:0] code;
    longint target;
    code = op_code(index);
    case (code)
      OP_TIMEOUT: op_limit = op_a(index);
      OP_BEAT: begin
        chan_queue[chan_tail % QUEUE_DEPTH] = index;
        chan_tail = chan_tail + 1;
      end
      OP_COMMAND: begin
        sched_queue[sched_tail % QUEUE_DEPTH] = index;
        sched_tail = sched_tail + 1;
      end
      OP_APB: begin
        apb_queue[apb_tail % QUEUE_DEPTH] = index;
        apb_tail = apb_tail + 1;
      end
      OP_WAIT_CHAN: begin
        begin_wait(op_limit);
        while (!(chan_head == chan_tail && !chan_presenting)) begin
          @(posedge clk);
        end
      end
      OP_WAIT_SCHED: begin
        begin_wait(op_limit);
        while (!(sched_head == sched_tail && !sched_presenting)) begin
          @(posedge clk);
        end
      end
      OP_WAIT_APB: begin
        begin_wait(op_limit);
        while (!(apb_head == apb_tail && apb_state == 0)) begin
          @(posedge clk);
        end
      end
      OP_WAIT_IDLE: begin
        begin_wait(op_limit);
        while (!(drivers_idle() && beat_index == armed)) begin
          @(posedge clk);
        end
        target = cycle + longint'(op_a(index));
        while (!(ready_run >= op_a(index) && cycle >= target)) begin
          @(posedge clk);
        end
      end
      OP_WAIT_CLK: begin
        repeat (op_a(index)) @(posedge clk);
      end
      OP_WAIT_BEATS: begin
        begin_wait(op_limit);
        while (beat_index < op_a(index)) begin
          @(posedge clk);
        end
      end
      OP_WAIT_INGEST: begin
        begin_wait(op_a(index));
        @(posedge clk);
        while (chan_tready !== 1'b0) begin
          @(posedge clk);
        end
      end
      OP_SINK: begin
        sink_mode = op_a(index);
        sink_chance = op_b(index);
        sink_burst_max = (op_c(index) != 0) ? op_c(index) : 1;
        sink_burst_left = 0;
      end
      OP_CHAN_STALL: begin
        chan_stall_chance = op_a(index);
        chan_stall_max = (op_b(index) != 0) ? op_b(index) : 1;
      end
      OP_SCHED_STALL: sched_delay_max = op_a(index);
      OP_APB_GAP: apb_gap_max = op_a(index);
      OP_FIGURE, OP_SET_LIMIT: begin
      end
      OP_QUIET: begin
        repeat (op_a(index)) @(posedge clk);
      end
      default: begin
        fail($sformatf("op %0d: code 0x%02h is not supported here (runs with resets are left to tb/plumbline_tb.sv)", index, code));
        stopped = 1'b1;
        finish_check();
      end
    endcase
    op_waiting = 1'b0;
  endtask

  task automatic reset_drivers;
    chan_tvalid = 1'b0;
    chan_head = chan_tail;
    chan_presenting = 1'b0;
    chan_wait = 0;
    chan_stall_chance = 0;
    chan_stall_max = 1;
    sched_valid = 1'b0;
    sched_head = sched_tail;
    sched_presenting = 1'b0;
    sched_wait = 0;
    sched_delay_max = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_head = apb_tail;
    apb_state = 0;
    apb_gap = 0;
    apb_gap_max = 0;
    sink_mode = SINK_READY;
    sink_chance = 256;
    sink_burst_max = 1;
    sink_burst_left = 0;
    beat_index = 0;
    armed = 0;
    op_limit = 60000;
    op_waiting = 1'b0;

    // seeds of tb/plumbline_tb.sv, so that a run stalls the same way in both
    sink_state = 1'b0;
    chan_random = 32'h1234_5679;
    sched_random = 32'h2468_ace1;
    sink_random = 32'h9e37_79b9;
    apb_random = 32'h7f4a_7c15;
  endtask

  // every run starts from both resets, so runs chain in one simulation
  task automatic run_case(input string name);
    longint beats_before;
    run_name = name;
    for (int i = 0; i < OPS_DEPTH; i++) begin
      ops[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s_ops.mem", name), ops);
    $readmemh($sformatf("tests/cases/%s_beats.mem", name), expected);
    if (op_code(0) != OP_HEADER) begin
      fail($sformatf("no vectors for run %s", name));
      stopped = 1'b1;
      finish_check();
    end

    @(negedge clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    run_start = 0;
    reset_drivers();
    #(real'(op_a(0)) / 1000.0);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    run_start = cycle;
    watchdog_cycle = cycle + longint'(op_b(0)) * 1000;
    beats_before = beats_total;

    pc = 1;
    while (!finished && op_code(pc) != OP_END) begin
      pc = pc + 1;
      run_op(pc - 1);
    end

    if (!drivers_idle()) begin
      fail("stimulus left in a driver at the end of the run");
    end
    if (beat_index != op_c(0) || armed != op_c(0)) begin
      fail($sformatf("%0d weight beats taken and %0d armed, %0d expected", beat_index, armed, op_c(0)));
    end
    $display("run %s: %0d weight beats checked in %0d cycles", name, beats_total - beats_before, cycle - run_start);
  endtask

  task automatic finish_check;
    integer lanes_asked;
    integer gates_expected;
    longint checked_least;
    longint checked_most;
    longint open_least;
    string open_least_name;
    integer never_open;
    integer never_checked;
    if (finished) begin
      return;
    end
    finished = 1'b1;

    // figures per gate and in total
    checked_least = 0;
    checked_most = 0;
    open_least = 0;
    open_least_name = "none";
    never_open = 0;
    never_checked = 0;
    for (int g = 0; g < gate_probes::count; g++) begin
      $display("- gate %s: settle %0d, open in %0d traffic cycles, checked in %0d idle cycles",
               gate_probes::name[g], gate_probes::settle[g], gate_probes::traffic_open[g], gate_probes::idle_checked[g]);
      if (gate_probes::traffic_open[g] == 0) begin
        never_open = never_open + 1;
      end else if (open_least == 0 || gate_probes::traffic_open[g] < open_least) begin
        open_least = gate_probes::traffic_open[g];
        open_least_name = gate_probes::name[g];
      end
      if (gate_probes::idle_checked[g] == 0) begin
        never_checked = never_checked + 1;
      end
      if (g == 0 || gate_probes::idle_checked[g] < checked_least) begin
        checked_least = gate_probes::idle_checked[g];
      end
      if (gate_probes::idle_checked[g] > checked_most) begin
        checked_most = gate_probes::idle_checked[g];
      end
    end
    lanes_asked = -1;
    void'($value$plusargs("lanes=%d", lanes_asked));
    gates_expected = FIXED_GATES + GATES_PER_LANE * dut.LANES;
    $display("lanes: %0d elaborated (dut LANES), %0d asked", dut.LANES, lanes_asked);
    $display("clock gates: %0d found, %0d + %0d x %0d = %0d expected",
             gate_probes::count, FIXED_GATES, GATES_PER_LANE, dut.LANES, gates_expected);
    $display("idle: %0d stretches, %0d idle cycles with every gate checked, %0d to %0d idle cycles checked per gate, %0d gates never checked",
             idle_stretches, idle_full_cycles, checked_least, checked_most, never_checked);
    $display("traffic: %0d cycles, %0d weight beats, %0d apb transfers, %0d gates never enabled, fewest %0d cycles (%s)",
             traffic_cycles, beats_total, apb_total, never_open, open_least, open_least_name);

    // lane count and gate count
    if (lanes_asked < 0) begin
      fail("no +lanes= given, so the elaborated lane count was not checked");
    end else if (dut.LANES != lanes_asked) begin
      fail($sformatf("the design elaborated %0d lanes, the configuration asks for %0d", dut.LANES, lanes_asked));
    end
    if (gate_probes::count != gates_expected) begin
      fail($sformatf("%0d clock gates found, %0d expected at %0d lanes", gate_probes::count, gates_expected, dut.LANES));
    end

    // coverage, judged only when every run went to its end
    if (stopped) begin
      fail("the runs were stopped before their end, so traffic coverage was not judged");
    end else begin
      for (int g = 0; g < gate_probes::count; g++) begin
        if (gate_probes::traffic_open[g] == 0) begin
          fail($sformatf("clock gate %s was never enabled in traffic", gate_probes::name[g]));
        end
        if (gate_probes::idle_checked[g] == 0) begin
          fail($sformatf("clock gate %s was never checked at idle", gate_probes::name[g]));
        end
      end
      if (beats_total == 0) begin
        fail("no weight beat was taken, so no set ran");
      end
    end
    if (idle_full_cycles == 0) begin
      fail("no idle stretch reached its third cycle, so the gates were never checked");
    end

    if (gate_probes::errors == 0) begin
      $display("GATE IDLE PASS");
    end else begin
      $display("GATE IDLE FAIL: %0d errors", gate_probes::errors);
    end
    $finish;
  endtask

  initial begin : sequencer
    string runs;
    integer start;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    chan_tdata = '0;
    chan_tdest = '0;
    chan_tlast = 1'b0;
    sched_data = '0;
    wgt_tready = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    finished = 1'b0;
    stopped = 1'b0;
    run_name = "";
    pc = 0;
    cycle = 0;
    run_start = 0;
    watchdog_cycle = 0;
    op_deadline = 0;
    released_cycles = 0;
    ready_run = 0;
    idle_cycle = 0;
    idle_stretches = 0;
    idle_full_cycles = 0;
    traffic_cycles = 0;
    chan_tail = 0;
    sched_tail = 0;
    apb_tail = 0;
    apb_access_cycles = 0;
    apb_total = 0;
    beats_total = 0;
    reset_drivers();

    runs = "reports_sets,backpressure,malformed,apb,workload,idle,balance,arithmetic,saturate";
    void'($value$plusargs("runs=%s", runs));
    start = 0;
    for (int i = 0; i <= runs.len() && !finished; i++) begin
      if (i == runs.len() || runs.getc(i) == 8'h2c) begin
        if (i > start) begin
          run_case(runs.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    finish_check();
  end

endmodule
