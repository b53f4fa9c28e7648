// ============================================================================
// idle_gate_probe.sv  root clock gates held closed while idle
// ============================================================================
`timescale 1ns / 1ps

module idle_gate_probe (
  input logic clk,
  input logic lane_0,
  input logic lane_1,
  input logic fft,
  input logic slice_1,
  input logic slice_3,
  input logic slice_5
);

  localparam int Gates = 6;

  logic [Gates-1:0] enables;
  assign enables = {slice_5, slice_3, slice_1, fft, lane_1, lane_0};

  function automatic string gate_name(input int gate);
    case (gate)
      0:       return "u_gate_lane_0";
      1:       return "u_gate_lane_1";
      2:       return "u_gate_fft";
      3:       return "u_gate_slice_1";
      4:       return "u_gate_slice_3";
      default: return "u_gate_slice_5";
    endcase
  endfunction

  int idle_cycles;
  int quiet_cycles;
  int open_cycles [Gates];
  bit failed;

  initial begin
    idle_cycles = 0;
    quiet_cycles = 0;
    foreach (open_cycles[gate]) open_cycles[gate] = 0;
    failed = 1'b0;
  end

  // ==========================================================================
  // Windows
  // ==========================================================================
  // The enables are read at the rising edge, where each gate's latch closes
  // on them, so a value seen here is the one that gates the next cycle.
  always @(posedge clk) begin
    string window;
    window = "";
    if ($root.ektara_tb.idle_window) begin
      window = "idle";
      idle_cycles++;
    end else if ($root.ektara_tb.quiet_window) begin
      window = "quiet";
      quiet_cycles++;
    end
    if (window != "") begin
      for (int gate = 0; gate < Gates; gate++) begin
        if (enables[gate] !== 1'b0) begin
          open_cycles[gate]++;
          if (!failed) begin
            failed = 1'b1;
            $display("IDLEGATES FAIL %s enable %b at cycle %0d (%0d ns) of the %s window",
                     gate_name(gate), enables[gate], $root.ektara_tb.cycle, longint'($realtime), window);
            $error("root clock gate %s not closed in the %s window", gate_name(gate), window);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  final begin
    $display("idle gates: %0d idle and %0d quiet cycles watched", idle_cycles, quiet_cycles);
    for (int gate = 0; gate < Gates; gate++)
      if (open_cycles[gate] != 0)
        $display("idle gates: %s open in %0d window cycles", gate_name(gate), open_cycles[gate]);
    if (!failed) begin
      if ($root.ektara_tb.error_count != 0 || !$root.ektara_tb.finished)
        $display("IDLEGATES FAIL the workload run did not pass, so its windows are not trusted");
      else if (idle_cycles == 0 || quiet_cycles == 0)
        $display("IDLEGATES FAIL windows missing (%0d idle, %0d quiet cycles)", idle_cycles, quiet_cycles);
      else
        $display("IDLEGATES PASS every root gate closed in %0d idle and %0d quiet cycles",
                 idle_cycles, quiet_cycles);
    end
  end

endmodule

bind ektara_ec idle_gate_probe u_idle_gate_probe (
  .clk     (clk),
  .lane_0  (u_gate_lane_0.enable),
  .lane_1  (u_gate_lane_1.enable),
  .fft     (u_gate_fft.enable),
  .slice_1 (u_gate_slice_1.enable),
  .slice_3 (u_gate_slice_3.enable),
  .slice_5 (u_gate_slice_5.enable)
);
