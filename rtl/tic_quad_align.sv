module tic_quad_align (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       adc_rst_n,
  input  logic       frame_toggle,
  input  logic       error_toggle,
  input  logic       clock_toggle,
  input  logic       fall_toggle,
  input  logic       ready,
  input  logic       eb_release,
  output logic       eb_ready,
  output logic       eb_frame,
  output logic       eb_slip,
  output logic [15:0] read_select,
  output logic       released,
  output logic [4:0] expected_place,
  output logic       frame_error_event,
  output logic       slip_event
);

  logic       adc_running;
  logic       frame_sync;
  logic       frame_last;
  logic       error_sync;
  logic       error_last;
  logic       error_pending;
  logic       clock_sync;
  logic       clock_last;
  logic       fall_sync;
  logic       fall_last;
  logic       clock_moved;
  logic [1:0] still_count;
  logic       clock_stopped;
  logic       ready_sync;
  logic [4:0] read_count;
  logic [4:0] frame_age;
  logic [4:0] place_offset;
  logic       place_fail;

  // crossings from fwd_clk
  tic_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_adc_reset_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (adc_rst_n),
    .q     (adc_running)
  );

  // The toggle synchronizers and their edge flops stay out of the core reset.
  // Cleared by rst_core_n alone while a toggle is at 1, they would show a
  // false marker, frame error or clock stop as the reset ends.
  tic_sync u_frame_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (frame_toggle),
    .q     (frame_sync)
  );

  tic_sync u_error_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (error_toggle),
    .q     (error_sync)
  );

  tic_sync u_clock_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (clock_toggle),
    .q     (clock_sync)
  );

  tic_sync u_fall_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (fall_toggle),
    .q     (fall_sync)
  );

  tic_sync u_ready_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ready),
    .q     (ready_sync)
  );

  // an adc reset clears the toggles, which looks like an event on the core
  // side, so an error edge is held one cycle and dropped if the reset is seen
  assign frame_error_event = error_pending && adc_running;

  always_ff @(posedge clk_core) begin
    frame_last <= frame_sync;
    error_last <= error_sync;
    clock_last <= clock_sync;
    fall_last <= fall_sync;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_pending <= 1'b0;
      eb_frame <= 1'b0;
    end else begin
      error_pending <= error_sync != error_last;
      eb_frame <= (frame_sync != frame_last) && adc_running;
    end
  end

  // forwarded clock watch
  // A running fwd_clk changes at least one of its two toggles between any two
  // clk_core edges. A first stage whose input changes in its aperture may
  // resolve either way, so a rising edge that meets clk_core's edge can leave
  // the rising toggle unchanged in every cycle; the falling edge, 45 to 55% of
  // a period away, then changes the falling toggle in every cycle, and the
  // other way round. Two cycles running without a change of either toggle
  // mean that the clock has stopped, and the quad slips before the read
  // reaches an entry that was never written.
  assign clock_moved = (clock_sync != clock_last) || (fall_sync != fall_last);
  assign clock_stopped = still_count == 2'd2;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      still_count <= 2'd0;
      eb_ready <= 1'b0;
    end else begin
      if (clock_moved) begin
        still_count <= 2'd0;
      end else if (!clock_stopped) begin
        still_count <= still_count + 2'd1;
      end
      eb_ready <= ready_sync && !clock_stopped;
    end
  end

  // read count, 0 in the cycle after the release
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= '0;
    end else if (eb_release) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 5'd1;
    end
  end

  // one-hot copy of read_count[3:0] for the buffer read
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_select <= 16'd1;
    end else if (eb_release) begin
      read_select <= 16'd1;
    end else begin
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  // arrival place, kept from release to the next release
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_age <= '1;
    end else if (eb_frame) begin
      frame_age <= 5'd1;
    end else if (frame_age != '1) begin
      frame_age <= frame_age + 5'd1;
    end
  end

  assign place_offset = read_count - expected_place;
  assign place_fail = eb_frame && released && (place_offset != 5'd0) && (place_offset != 5'd1) && (place_offset != 5'd31);
  assign slip_event = !adc_running || clock_stopped || place_fail || frame_error_event;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected_place <= '0;
      released <= 1'b0;
      eb_slip <= 1'b0;
    end else begin
      if (eb_release) begin
        expected_place <= ~frame_age;
      end
      released <= (released || eb_release) && !slip_event;
      eb_slip <= slip_event;
    end
  end

endmodule
