`timescale 1ns / 100fs

module plumbline_tb;

  localparam integer OPS_DEPTH = 32768;
  localparam integer BEATS_DEPTH = 16384;
  localparam integer QUEUE_DEPTH = 1024;
  localparam integer ERROR_LIMIT = 20;

  // op codes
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
  localparam [7:0] OP_WAIT_PS = 8'h15;
  localparam [7:0] OP_WAIT_BEATS = 8'h16;
  localparam [7:0] OP_WAIT_INGEST = 8'h17;
  localparam [7:0] OP_WAIT_APB_CLK = 8'h18;
  localparam [7:0] OP_WAIT_CHAN_XFER = 8'h19;
  localparam [7:0] OP_RESET = 8'h20;
  localparam [7:0] OP_SINK = 8'h30;
  localparam [7:0] OP_CHAN_STALL = 8'h31;
  localparam [7:0] OP_SCHED_STALL = 8'h32;
  localparam [7:0] OP_APB_GAP = 8'h33;
  localparam [7:0] OP_FIGURE = 8'h40;
  localparam [7:0] OP_SET_LIMIT = 8'h41;
  localparam [7:0] OP_QUIET = 8'h42;

  // reset op flags
  localparam integer RESET_CORE = 0;
  localparam integer RESET_APB = 1;
  localparam integer RESET_CHAN_HOLD = 2;
  localparam integer RESET_SCHED_HOLD = 3;
  localparam integer RESET_ASSERT_ONLY = 4;
  localparam integer RESET_RELEASE_ONLY = 5;

  // apb op flags
  localparam integer APB_WRITE = 0;
  localparam integer APB_ERROR = 1;
  localparam integer APB_DATA = 2;
  localparam integer APB_ALTERNATE = 3;
  localparam integer APB_SET_CYCLES = 4;
  localparam integer APB_EITHER = 5;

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

  // vectors
  logic [255:0] ops [0:OPS_DEPTH-1];
  logic [135:0] expected [0:BEATS_DEPTH-1];
  string test_name;
  integer pc;
  integer errors;
  bit finished;

  // run state
  longint cycle;
  longint apb_cycle;
  longint op_deadline;
  bit op_waiting;
  integer op_limit;
  integer op_wait_limit;
  longint watchdog_cycles;
  bit core_seen_out_of_reset;
  bit core_reset_acted;
  bit apb_seen_out_of_reset;
  integer core_low_edges;
  integer core_high_edges;
  integer apb_low_edges;
  integer quiet_left;
  integer ready_run;

  // channel driver
  integer chan_queue [0:QUEUE_DEPTH-1];
  integer chan_head;
  integer chan_tail;
  integer chan_packet_start;
  integer chan_rewind;
  bit chan_presenting;
  integer chan_wait;
  integer chan_stall_chance;
  integer chan_stall_max;
  longint chan_transfers;
  integer chan_taken_in_reset;
  integer weights_taken_in_reset;
  integer commands_taken_in_reset;
  logic [31:0] chan_random;

  // command driver
  integer sched_queue [0:QUEUE_DEPTH-1];
  integer sched_head;
  integer sched_tail;
  integer sched_rewind;
  bit sched_presenting;
  integer sched_wait;
  integer sched_delay_max;
  logic [31:0] sched_random;

  // weight sink and scoreboard
  integer sink_mode;
  integer sink_chance;
  integer sink_burst_max;
  integer sink_burst_left;
  bit sink_state;
  logic [31:0] sink_random;
  integer beat_index;
  integer beats_compared;
  integer armed;
  integer sets_done;
  longint set_start [0:QUEUE_DEPTH-1];
  integer set_head;
  integer set_tail;
  longint last_set_cycles;
  longint longest_set_cycles;
  integer expected_total;
  bit previous_valid;
  bit previous_ready;
  logic [133:0] previous_beat;

  // apb master
  integer apb_queue [0:QUEUE_DEPTH-1];
  integer apb_head;
  integer apb_tail;
  integer apb_state;
  integer apb_access_cycles;
  integer apb_gap;
  integer apb_gap_max;
  integer apb_completed;
  integer apb_shortest;
  integer apb_longest;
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

  function automatic logic [7:0] op_flags(input integer index);
    return ops[index][247:240];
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

  function automatic logic [7:0] op_d(input integer index);
    return ops[index][143:136];
  endfunction

  task automatic finish_run;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("summary: %0d weight beats checked, %0d sets since the last reset, longest set %0d cycles, %0d errors",
             beats_compared, sets_done, longest_set_cycles, errors);
    $display("summary: %0d apb transfers, %0d to %0d access cycles", apb_completed, apb_shortest, apb_longest);
    $display("summary: taken after rst_n fell: %0d report beats, %0d commands, %0d weight beats",
             chan_taken_in_reset, commands_taken_in_reset, weights_taken_in_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR %0.3f ns, cycle %0d, op %0d: %s", $realtime, cycle, pc - 1, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors");
      finish_run();
    end
  endtask

  // clocks
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin : clocks
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));

    // clock edges fall on even 100 fs steps and bench events on odd ones, so the two never coincide
    clk_high_ns = $floor(period_ns / 0.0004 + 0.5) * 0.0002;
    clk_low_ns = $floor(period_ns / 0.0002 + 0.5) * 0.0002 - clk_high_ns;
    if (clk_low_ns < clk_high_ns) begin
      clk_low_ns = clk_high_ns;
    end
    clk = 1'b0;
    apb_clk = 1'b0;
    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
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

  task automatic step_off_edge;
    longint units;
    units = longint'($realtime * 10000.0 + 0.5);
    if (units % 2 == 0) begin
      #0.0001;
    end
  endtask

  // core clock domain: checks, drivers and scoreboard
  always @(posedge clk) begin
    cycle = cycle + 1;
    check_core_ports();
`ifdef CLOCK_GATE_CHECKS
    check_gates();
`endif
    drive_channel();
    drive_command();
    take_weight();
    drive_sink();
    if (op_waiting && cycle > op_deadline) begin
      fail($sformatf("op %0d (code %02h) did not finish within %0d cycles", pc - 1, op_code(pc - 1), op_wait_limit));
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  task automatic check_core_ports;
    // no valid weight beat at an edge that sees the reset port low
    if (!rst_n && core_seen_out_of_reset && wgt_tvalid !== 1'b0) begin
      fail($sformatf("wgt_tvalid %b at a clk edge with rst_n low", wgt_tvalid));
    end
    if (core_low_edges >= 3) begin
      core_reset_acted = 1'b1;
      if (chan_tready !== 1'b0 || sched_ready !== 1'b0 || wgt_tvalid !== 1'b0) begin
        fail($sformatf("ready or valid high in core reset: chan_tready %b sched_ready %b wgt_tvalid %b",
                       chan_tready, sched_ready, wgt_tvalid));
      end
    end
    if (core_seen_out_of_reset) begin
      if ($isunknown({chan_tready, sched_ready, wgt_tvalid})) begin
        fail("unknown value on chan_tready, sched_ready or wgt_tvalid");
      end
      if (wgt_tvalid === 1'b1 && $isunknown({wgt_tdata, wgt_tdest, wgt_tlast})) begin
        fail("unknown value on a valid weight beat");
      end
      if (scan_out !== 16'h0000) begin
        fail($sformatf("scan_out %h outside test mode", scan_out));
      end
    end

    // a beat offered and not taken must stay unchanged
    if (core_reset_acted && previous_valid && !previous_ready && rst_n && core_low_edges == 0) begin
      if (wgt_tvalid !== 1'b1) begin
        fail("wgt_tvalid dropped before the beat was taken");
      end else if ({wgt_tdata, wgt_tdest, wgt_tlast} !== previous_beat) begin
        fail("weight beat changed while wgt_tready was low");
      end
    end
    previous_valid = (wgt_tvalid === 1'b1);
    previous_ready = (wgt_tready === 1'b1);
    previous_beat = {wgt_tdata, wgt_tdest, wgt_tlast};

    if (chan_tready === 1'b1 && sched_ready === 1'b1 && wgt_tvalid === 1'b0) begin
      ready_run = ready_run + 1;
    end else begin
      ready_run = 0;
    end
    if (quiet_left > 0) begin
      if (chan_tready !== 1'b1 || sched_ready !== 1'b1 || wgt_tvalid !== 1'b0) begin
        fail($sformatf("not quiet at idle: chan_tready %b sched_ready %b wgt_tvalid %b",
                       chan_tready, sched_ready, wgt_tvalid));
      end
      quiet_left = quiet_left - 1;
    end

    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
      if (core_high_edges >= 4) begin
        core_seen_out_of_reset = 1'b1;
      end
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
      chan_transfers = chan_transfers + 1;
      if (!rst_n) begin
        chan_taken_in_reset = chan_taken_in_reset + 1;
      end
      index = chan_queue[chan_head % QUEUE_DEPTH];
      chan_head = chan_head + 1;
      if (ops[index][133]) begin
        chan_packet_start = chan_head;
      end
      chan_presenting = 1'b0;
      draw_chan_stall();
    end
    if (!chan_presenting) begin
      if (chan_head != chan_tail && rst_n) begin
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

  task automatic drive_command;
    integer index;
    logic [7:0] flags;
    if (sched_presenting && sched_valid === 1'b1 && sched_ready === 1'b1) begin
      index = sched_queue[sched_head % QUEUE_DEPTH];
      flags = op_flags(index);
      if (flags[0] && sets_done < op_b(index)) begin
        fail($sformatf("command %h accepted after %0d finished sets, before set %0d had sent its last beat",
                       ops[index][63:0], sets_done, op_b(index)));
      end
      if (op_a(index) != 0) begin
        armed = armed + op_a(index);
        set_start[set_tail % QUEUE_DEPTH] = cycle;
        set_tail = set_tail + 1;
      end
      if (!rst_n) begin
        commands_taken_in_reset = commands_taken_in_reset + 1;
      end
      sched_head = sched_head + 1;
      sched_presenting = 1'b0;
      sched_random = next_random(sched_random);
      sched_wait = sched_random % (sched_delay_max + 1);
    end
    if (!sched_presenting) begin
      if (sched_head != sched_tail && rst_n) begin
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
    longint cycles;
    if (core_reset_acted && wgt_tvalid === 1'b1 && wgt_tready === 1'b1) begin
      if (beat_index >= armed) begin
        fail($sformatf("unexpected weight beat: tdata %h tdest %0d tlast %b (beat %0d, %0d expected so far)",
                       wgt_tdata, wgt_tdest, wgt_tlast, beat_index, armed));
      end else begin
        want = expected[beat_index];
        beats_compared = beats_compared + 1;
        if (wgt_tdata !== want[127:0] || wgt_tdest !== want[132:128] || wgt_tlast !== want[133]) begin
          fail($sformatf("weight beat %0d: expected tdata %h tdest %0d tlast %b, seen tdata %h tdest %0d tlast %b",
                         beat_index, want[127:0], want[132:128], want[133], wgt_tdata, wgt_tdest, wgt_tlast));
        end
        if (want[133]) begin
          sets_done = sets_done + 1;
          if (set_head != set_tail) begin
            cycles = cycle - set_start[set_head % QUEUE_DEPTH];
            set_head = set_head + 1;
            last_set_cycles = cycles;
            if (cycles > longest_set_cycles) begin
              longest_set_cycles = cycles;
            end
          end
        end
        beat_index = beat_index + 1;
        if (!rst_n) begin
          weights_taken_in_reset = weights_taken_in_reset + 1;
        end
      end
    end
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

`ifdef CLOCK_GATE_CHECKS
  // clock gate enables at idle
  localparam integer LANES = 4;
  localparam integer GATES = 17 + 5 * LANES;

  logic [GATES-1:0] gate_enable;
  string gate_name [0:GATES-1];
  integer gate_settle [0:GATES-1];
  bit gate_reported [0:GATES-1];
  bit gate_checks_on;
  longint idle_cycles;
  longint idle_stretches;
  longint idle_checked;

  assign gate_enable[0] = dut.u_ingest.beat_slot[0].u_gate.enable;
  assign gate_enable[1] = dut.u_ingest.beat_slot[1].u_gate.enable;
  assign gate_enable[2] = dut.u_ingest.beat_slot[2].u_gate.enable;
  assign gate_enable[3] = dut.u_ingest.beat_slot[3].u_gate.enable;
  assign gate_enable[4] = dut.u_ingest.u_group_gate.enable;
  assign gate_enable[5] = dut.u_core_ctrl.u_command_gate.enable;
  assign gate_enable[6] = dut.u_core_ctrl.u_check_gate.enable;
  assign gate_enable[7] = dut.u_mac_array.u_control_gate.enable;
  assign gate_enable[8] = dut.u_mac_array.u_store.u_bank0_gate.enable;
  assign gate_enable[9] = dut.u_mac_array.u_store.u_bank1_gate.enable;
  assign gate_enable[10] = dut.u_pm_seq.u_gate.enable;
  assign gate_enable[11] = dut.u_scalar_unit.u_unit_gate.enable;
  assign gate_enable[12] = dut.u_scalar_unit.u_memory_gate.enable;
  assign gate_enable[13] = dut.u_out_unit.u_memory_gate.enable;
  assign gate_enable[14] = dut.u_out_unit.u_unit_gate.enable;
  assign gate_enable[15] = dut.u_out_unit.u_timer_gate.enable;
  assign gate_enable[16] = dut.u_regfile.u_gate.enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gates
    assign gate_enable[17 + 5 * lane] = dut.u_mac_array.g_lane[lane].u_lane.u_lane_gate.enable;
    assign gate_enable[18 + 5 * lane] = dut.u_mac_array.g_lane[lane].u_lane.u_operand_gate.enable;
    assign gate_enable[19 + 5 * lane] = dut.u_mac_array.g_lane[lane].u_lane.u_digit_gate.enable;
    assign gate_enable[20 + 5 * lane] = dut.u_mac_array.g_lane[lane].u_lane.u_bank0_gate.enable;
    assign gate_enable[21 + 5 * lane] = dut.u_mac_array.g_lane[lane].u_lane.u_bank1_gate.enable;
  end

  initial begin : gate_table
    gate_name[0] = "u_ingest.beat_slot[0].u_gate";
    gate_name[1] = "u_ingest.beat_slot[1].u_gate";
    gate_name[2] = "u_ingest.beat_slot[2].u_gate";
    gate_name[3] = "u_ingest.beat_slot[3].u_gate";
    gate_name[4] = "u_ingest.u_group_gate";
    gate_name[5] = "u_core_ctrl.u_command_gate";
    gate_name[6] = "u_core_ctrl.u_check_gate";
    gate_name[7] = "u_mac_array.u_control_gate";
    gate_name[8] = "u_mac_array.u_store.u_bank0_gate";
    gate_name[9] = "u_mac_array.u_store.u_bank1_gate";
    gate_name[10] = "u_pm_seq.u_gate";
    gate_name[11] = "u_scalar_unit.u_unit_gate";
    gate_name[12] = "u_scalar_unit.u_memory_gate";
    gate_name[13] = "u_out_unit.u_memory_gate";
    gate_name[14] = "u_out_unit.u_unit_gate";
    gate_name[15] = "u_out_unit.u_timer_gate";
    gate_name[16] = "u_regfile.u_gate";
    for (int lane = 0; lane < LANES; lane++) begin
      gate_name[17 + 5 * lane] = $sformatf("u_mac_array.g_lane[%0d].u_lane.u_lane_gate", lane);
      gate_name[18 + 5 * lane] = $sformatf("u_mac_array.g_lane[%0d].u_lane.u_operand_gate", lane);
      gate_name[19 + 5 * lane] = $sformatf("u_mac_array.g_lane[%0d].u_lane.u_digit_gate", lane);
      gate_name[20 + 5 * lane] = $sformatf("u_mac_array.g_lane[%0d].u_lane.u_bank0_gate", lane);
      gate_name[21 + 5 * lane] = $sformatf("u_mac_array.g_lane[%0d].u_lane.u_bank1_gate", lane);
    end

    // the output unit closes a set and the register file takes its counts in the two cycles after the last beat
    for (int g = 0; g < GATES; g++) begin
      gate_settle[g] = (g >= 14 && g <= 16) ? 3 : 1;
      gate_reported[g] = 1'b0;
    end
    idle_cycles = 0;
    idle_stretches = 0;
    idle_checked = 0;
  end

  task automatic check_gates;
    bit idle;
    if (!gate_checks_on) begin
      return;
    end
    idle = rst_n === 1'b1 && apb_rst_n === 1'b1 && core_seen_out_of_reset && beat_index == armed
           && chan_tready === 1'b1 && sched_ready === 1'b1 && wgt_tvalid === 1'b0
           && chan_tvalid === 1'b0 && sched_valid === 1'b0 && apb_psel === 1'b0;
    if (!idle) begin
      idle_cycles = 0;
      return;
    end

    idle_cycles = idle_cycles + 1;
    if (idle_cycles == 1) begin
      idle_stretches = idle_stretches + 1;
      for (int g = 0; g < GATES; g++) begin
        gate_reported[g] = 1'b0;
      end
    end
    if (idle_cycles >= 3) begin
      idle_checked = idle_checked + 1;
    end
    for (int g = 0; g < GATES; g++) begin
      if (idle_cycles >= gate_settle[g] && gate_enable[g] !== 1'b0 && !gate_reported[g]) begin
        gate_reported[g] = 1'b1;
        fail($sformatf("clock gate %s enabled (%b) in idle cycle %0d, must be low from idle cycle %0d on",
                       gate_name[g], gate_enable[g], idle_cycles, gate_settle[g]));
      end
    end
  endtask

  task automatic finish_gates;
    if (!gate_checks_on) begin
      return;
    end
    $display("summary: clock gate enables checked in %0d idle cycles of %0d idle stretches", idle_checked, idle_stretches);
    if (dut.LANES != LANES) begin
      fail($sformatf("the clock gate checks cover %0d lanes, the design has %0d", LANES, dut.LANES));
    end
    if (idle_checked == 0) begin
      fail("the clock gate enables were never checked: no idle stretch reached the third cycle");
    end
  endtask
`endif

  // apb clock domain: master and checks
  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;
    if (apb_low_edges >= 3 && apb_pready !== 1'b0) begin
      fail("apb_pready high in bridge reset");
    end
    if (apb_seen_out_of_reset && $isunknown(apb_pready)) begin
      fail("unknown value on apb_pready");
    end
    if (!apb_rst_n) begin
      apb_low_edges = apb_low_edges + 1;
    end else begin
      if (apb_low_edges == 0) begin
        apb_seen_out_of_reset = 1'b1;
      end
      apb_low_edges = 0;
      drive_apb();
    end
  end

  task automatic start_apb;
    integer index;
    logic write;
    index = apb_queue[apb_head % QUEUE_DEPTH];
    write = ops[index][240 + APB_WRITE];
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= ops[index][11:0];
    apb_pstrb <= write ? ops[index][15:12] : 4'h0;
    apb_pwdata <= write ? op_a(index) : 32'h0;
    apb_state = 1;
  endtask

  task automatic check_apb(input integer index, input logic [31:0] data, input logic error);
    logic [7:0] flags;
    logic [31:0] want;
    logic [31:0] other;
    logic [31:0] mask;
    string what;
    flags = op_flags(index);
    want = flags[APB_SET_CYCLES] ? 32'(last_set_cycles) : op_a(index);
    other = op_b(index);
    mask = op_c(index);
    what = $sformatf("apb %s %03h (op %0d)", flags[APB_WRITE] ? "write" : "read", ops[index][11:0], index);
    if ($isunknown(error)) begin
      fail($sformatf("%s: pslverr unknown", what));
    end else if (flags[APB_EITHER]) begin
      if (!error && flags[APB_DATA]) begin
        if ((data & mask) !== (want & mask) && !(flags[APB_ALTERNATE] && (data & mask) === (other & mask))) begin
          fail($sformatf("%s: completed without error but read %h, expected %h", what, data, want));
        end
      end
    end else if (error !== flags[APB_ERROR]) begin
      fail($sformatf("%s: pslverr %b, expected %b", what, error, flags[APB_ERROR]));
    end else if (flags[APB_DATA]) begin
      if ((data & mask) !== (want & mask) && !(flags[APB_ALTERNATE] && (data & mask) === (other & mask))) begin
        if (flags[APB_ALTERNATE]) begin
          fail($sformatf("%s: read %h, expected %h or %h", what, data, want, other));
        end else begin
          fail($sformatf("%s: read %h, expected %h", what, data, want));
        end
      end
    end
  endtask

  task automatic drive_apb;
    integer index;
    integer limit;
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
        index = apb_queue[apb_head % QUEUE_DEPTH];
        limit = (op_d(index) != 0) ? 32'(op_d(index)) : 64;
        apb_access_cycles = apb_access_cycles + 1;
        if (apb_pready === 1'b1) begin
          if (op_d(index) != 0 && apb_access_cycles > limit) begin
            fail($sformatf("apb transfer (op %0d) took %0d access cycles, limit %0d", index, apb_access_cycles, limit));
          end
          check_apb(index, apb_prdata, apb_pslverr);
          apb_completed = apb_completed + 1;
          if (apb_access_cycles < apb_shortest) begin
            apb_shortest = apb_access_cycles;
          end
          if (apb_access_cycles > apb_longest) begin
            apb_longest = apb_access_cycles;
          end
          apb_head = apb_head + 1;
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
          fail($sformatf("apb transfer (op %0d) never completed", index));
          finish_run();
        end
      end
    endcase
  endtask

  // sequencer
  function automatic bit chan_idle();
    return chan_head == chan_tail && !chan_presenting;
  endfunction

  function automatic bit sched_idle();
    return sched_head == sched_tail && !sched_presenting;
  endfunction

  function automatic bit apb_idle();
    return apb_head == apb_tail && apb_state == 0;
  endfunction

  task automatic begin_wait(input integer limit);
    op_wait_limit = limit;
    op_deadline = cycle + longint'(limit);
    op_waiting = 1'b1;
  endtask

  task automatic do_reset(input integer index);
    logic [7:0] flags;
    flags = op_flags(index);
    step_off_edge();
    if (!flags[RESET_RELEASE_ONLY]) begin
      if (flags[RESET_CORE]) begin
        rst_n = 1'b0;
        if (flags[RESET_CHAN_HOLD]) begin
          chan_rewind = chan_packet_start;
        end else begin
          chan_tvalid = 1'b0;
          chan_presenting = 1'b0;
          chan_head = chan_tail;
          chan_packet_start = chan_tail;
        end
        if (flags[RESET_SCHED_HOLD]) begin
          sched_rewind = sched_head;
        end else begin
          sched_valid = 1'b0;
          sched_presenting = 1'b0;
          sched_head = sched_tail;
        end
      end
      if (flags[RESET_APB]) begin
        apb_rst_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_state = 0;
        apb_head = apb_tail;
        apb_gap = 0;
      end
      if (flags[RESET_ASSERT_ONLY]) begin
        return;
      end
      #(real'(op_a(index)) / 1000.0);
    end
    if (flags[RESET_CORE]) begin
      rst_n = 1'b1;
      if (flags[RESET_CHAN_HOLD]) begin
        chan_tvalid = 1'b0;
        chan_presenting = 1'b0;
        chan_head = chan_rewind;
        chan_packet_start = chan_rewind;
        chan_wait = 0;
      end
      if (flags[RESET_SCHED_HOLD]) begin
        sched_valid = 1'b0;
        sched_presenting = 1'b0;
        sched_head = sched_rewind;
        sched_wait = 0;
      end
      beat_index = op_b(index);
      armed = op_b(index);
      set_head = set_tail;
      sets_done = 0;
      last_set_cycles = 0;
    end
    if (flags[RESET_APB]) begin
      apb_rst_n = 1'b1;
    end
  endtask

  task automatic print_figure(input integer which);
    case (which)
      0: $display("FIGURE workload_start_ns %0d", longint'($realtime));
      1: $display("FIGURE workload_end_ns %0d", longint'($realtime));
      2: $display("FIGURE idle_start_ns %0d", longint'($realtime));
      default: $display("FIGURE idle_end_ns %0d", longint'($realtime));
    endcase
  endtask

  task automatic run_op(input integer index);
    logic [7:0] code;
    longint target;
    code = op_code(index);
    case (code)
      OP_HEADER: begin
        watchdog_cycles = longint'(op_b(index)) * 1000;
        expected_total = op_c(index);
        #(real'(op_a(index)) / 1000.0);
        step_off_edge();
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
      end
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
        while (!(chan_head == chan_tail && !chan_presenting && sched_head == sched_tail && !sched_presenting
                 && apb_head == apb_tail && apb_state == 0 && beat_index == armed)) begin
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
      OP_WAIT_PS: begin
        #(real'(op_a(index)) / 1000.0);
      end
      OP_WAIT_APB_CLK: begin
        repeat (op_a(index)) @(posedge apb_clk);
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
      OP_WAIT_CHAN_XFER: begin
        target = chan_transfers + longint'(op_a(index));
        begin_wait(op_limit);
        while (chan_transfers < target) begin
          @(posedge clk);
        end
      end
      OP_RESET: do_reset(index);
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
      OP_FIGURE: print_figure(op_a(index));
      OP_SET_LIMIT: begin
        $display("FIGURE weightset_cycles %0d", longest_set_cycles);
        if (longest_set_cycles == 0) begin
          fail("no weight set was measured");
        end else if (longest_set_cycles > longint'(op_a(index))) begin
          fail($sformatf("longest weight set took %0d cycles, limit %0d", longest_set_cycles, op_a(index)));
        end else begin
          $display("weight set cycles %0d within the limit of %0d", longest_set_cycles, op_a(index));
        end
      end
      OP_QUIET: begin
        quiet_left = op_a(index);
        while (quiet_left != 0) begin
          @(posedge clk);
        end
      end
      default: fail($sformatf("unknown op code %02h", code));
    endcase
    op_waiting = 1'b0;
  endtask

  initial begin : sequencer
    // inputs and bench state before any reset
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    chan_tvalid = 1'b0;
    chan_tdata = '0;
    chan_tdest = '0;
    chan_tlast = 1'b0;
    sched_valid = 1'b0;
    sched_data = '0;
    wgt_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    finished = 1'b0;
    pc = 0;
    cycle = 0;
    apb_cycle = 0;
    op_waiting = 1'b0;
    op_deadline = 0;
    op_limit = 60000;
    op_wait_limit = 60000;
    watchdog_cycles = 1000000;
    core_seen_out_of_reset = 1'b0;
    core_reset_acted = 1'b0;
    apb_seen_out_of_reset = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    apb_low_edges = 0;
    quiet_left = 0;
    ready_run = 0;
    chan_head = 0;
    chan_tail = 0;
    chan_packet_start = 0;
    chan_rewind = 0;
    chan_presenting = 1'b0;
    chan_wait = 0;
    chan_stall_chance = 0;
    chan_stall_max = 1;
    chan_transfers = 0;
    chan_taken_in_reset = 0;
    weights_taken_in_reset = 0;
    commands_taken_in_reset = 0;
    sched_head = 0;
    sched_tail = 0;
    sched_rewind = 0;
    sched_presenting = 1'b0;
    sched_wait = 0;
    sched_delay_max = 0;
    sink_mode = SINK_READY;
    sink_chance = 256;
    sink_burst_max = 1;
    sink_burst_left = 0;
    sink_state = 1'b0;
    beat_index = 0;
    beats_compared = 0;
    armed = 0;
    sets_done = 0;
    set_head = 0;
    set_tail = 0;
    last_set_cycles = 0;
    longest_set_cycles = 0;
    expected_total = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_beat = '0;
    apb_head = 0;
    apb_tail = 0;
    apb_state = 0;
    apb_access_cycles = 0;
    apb_gap = 0;
    apb_gap_max = 0;
    apb_completed = 0;
    apb_shortest = 1000;
    apb_longest = 0;
    chan_random = 32'h1234_5679;
    sched_random = 32'h2468_ace1;
    sink_random = 32'h9e37_79b9;
    apb_random = 32'h7f4a_7c15;

    test_name = "reports_sets";
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
`ifdef CLOCK_GATE_CHECKS
    gate_checks_on = test_name == "idle" || test_name == "workload";
`endif
    for (int i = 0; i < OPS_DEPTH; i++) begin
      ops[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s_ops.mem", test_name), ops);
    $readmemh($sformatf("tests/cases/%s_beats.mem", test_name), expected);
    if (op_code(0) != OP_HEADER) begin
      fail($sformatf("no vectors for run %s", test_name));
      finish_run();
    end

    while (!finished && op_code(pc) != OP_END) begin
      pc = pc + 1;
      run_op(pc - 1);
    end

    if (!chan_idle() || !sched_idle() || !apb_idle()) begin
      fail("stimulus left in a driver at the end of the run");
    end
    if (beat_index != expected_total || armed != expected_total) begin
      fail($sformatf("%0d weight beats taken and %0d armed, %0d expected", beat_index, armed, expected_total));
    end
`ifdef CLOCK_GATE_CHECKS
    finish_gates();
`endif
    finish_run();
  end

endmodule
