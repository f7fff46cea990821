// Diagnostic for the gate-level stand-in (scripts/gate_sim.sh with PROBE=1):
// the core reset path of the top's netlist rebuilt from nine of the kit's
// cells (the hold buffer, both synchronizer stages, the test-mode bypass
// gates, a reset branch and a register behind it), built with the same cell
// models and options as the stand-in. Prints the states before and after a
// reset asserted between clock edges. It judges nothing.
`timescale 1ns/10ps
module gate_sim_cells;
  reg clk = 1'b0, rst_n = 1'b0, test_mode = 1'b0;
  wire one, rst_hold, stage1, stage2, stage2_n, bypass_n, sync_n, sync_buffered;
  wire branch, branch_n, branch_rst_n, register;
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_dlygate4sd3_1 u_hold (.A(rst_n), .X(rst_hold));
  sg13g2_sdfrbpq_1 u_stage1 (.Q(stage1), .CLK(clk), .D(one), .RESET_B(rst_hold), .SCD(test_mode), .SCE(test_mode));
  sg13g2_sdfrbpq_2 u_stage2 (.Q(stage2), .CLK(clk), .D(stage1), .RESET_B(rst_hold), .SCD(stage1), .SCE(test_mode));
  sg13g2_nand2_2 u_bypass (.Y(bypass_n), .A(rst_hold), .B(test_mode));
  sg13g2_inv_1 u_stage2_n (.Y(stage2_n), .A(stage2));
  sg13g2_o21ai_1 u_sync (.Y(sync_n), .A1(test_mode), .A2(stage2_n), .B1(bypass_n));
  sg13g2_buf_8 u_sync_buffer (.X(sync_buffered), .A(sync_n));
  sg13g2_sdfrbpq_1 u_branch (.Q(branch), .CLK(clk), .D(one), .RESET_B(sync_buffered), .SCD(test_mode), .SCE(test_mode));
  sg13g2_inv_1 u_branch_n (.Y(branch_n), .A(branch));
  sg13g2_o21ai_1 u_branch_rst (.Y(branch_rst_n), .A1(test_mode), .A2(branch_n), .B1(bypass_n));
  sg13g2_sdfrbpq_1 u_register (.Q(register), .CLK(clk), .D(one), .RESET_B(branch_rst_n), .SCD(test_mode), .SCE(test_mode));
  always #3.636 clk = ~clk;
  task automatic show(string when);
    $display("CELLS %t %s rst_n=%b stage1=%b stage2=%b branch=%b register=%b", $realtime, when, rst_n, stage1, stage2, branch, register);
  endtask
  initial begin
    #23 rst_n = 1'b1;
    #100 show("released");
    #2.3 rst_n = 1'b0;
    #1 show("1 ns after assert");
    #20 show("21 ns after assert");
    rst_n = 1'b1;
    #60 show("60 ns after release");
    $finish;
  end
endmodule
