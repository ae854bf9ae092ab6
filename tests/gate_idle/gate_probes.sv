`timescale 1ns / 100fs

package gate_probes;

  localparam int CAPACITY = 256;

  int count;
  string name [0:CAPACITY-1];
  int settle [0:CAPACITY-1];
  longint traffic_open [0:CAPACITY-1];
  longint idle_checked [0:CAPACITY-1];
  longint reported_stretch [0:CAPACITY-1];

  // state of the current clk cycle, set by the testbench at the rising edge
  bit traffic;
  longint idle_cycle;
  longint idle_stretch;
  longint cycle;
  int errors;

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // path below the design's instance, without the probe's own name
  function automatic string gate_path(string probe_path);
    string suffix;
    string path;
    suffix = ".u_idle_probe";
    path = probe_path;
    if (ends_with(probe_path, suffix)) begin
      path = probe_path.substr(0, probe_path.len() - suffix.len() - 1);
    end
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        return path.substr(i + 5, path.len() - 1);
      end
    end
    return path;
  endfunction

  // the gates that close a set and record its counts stay open for two cycles after the last beat
  function automatic int settle_of(string path);
    if (path == "u_out_unit.u_unit_gate" || path == "u_out_unit.u_timer_gate" || path == "u_regfile.u_gate") begin
      return 3;
    end
    return 1;
  endfunction

  function automatic int add(string probe_path);
    int index;
    if (count >= CAPACITY) begin
      errors = errors + 1;
      $display("ERROR more than %0d clock gates, %s not checked", CAPACITY, probe_path);
      return -1;
    end
    index = count;
    count = count + 1;
    name[index] = gate_path(probe_path);
    settle[index] = settle_of(name[index]);
    traffic_open[index] = 0;
    idle_checked[index] = 0;
    reported_stretch[index] = 0;
    return index;
  endfunction

  function automatic void observe(int index, logic enable);
    if (index < 0) begin
      return;
    end
    if (traffic && enable === 1'b1) begin
      traffic_open[index] = traffic_open[index] + 1;
    end
    if (idle_cycle < settle[index]) begin
      return;
    end
    idle_checked[index] = idle_checked[index] + 1;
    if (enable !== 1'b0 && reported_stretch[index] != idle_stretch) begin
      reported_stretch[index] = idle_stretch;
      errors = errors + 1;
      $display("ERROR %0.3f ns, cycle %0d: clock gate %s enabled (%b) in idle cycle %0d, must be low from idle cycle %0d on",
               $realtime, cycle, name[index], enable, idle_cycle, settle[index]);
    end
  endfunction

endpackage

module gate_probe (
    input wire clk,
    input wire enable
);

  int index;
  logic sampled;

  initial begin
    sampled = 1'b0;
    index = gate_probes::add($sformatf("%m"));
  end

  // the enable just before the rising edge is what the gate's latch holds for the high phase
  always @(posedge clk) begin
    sampled = enable;
  end

  always @(negedge clk) begin
    gate_probes::observe(index, sampled);
  end

endmodule

bind clock_gate gate_probe u_idle_probe (
    .clk    (clk),
    .enable (enable)
);
