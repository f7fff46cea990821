`timescale 1ns/1ps

module tic_xcheck_tb;

  logic [3:0] fwd_clk;
  logic [3:0] adc_frame;
  logic [27:0] adc_data [4];
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_reg_n;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [207:0] dsp_data;
  logic dsp_valid;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [19:0] scan_out;
  logic apply_reset;
  int failures;

  tic_top dut (
    .fwd_clk0   (fwd_clk[0]),
    .fwd_clk1   (fwd_clk[1]),
    .fwd_clk2   (fwd_clk[2]),
    .fwd_clk3   (fwd_clk[3]),
    .adc0_frame (adc_frame[0]),
    .adc1_frame (adc_frame[1]),
    .adc2_frame (adc_frame[2]),
    .adc3_frame (adc_frame[3]),
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .clk_core   (clk_core),
    .dsp_data   (dsp_data),
    .dsp_valid  (dsp_valid),
    .clk_reg    (clk_reg),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rst_core_n (rst_core_n),
    .rst_adc_n  (rst_adc_n),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // clocks at unrelated phases
  initial begin
    clk_core = 1'b0;
    forever #3.63635 clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    forever #20 clk_reg = ~clk_reg;
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_forwarded
    initial begin
      fwd_clk[quad] = 1'b0;
      #(1.1 * quad + 0.4);
      forever #3.63635 fwd_clk[quad] = ~fwd_clk[quad];
    end

    // converter data and a frame marker every 32 slots
    initial begin
      int slot;
      slot = 0;
      adc_frame[quad] = 1'b0;
      adc_data[quad] = '0;
      forever begin
        @(posedge fwd_clk[quad]);
        #1.8;
        adc_frame[quad] = (slot % 32) == 0;
        adc_data[quad] = {$urandom, $urandom} & 28'h0fbefbe;
        @(negedge fwd_clk[quad]);
        #1.8;
        adc_data[quad] = '0;
        slot++;
      end
    end
  end

  // a reset of every domain; +no_reset leaves the resets high to show that
  // the check fails without one
  initial begin
    apply_reset = !$test$plusargs("no_reset");
    failures = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    #5;
    if (apply_reset) begin
      rst_core_n = 1'b0;
      rst_adc_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    #400;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    #200;

    // control outputs after reset, sampled every core cycle
    repeat (400) begin
      @(negedge clk_core);
      if ($isunknown(dsp_valid)) failures++;
      if ($isunknown(reg_ack)) failures++;
      if ($isunknown(reg_rdata)) failures++;
    end

    // one register read, whose acknowledge and data must be known
    @(posedge clk_reg);
    reg_addr = 10'h000;
    reg_req = 1'b1;
    repeat (40) begin
      if (reg_ack !== 1'b1)
        @(posedge clk_reg);
    end
    if (reg_ack !== 1'b1) failures++;
    if ($isunknown(reg_rdata)) failures++;
    @(posedge clk_reg);
    reg_req = 1'b0;
    repeat (40) begin
      if (reg_ack !== 1'b0)
        @(posedge clk_reg);
    end
    if ($isunknown(reg_ack)) failures++;

    if (failures == 0)
      $display("XCHECK PASS: dsp_valid, reg_ack and reg_rdata are known after reset");
    else
      $display("XCHECK FAIL: %0d unknown control outputs after reset", failures);
    $finish;
  end

endmodule
