module tic_top
  import tic_pkg::*;
(
  input  logic         fwd_clk0,
  input  logic         fwd_clk1,
  input  logic         fwd_clk2,
  input  logic         fwd_clk3,
  input  logic         adc0_frame,
  input  logic         adc1_frame,
  input  logic         adc2_frame,
  input  logic         adc3_frame,
  input  logic [27:0]  adc0_data,
  input  logic [27:0]  adc1_data,
  input  logic [27:0]  adc2_data,
  input  logic [27:0]  adc3_data,

  input  logic         clk_core,
  output logic [207:0] dsp_data,
  output logic         dsp_valid,

  input  logic         clk_reg,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  input  logic         rst_core_n,
  input  logic         rst_adc_n,
  input  logic         rst_reg_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // chains are joined to the pins at scan insertion
  assign scan_out = 20'd0;

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  tic_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  tic_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // Each quad takes the core reset from a register of its own, and the quad
  // registers it once more on entry (tic_quad), so that no reset net spans
  // the die to many endpoints. All four leave reset in the same cycle, the
  // second after the synchronizer. Test mode passes them by, like the
  // synchronizer in front of them.
  logic [3:0] quad_reset_branch;
  logic [3:0] quad_rst_n;

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_reset
    (* keep *) always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        quad_reset_branch[quad] <= 1'b0;
      end else begin
        quad_reset_branch[quad] <= 1'b1;
      end
    end

    assign quad_rst_n[quad] = test_mode ? core_rst_sync_n : quad_reset_branch[quad];
  end

  // The top's own units each take the core reset from a register of their
  // own, so that no reset net spans the die. All of them leave reset in the
  // cycle after the synchronizer, and test mode passes them by like it.
  localparam int PORT_RESET = 0;
  localparam int DECODE_RESET = 1;
  localparam int RELEASE_RESET = 2;
  localparam int OUTPUT_RESET = 3;
  localparam int EXCHANGE_RESET = 4;
  localparam int ESTIMATOR_RESET = 5;
  localparam int RESET_BRANCHES = 6;

  logic [RESET_BRANCHES-1:0] reset_branch;
  logic [RESET_BRANCHES-1:0] unit_rst_n;

  for (genvar branch = 0; branch < RESET_BRANCHES; branch++) begin : g_reset_branch
    (* keep *) always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        reset_branch[branch] <= 1'b0;
      end else begin
        reset_branch[branch] <= 1'b1;
      end
    end

    assign unit_rst_n[branch] = test_mode ? core_rst_sync_n : reset_branch[branch];
  end

  // quads
  logic [3:0][LINK_BITS-1:0] xw_out;
  logic [3:0][LINK_BITS-1:0] xw_in;
  logic [3:0][LINK_BITS-1:0] xe_out;
  logic [3:0][LINK_BITS-1:0] xe_in;
  logic [3:0][47:0]          raw_data;
  logic [3:0][51:0]          out_data;
  logic [3:0]                out_valid;
  logic [3:0]                cfg_sel;
  logic [3:0]                cfg_write;
  logic [3:0][5:0]           cfg_addr;
  logic [3:0][15:0]          cfg_wdata;
  logic [3:0][15:0]          cfg_rdata;
  logic [3:0]                cfg_commit;
  logic [3:0]                eb_ready;
  logic [3:0]                eb_frame;
  logic [3:0]                eb_slip;
  logic                      eb_release;
  logic [3:0]                quad_release;

  tic_quad u_quad0 (
    .fwd_clk    (fwd_clk0),
    .adc_frame  (adc0_frame),
    .adc_data   (adc0_data),
    .clk_core   (clk_core),
    .core_rst_n (quad_rst_n[0]),
    .adc_rst_n  (rst_adc_n),
    .xw_out     (xw_out[0]),
    .xw_in      (xw_in[0]),
    .xe_out     (xe_out[0]),
    .xe_in      (xe_in[0]),
    .raw_data   (raw_data[0]),
    .out_data   (out_data[0]),
    .out_valid  (out_valid[0]),
    .cfg_sel    (cfg_sel[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_commit (cfg_commit[0]),
    .eb_ready   (eb_ready[0]),
    .eb_frame   (eb_frame[0]),
    .eb_slip    (eb_slip[0]),
    .eb_release (quad_release[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   ()
  );

  tic_quad u_quad1 (
    .fwd_clk    (fwd_clk1),
    .adc_frame  (adc1_frame),
    .adc_data   (adc1_data),
    .clk_core   (clk_core),
    .core_rst_n (quad_rst_n[1]),
    .adc_rst_n  (rst_adc_n),
    .xw_out     (xw_out[1]),
    .xw_in      (xw_in[1]),
    .xe_out     (xe_out[1]),
    .xe_in      (xe_in[1]),
    .raw_data   (raw_data[1]),
    .out_data   (out_data[1]),
    .out_valid  (out_valid[1]),
    .cfg_sel    (cfg_sel[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_commit (cfg_commit[1]),
    .eb_ready   (eb_ready[1]),
    .eb_frame   (eb_frame[1]),
    .eb_slip    (eb_slip[1]),
    .eb_release (quad_release[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   ()
  );

  tic_quad u_quad2 (
    .fwd_clk    (fwd_clk2),
    .adc_frame  (adc2_frame),
    .adc_data   (adc2_data),
    .clk_core   (clk_core),
    .core_rst_n (quad_rst_n[2]),
    .adc_rst_n  (rst_adc_n),
    .xw_out     (xw_out[2]),
    .xw_in      (xw_in[2]),
    .xe_out     (xe_out[2]),
    .xe_in      (xe_in[2]),
    .raw_data   (raw_data[2]),
    .out_data   (out_data[2]),
    .out_valid  (out_valid[2]),
    .cfg_sel    (cfg_sel[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_commit (cfg_commit[2]),
    .eb_ready   (eb_ready[2]),
    .eb_frame   (eb_frame[2]),
    .eb_slip    (eb_slip[2]),
    .eb_release (quad_release[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   ()
  );

  tic_quad u_quad3 (
    .fwd_clk    (fwd_clk3),
    .adc_frame  (adc3_frame),
    .adc_data   (adc3_data),
    .clk_core   (clk_core),
    .core_rst_n (quad_rst_n[3]),
    .adc_rst_n  (rst_adc_n),
    .xw_out     (xw_out[3]),
    .xw_in      (xw_in[3]),
    .xe_out     (xe_out[3]),
    .xe_in      (xe_in[3]),
    .raw_data   (raw_data[3]),
    .out_data   (out_data[3]),
    .out_valid  (out_valid[3]),
    .cfg_sel    (cfg_sel[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_commit (cfg_commit[3]),
    .eb_ready   (eb_ready[3]),
    .eb_frame   (eb_frame[3]),
    .eb_slip    (eb_slip[3]),
    .eb_release (quad_release[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   ()
  );

  // exchange links
  tic_exchange u_exchange (
    .clk_core (clk_core),
    .rst_n    (unit_rst_n[EXCHANGE_RESET]),
    .xw_out   (xw_out),
    .xe_out   (xe_out),
    .xw_in    (xw_in),
    .xe_in    (xe_in)
  );

  // release controller
  logic        aligned;
  logic        output_enable;
  logic        slip;
  logic        raw_valid;
  logic        raw_first;
  logic        slip_count_clear;
  logic [15:0] slip_count;

  tic_release u_release (
    .clk_core         (clk_core),
    .rst_n            (unit_rst_n[RELEASE_RESET]),
    .eb_ready         (eb_ready),
    .eb_frame         (eb_frame),
    .eb_slip          (eb_slip),
    .eb_release       (eb_release),
    .quad_release     (quad_release),
    .aligned          (aligned),
    .output_enable    (output_enable),
    .slip             (slip),
    .raw_valid        (raw_valid),
    .raw_first        (raw_first),
    .slip_count_clear (slip_count_clear),
    .slip_count       (slip_count)
  );

  // output
  tic_output u_output (
    .clk_core      (clk_core),
    .rst_n         (unit_rst_n[OUTPUT_RESET]),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .output_enable (output_enable),
    .dsp_data      (dsp_data),
    .dsp_valid     (dsp_valid)
  );

  // raw samples to the estimator
  logic [191:0] raw_retimed;

  always_ff @(posedge clk_core) begin
    raw_retimed <= raw_data;
  end

  // register port
  logic        host_start;
  logic        host_write;
  logic [9:0]  host_addr;
  logic [15:0] host_wdata;
  logic        host_done;
  logic [15:0] host_rdata;

  tic_register_port u_register_port (
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .core_rst_n (unit_rst_n[PORT_RESET]),
    .host_start (host_start),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_rdata (host_rdata)
  );

  logic        cal_start;
  logic [12:0] tone_k;
  logic [15:0] mag_min;
  logic        cal_busy;
  logic        cal_done;
  logic        cal_fail;
  logic [4:0]  cal_cause;
  logic        est_cfg_req;
  logic [1:0]  est_cfg_quad;
  logic [5:0]  est_cfg_addr;
  logic [15:0] est_cfg_wdata;
  logic        est_cfg_commit;

  tic_register_decode u_register_decode (
    .clk_core         (clk_core),
    .rst_n            (unit_rst_n[DECODE_RESET]),
    .host_start       (host_start),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .cal_start        (cal_start),
    .tone_k           (tone_k),
    .mag_min          (mag_min),
    .cal_busy         (cal_busy),
    .cal_done         (cal_done),
    .cal_fail         (cal_fail),
    .cal_cause        (cal_cause),
    .est_cfg_req      (est_cfg_req),
    .est_cfg_quad     (est_cfg_quad),
    .est_cfg_addr     (est_cfg_addr),
    .est_cfg_wdata    (est_cfg_wdata),
    .est_cfg_commit   (est_cfg_commit),
    .aligned          (aligned),
    .slip_count       (slip_count),
    .slip_count_clear (slip_count_clear),
    .cfg_sel          (cfg_sel),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_commit       (cfg_commit),
    .cfg_rdata        (cfg_rdata)
  );

  // estimator
  tic_estimator u_estimator (
    .clk_core   (clk_core),
    .rst_n      (unit_rst_n[ESTIMATOR_RESET]),
    .test_mode  (test_mode),
    .start      (cal_start),
    .tone_k     (tone_k),
    .mag_min    (mag_min),
    .raw_data   (raw_retimed),
    .raw_valid  (raw_valid),
    .raw_first  (raw_first),
    .slip       (slip),
    .busy       (cal_busy),
    .done       (cal_done),
    .fail       (cal_fail),
    .cause      (cal_cause),
    .cfg_req    (est_cfg_req),
    .cfg_quad   (est_cfg_quad),
    .cfg_addr   (est_cfg_addr),
    .cfg_wdata  (est_cfg_wdata),
    .cfg_commit (est_cfg_commit)
  );

endmodule
