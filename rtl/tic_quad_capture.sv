module tic_quad_capture
  import tic_pkg::*;
(
  input  logic                                           fwd_clk,
  input  logic                                           adc_rst_n,
  input  logic                                           test_mode,
  input  logic                                           adc_frame,
  input  logic [27:0]                                    adc_data,
  output logic [BUFFER_DEPTH-1:0][3:0][SLOT_BITS-1:0]    storage,
  output logic                                           frame_toggle,
  output logic                                           error_toggle,
  output logic                                           clock_toggle,
  output logic                                           fall_toggle,
  output logic                                           ready
);

  logic        rst_n;
  logic [27:0] rise_data;
  logic [27:0] fall_data;
  logic        rise_frame;
  localparam int COUNT_BITS = $clog2(FRAME_SLOTS);

  logic [COUNT_BITS-1:0] slot_count;
  logic        running;
  logic        at_zero;
  logic        frame_error;

  tic_reset_sync u_reset_sync (
    .clk        (fwd_clk),
    .rst_n      (adc_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  // pin flops, nothing in front of them
  always_ff @(posedge fwd_clk) begin
    rise_data <= adc_data;
  end

  always_ff @(negedge fwd_clk) begin
    fall_data <= adc_data;
  end

  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_frame <= 1'b0;
    end else begin
      rise_frame <= adc_frame;
    end
  end

  // buffer entries, written with the slot word one edge after the slot opens
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always_ff @(posedge fwd_clk) begin
        if (slot_count[$clog2(BUFFER_DEPTH)-1:0] == entry) begin
          storage[entry][lane] <= {rise_data[7*lane+6], fall_data[7*lane+6], rise_data[7*lane+5:7*lane], fall_data[7*lane+5:7*lane]};
        end
      end
    end
  end

  // A second clock toggle on the falling edge. When a rising edge meets
  // clk_core's edge, the falling edge, 45 to 55% of a period later, does not.
  // In test mode the reset pin would have only half a test_clk cycle to
  // release this register, so it takes no reset there and is set by the
  // chain alone.
  logic fall_rst_n;
  assign fall_rst_n = rst_n | test_mode;

  always_ff @(negedge fwd_clk or negedge fall_rst_n) begin
    if (!fall_rst_n) begin
      fall_toggle <= 1'b0;
    end else begin
      fall_toggle <= !fall_toggle;
    end
  end

  // frame lock
  assign at_zero = (slot_count == '0);
  assign frame_error = running && (rise_frame != at_zero);

  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      running <= 1'b0;
      ready <= 1'b0;
      frame_toggle <= 1'b0;
      error_toggle <= 1'b0;
      clock_toggle <= 1'b0;
    end else begin
      clock_toggle <= !clock_toggle;

      slot_count <= rise_frame ? COUNT_BITS'(1) : slot_count + COUNT_BITS'(1);

      if (frame_error) begin
        running <= 1'b0;
      end else if (rise_frame) begin
        running <= 1'b1;
      end

      if (frame_error) begin
        ready <= 1'b0;
      end else if (rise_frame && running) begin
        ready <= 1'b1;
      end

      if (rise_frame) begin
        frame_toggle <= !frame_toggle;
      end

      if (frame_error) begin
        error_toggle <= !error_toggle;
      end
    end
  end

endmodule
