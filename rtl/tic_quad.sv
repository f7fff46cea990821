module tic_quad
  import tic_pkg::*;
(
  input  logic                  fwd_clk,
  input  logic                  adc_frame,
  input  logic [27:0]           adc_data,
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  adc_rst_n,
  output logic [LINK_BITS-1:0]  xw_out,
  input  logic [LINK_BITS-1:0]  xw_in,
  output logic [LINK_BITS-1:0]  xe_out,
  input  logic [LINK_BITS-1:0]  xe_in,
  output logic [47:0]           raw_data,
  output logic [51:0]           out_data,
  output logic                  out_valid,
  input  logic                  cfg_sel,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic [15:0]           cfg_rdata,
  input  logic                  cfg_commit,
  output logic                  eb_ready,
  output logic                  eb_frame,
  output logic                  eb_slip,
  input  logic                  eb_release,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int WINDOW = 4 + 2 * HALF;

  logic [BUFFER_DEPTH-1:0][3:0][SLOT_BITS-1:0] storage;
  logic                                        frame_toggle;
  logic                                        error_toggle;
  logic                                        clock_toggle;
  logic                                        fall_toggle;
  logic                                        ready;
  logic [BUFFER_DEPTH-1:0]                     read_select;
  logic                                        released;
  logic [4:0]                                  expected_place;
  logic                                        frame_error_event;
  logic                                        slip_event;

  logic [3:0][SLOT_BITS-1:0]                   selected_word;
  logic [3:0][SLOT_BITS-1:0]                   buffer_word;
  logic [3:0][TRIM_BITS-1:0]                   link_trimmed;
  logic [3:0][TRIM_BITS-1:0]                   delay_trimmed;
  logic [WINDOW-1:0][TRIM_BITS-1:0]            window;
  logic [3:0]                                  parity_error;
  logic [3:0]                                  parity_event;
  logic [3:0]                                  over_range_event;
  logic [7:3][3:0]                             over_range;
  logic [7:3][3:0]                             negative;
  logic [7:1]                                  commit_mark;
  logic [11:2]                                 valid;
  logic                                        west_valid;
  logic                                        east_valid;
  logic [3:0][15:0]                            active_offset;
  logic [3:0][15:0]                            active_gain;
  logic [3:0][15:0]                            trim_gain;
  logic [3:0][15:0]                            farrow_skew;

  assign scan_out = '0;

  // The core reset enters through a register of its own, so that the top's
  // wire ends at one register and only this partition's own net reaches its
  // units and clock-gate enables, with a whole cycle. The top's stage in
  // front of it is one shorter, so the quad leaves reset in the same cycle
  // as before. Test mode passes it by, like the top's synchronizer.
  logic reset_entry;
  logic rst_n;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_entry <= 1'b0;
    end else begin
      reset_entry <= 1'b1;
    end
  end

  assign rst_n = test_mode ? core_rst_n : reset_entry;

  // write side in fwd_clk
  tic_quad_capture u_capture (
    .fwd_clk      (fwd_clk),
    .adc_rst_n    (adc_rst_n),
    .test_mode    (test_mode),
    .adc_frame    (adc_frame),
    .adc_data     (adc_data),
    .storage      (storage),
    .frame_toggle (frame_toggle),
    .error_toggle (error_toggle),
    .clock_toggle (clock_toggle),
    .fall_toggle  (fall_toggle),
    .ready        (ready)
  );

  tic_quad_align u_align (
    .clk_core          (clk_core),
    .core_rst_n        (rst_n),
    .adc_rst_n         (adc_rst_n),
    .frame_toggle      (frame_toggle),
    .error_toggle      (error_toggle),
    .clock_toggle      (clock_toggle),
    .fall_toggle       (fall_toggle),
    .ready             (ready),
    .eb_release        (eb_release),
    .eb_ready          (eb_ready),
    .eb_frame          (eb_frame),
    .eb_slip           (eb_slip),
    .read_select       (read_select),
    .released          (released),
    .expected_place    (expected_place),
    .frame_error_event (frame_error_event),
    .slip_event        (slip_event)
  );

  // slot marks, indexed by the cycle that holds slot 0 after a release
  // the slot read in the release cycle is never valid, because the read count
  // restarts after it and its neighbours in the other quads are unrelated
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      commit_mark <= '0;
      valid <= '0;
    end else begin
      commit_mark <= {commit_mark[6:1], cfg_commit};
      valid[7:2] <= {valid[6:2], released && !eb_release};
      valid[11:8] <= {valid[10:8], valid[7] && west_valid && east_valid};
    end
  end

  assign out_valid = valid[11];

  // buffer read register
  // no synchronizer on this path, every entry has been stable for at least
  // three cycles when it is read and the frame synchronizer qualifies it
  always_comb begin
    selected_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        selected_word[lane] |= read_select[entry] ? storage[entry][lane] : '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    buffer_word <= selected_word;
  end

  // raw samples and error flags
  for (genvar lane = 0; lane < 4; lane++) begin : g_flags
    always_ff @(posedge clk_core) begin
      raw_data[12*lane+11:12*lane] <= buffer_word[lane][11:0];
      over_range[3][lane] <= buffer_word[lane][13];
      negative[3][lane] <= buffer_word[lane][11];
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        parity_error[lane] <= 1'b0;
      end else begin
        parity_error[lane] <= ^buffer_word[lane];
      end
    end
  end

  assign parity_event = valid[3] ? parity_error : 4'd0;
  assign over_range_event = valid[3] ? over_range[3] : 4'd0;

  always_ff @(posedge clk_core) begin
    over_range[7:4] <= over_range[6:3];
    negative[7:4] <= negative[6:3];
  end

  // trim, three stages ending in the exchange out register
  // the gain is taken one cycle after the offset, as the slot reaches the
  // product
  for (genvar lane = 0; lane < 4; lane++) begin : g_trim
    tic_quad_trim u_trim (
      .clk     (clk_core),
      .sample  (buffer_word[lane][11:0]),
      .offset  (active_offset[lane]),
      .gain    (trim_gain[lane]),
      .trimmed (link_trimmed[lane])
    );
  end

  // own lanes delayed to meet the neighbours' lanes
  always_ff @(posedge clk_core) begin
    delay_trimmed <= link_trimmed;
    window[HALF+3:HALF] <= delay_trimmed;
    window[HALF-1:0] <= xw_in[TRIM_BITS*HALF-1:0];
    window[WINDOW-1:HALF+4] <= xe_in[TRIM_BITS*HALF-1:0];
  end

  assign xw_out = {valid[5], link_trimmed[HALF-1:0]};
  assign xe_out = {valid[5], link_trimmed[3:4-HALF]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= xw_in[LINK_BITS-1];
      east_valid <= xe_in[LINK_BITS-1];
    end
  end

  // farrow, four stages ending in the output register
  for (genvar lane = 0; lane < 4; lane++) begin : g_farrow
    tic_quad_farrow u_farrow (
      .clk        (clk_core),
      .window     (window[lane+2*HALF:lane]),
      .skew       (farrow_skew[lane]),
      .over_range (over_range[7][lane]),
      .negative   (negative[7][lane]),
      .corrected  (out_data[OUT_BITS*lane+:OUT_BITS])
    );
  end

  tic_quad_registers u_registers (
    .clk_core          (clk_core),
    .core_rst_n        (rst_n),
    .test_mode         (test_mode),
    .cfg_sel           (cfg_sel),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .active_load       (commit_mark[1]),
    .skew_load         (commit_mark[7]),
    .parity_event      (parity_event),
    .over_range_event  (over_range_event),
    .frame_error_event (frame_error_event),
    .slip_event        (slip_event),
    .eb_ready          (eb_ready),
    .released          (released),
    .expected_place    (expected_place),
    .active_offset     (active_offset),
    .active_gain       (active_gain),
    .trim_gain         (trim_gain),
    .farrow_skew       (farrow_skew)
  );

endmodule
