module tic_release (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [3:0]  eb_ready,
  input  logic [3:0]  eb_frame,
  input  logic [3:0]  eb_slip,
  output logic        eb_release,
  output logic [3:0]  quad_release,
  output logic        aligned,
  output logic        output_enable,
  output logic        slip,
  output logic        raw_valid,
  output logic        raw_first,
  input  logic        slip_count_clear,
  output logic [15:0] slip_count
);

  // The last arrival of a round may come this many cycles after the first.
  // A quad that slipped can stay a few cycles off, and it must be released
  // again. A wider window would let the earliest quad pass the latency bound
  // of 24 cycles once it drifts to the slip limit.
  localparam int WINDOW_CYCLES = 4;

  // raw samples reach the estimator three cycles after the buffer read address
  localparam int RAW_DELAY = 3;

  logic       any_slip;
  logic       all_ready;
  logic       collecting;
  logic [3:0] frames_seen;
  logic [3:0] arrivals;
  logic       round_complete;
  logic       round_expired;
  logic [2:0] window_count;
  logic       release_lost;

  assign any_slip = |eb_slip;
  assign all_ready = &eb_ready;
  assign collecting = all_ready & !any_slip & !aligned & !eb_release;
  assign arrivals = frames_seen | eb_frame;
  assign round_complete = &arrivals;
  assign round_expired = (frames_seen != 4'd0) & (window_count == 3'(WINDOW_CYCLES));

  // frame round
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frames_seen <= 4'd0;
      window_count <= 3'd0;
    end else if (!collecting || round_complete || round_expired) begin
      frames_seen <= 4'd0;
      window_count <= 3'd0;
    end else if (arrivals != 4'd0) begin
      frames_seen <= arrivals;
      window_count <= window_count + 3'd1;
    end
  end

  // release and alignment
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      eb_release <= 1'b0;
      aligned <= 1'b0;
    end else begin
      eb_release <= collecting & round_complete;
      if (any_slip) begin
        aligned <= 1'b0;
      end else if (eb_release) begin
        aligned <= 1'b1;
      end
    end
  end

  // Each quad takes the release from a copy of its own, loaded in the same
  // cycle as eb_release, so that no one register drives all four quads.
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_release
    (* keep *) always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        quad_release[quad] <= 1'b0;
      end else begin
        quad_release[quad] <= collecting & round_complete;
      end
    end
  end

  // the output register drops dsp_valid in the cycle after a slip
  assign output_enable = aligned & !any_slip;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slip <= 1'b0;
    end else begin
      slip <= any_slip;
    end
  end

  // read count, zero in the first read after release
  logic [4:0]           read_count;
  logic [RAW_DELAY-1:0] valid_pipe;
  logic [RAW_DELAY-1:0] first_pipe;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 5'd0;
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      if (eb_release) begin
        read_count <= 5'd0;
      end else begin
        read_count <= read_count + 5'd1;
      end
      valid_pipe <= {valid_pipe[RAW_DELAY-2:0], aligned};
      first_pipe <= {first_pipe[RAW_DELAY-2:0], aligned & (read_count == 5'd0)};
    end
  end

  assign raw_valid = valid_pipe[RAW_DELAY-1];
  assign raw_first = first_pipe[RAW_DELAY-1];

  // Slip counter. The event and the clear are registered first and counted a
  // cycle later, both alike, because the quads' slip lines and the alignment
  // come from across the die.
  logic lost_event;
  logic clear_event;

  assign release_lost = any_slip & (aligned | eb_release);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lost_event <= 1'b0;
      clear_event <= 1'b0;
    end else begin
      lost_event <= release_lost;
      clear_event <= slip_count_clear;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= 16'd0;
    end else if (clear_event) begin
      slip_count <= {15'd0, lost_event};
    end else if (lost_event && slip_count != 16'hFFFF) begin
      slip_count <= slip_count + 16'd1;
    end
  end

endmodule
