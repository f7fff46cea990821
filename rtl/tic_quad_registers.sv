module tic_quad_registers
  import tic_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  cfg_sel,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic [15:0]           cfg_rdata,
  input  logic                  active_load,
  input  logic                  skew_load,
  input  logic [3:0]            parity_event,
  input  logic [3:0]            over_range_event,
  input  logic                  frame_error_event,
  input  logic                  slip_event,
  input  logic                  eb_ready,
  input  logic                  released,
  input  logic [4:0]            expected_place,
  output logic [3:0][15:0]      active_offset,
  output logic [3:0][15:0]      active_gain,
  output logic [3:0][15:0]      farrow_skew
);

  localparam logic [5:0] BUFFER_STATUS = 6'h20;
  localparam logic [5:0] FRAME_ERRORS = 6'h21;

  logic              write;
  logic              read;
  logic [3:0][15:0]  shadow_offset;
  logic [3:0][15:0]  shadow_gain;
  logic [3:0][15:0]  shadow_skew;
  logic [3:0][15:0]  active_skew;
  logic [3:0][15:0]  parity_count;
  logic [3:0][15:0]  over_range_count;
  logic [15:0]       frame_error_count;
  logic              frame_error_flag;
  logic              slipped_flag;
  logic              active_clk;
  logic              skew_clk;
  logic              status_write;
  logic [15:0]       buffer_status;
  logic [15:0]       read_value;
  logic              status_read;
  logic              frame_errors_read;
  logic              lane_read;
  logic [1:0]        lane_select;
  logic [2:0]        register_select;

  assign write = cfg_sel && cfg_write;
  assign read = cfg_sel && !cfg_write;

  // shadow sets, one gated bank per register
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic offset_clk;
    logic gain_clk;
    logic skew_clk_lane;
    logic offset_write;
    logic gain_write;
    logic skew_write;
    logic [15:0] offset_value;
    logic [15:0] gain_value;
    logic [15:0] skew_value;

    assign offset_write = write && (cfg_addr == 6'(8 * lane));
    assign gain_write = write && (cfg_addr == 6'(8 * lane + 1));
    assign skew_write = write && (cfg_addr == 6'(8 * lane + 2));

    tic_clock_gate u_offset_gate (
      .clk       (clk_core),
      .enable    (offset_write),
      .test_mode (test_mode),
      .gated_clk (offset_clk)
    );

    tic_clock_gate u_gain_gate (
      .clk       (clk_core),
      .enable    (gain_write),
      .test_mode (test_mode),
      .gated_clk (gain_clk)
    );

    tic_clock_gate u_skew_gate (
      .clk       (clk_core),
      .enable    (skew_write),
      .test_mode (test_mode),
      .gated_clk (skew_clk_lane)
    );

    always_ff @(posedge offset_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        offset_value <= '0;
      end else begin
        offset_value <= cfg_wdata;
      end
    end

    assign shadow_offset[lane] = offset_value;

    always_ff @(posedge gain_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        gain_value <= GAIN_ONE;
      end else begin
        gain_value <= cfg_wdata;
      end
    end

    assign shadow_gain[lane] = gain_value;

    always_ff @(posedge skew_clk_lane or negedge core_rst_n) begin
      if (!core_rst_n) begin
        skew_value <= '0;
      end else begin
        skew_value <= cfg_wdata;
      end
    end

    assign shadow_skew[lane] = skew_value;

    // error counters
    tic_quad_counter u_parity_counter (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .clear       (write && (cfg_addr == 6'(8 * lane + 6))),
      .count_event (parity_event[lane]),
      .count       (parity_count[lane])
    );

    tic_quad_counter u_over_range_counter (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .clear       (write && (cfg_addr == 6'(8 * lane + 7))),
      .count_event (over_range_event[lane]),
      .count       (over_range_count[lane])
    );
  end

  // active set, loaded by the commit as it reaches the read
  tic_clock_gate u_active_gate (
    .clk       (clk_core),
    .enable    (active_load),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_offset <= '0;
      active_gain <= {4{GAIN_ONE}};
      active_skew <= '0;
    end else begin
      active_offset <= shadow_offset;
      active_gain <= shadow_gain;
      active_skew <= shadow_skew;
    end
  end

  // skew used by the product, loaded as the commit slot reaches the farrow
  // a second commit within seven cycles would reach this register early, the
  // register port cannot issue commits that close together
  tic_clock_gate u_skew_gate (
    .clk       (clk_core),
    .enable    (skew_load),
    .test_mode (test_mode),
    .gated_clk (skew_clk)
  );

  always_ff @(posedge skew_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      farrow_skew <= '0;
    end else begin
      farrow_skew <= active_skew;
    end
  end

  // buffer status and frame errors
  tic_quad_counter u_frame_error_counter (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .clear       (write && (cfg_addr == FRAME_ERRORS)),
    .count_event (frame_error_event),
    .count       (frame_error_count)
  );

  assign status_write = write && (cfg_addr == BUFFER_STATUS);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_error_flag <= 1'b0;
      slipped_flag <= 1'b0;
    end else begin
      frame_error_flag <= (frame_error_flag && !(status_write && cfg_wdata[2])) || frame_error_event;
      slipped_flag <= (slipped_flag && !(status_write && cfg_wdata[3])) || (slip_event && released);
    end
  end

  assign buffer_status = {7'd0, expected_place, slipped_flag, frame_error_flag, released, eb_ready};

  // read data
  assign status_read = cfg_addr == BUFFER_STATUS;
  assign frame_errors_read = cfg_addr == FRAME_ERRORS;
  assign lane_read = !cfg_addr[5];
  assign lane_select = cfg_addr[4:3];
  assign register_select = cfg_addr[2:0];

  always_comb begin
    read_value = '0;
    if (status_read) begin
      read_value = buffer_status;
    end else if (frame_errors_read) begin
      read_value = frame_error_count;
    end else if (lane_read) begin
      case (register_select)
        3'd0: read_value = shadow_offset[lane_select];
        3'd1: read_value = shadow_gain[lane_select];
        3'd2: read_value = shadow_skew[lane_select];
        3'd3: read_value = active_offset[lane_select];
        3'd4: read_value = active_gain[lane_select];
        3'd5: read_value = active_skew[lane_select];
        3'd6: read_value = parity_count[lane_select];
        default: read_value = over_range_count[lane_select];
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read ? read_value : 16'd0;
    end
  end

endmodule
