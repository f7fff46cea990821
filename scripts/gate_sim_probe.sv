// Diagnostic for the gate-level stand-in (scripts/gate_sim.sh with PROBE=1):
// at each edge of rst_core_n, and 0.5 ns and 10.5 ns after it, prints the
// core reset synchronizer's first stage, the reset branch of the output
// stage and the dsp_valid register of the top's netlist, each with its
// reset pin, the reset input of the kit's primitive and the primitive's
// state. It judges nothing. The instance names are those of the top's
// synthesized and final netlists.
`timescale 1ns/1ps
module gate_sim_probe;
  task automatic show(string when);
    $display("PROBE %t %s rst_core_n=%b test_mode=%b | stage1 RESET_B=%b r=%b state=%b Q=%b | stage2 Q=%b | reset_branch[3] RESET_B=%b r=%b Q=%b | dsp_valid RESET_B=%b r=%b state=%b Q=%b | port dsp_valid=%b",
      $realtime, when, tic_tb.rst_core_n, tic_tb.test_mode,
      tic_tb.dut.\u_core_reset_sync.stage1 .RESET_B,
      tic_tb.dut.\u_core_reset_sync.stage1 .int_fwire_r,
      tic_tb.dut.\u_core_reset_sync.stage1 .int_fwire_IQ,
      tic_tb.dut.\u_core_reset_sync.stage1 .Q,
      tic_tb.dut.\u_core_reset_sync.stage2 .Q,
      tic_tb.dut.\reset_branch[3] .RESET_B,
      tic_tb.dut.\reset_branch[3] .int_fwire_r,
      tic_tb.dut.\reset_branch[3] .Q,
      tic_tb.dut.\dsp_valid$_DFF_PN0_ .RESET_B,
      tic_tb.dut.\dsp_valid$_DFF_PN0_ .int_fwire_r,
      tic_tb.dut.\dsp_valid$_DFF_PN0_ .int_fwire_IQ,
      tic_tb.dut.\dsp_valid$_DFF_PN0_ .Q,
      tic_tb.dsp_valid);
  endtask
  always @(tic_tb.rst_core_n) begin
    show("edge");
    #0.5 show("+0.5");
    #10 show("+10.5");
  end
endmodule
bind tic_tb gate_sim_probe u_gate_sim_probe ();
