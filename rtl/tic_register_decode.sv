module tic_register_decode (
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic             host_start,
  input  logic             host_write,
  input  logic [9:0]       host_addr,
  input  logic [15:0]      host_wdata,
  output logic             host_done,
  output logic [15:0]      host_rdata,

  output logic             cal_start,
  output logic [12:0]      tone_k,
  output logic [15:0]      mag_min,
  input  logic             cal_busy,
  input  logic             cal_done,
  input  logic             cal_fail,
  input  logic [4:0]       cal_cause,
  input  logic             est_cfg_req,
  input  logic [1:0]       est_cfg_quad,
  input  logic [5:0]       est_cfg_addr,
  input  logic [15:0]      est_cfg_wdata,
  input  logic             est_cfg_commit,

  input  logic             aligned,
  input  logic [15:0]      slip_count,
  output logic             slip_count_clear,

  output logic [3:0]       cfg_sel,
  output logic [3:0]       cfg_write,
  output logic [3:0][5:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  output logic [3:0]       cfg_commit,
  input  logic [3:0][15:0] cfg_rdata
);

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CONTROL = 3'd1;
  localparam logic [2:0] ADDR_STATUS = 3'd2;
  localparam logic [2:0] ADDR_CAL_CAUSE = 3'd3;
  localparam logic [2:0] ADDR_TONE = 3'd4;
  localparam logic [2:0] ADDR_MAG_MIN = 3'd5;
  localparam logic [2:0] ADDR_COMMIT = 3'd6;
  localparam logic [2:0] ADDR_SLIP_COUNT = 3'd7;

  localparam logic [15:0] BLOCK_ID = 16'h5C16;
  localparam logic [15:0] MAG_MIN_RESET = 16'h0010;

  // address decode, registered once after host_start
  logic       serve;
  logic       host_pending;
  logic       top_space;
  logic       quad_space;
  logic       shadow_target;
  logic       commit_target;
  logic [7:0] top_register;
  logic [3:0] quad_target;
  logic       write_request;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else begin
      host_pending <= host_start | (host_pending & !serve);
    end
  end

  always_ff @(posedge clk_core) begin
    if (host_start) begin
      top_space <= host_addr[9:3] == 7'd0;
      quad_space <= host_addr[9:8] == 2'b01;
      shadow_target <= (host_addr[9:8] == 2'b01) & !host_addr[5] & (host_addr[2:0] <= 3'd2);
      commit_target <= (host_addr[9:3] == 7'd0) & (host_addr[2:0] == ADDR_COMMIT);
      top_register <= 8'b1 << host_addr[2:0];
      quad_target <= 4'b1 << host_addr[7:6];
      write_request <= host_write;
    end
  end

  // service, the estimator has the coefficient bus in every cycle it asks for it
  logic host_dropped;
  logic bus_needed;
  logic quad_go;
  logic top_write;

  assign host_dropped = write_request & cal_busy & (shadow_target | commit_target);
  assign bus_needed = quad_space & !host_dropped;
  assign serve = host_pending & !(bus_needed & est_cfg_req);
  assign quad_go = serve & bus_needed;
  assign top_write = serve & write_request & top_space & !host_dropped;

  // top register writes
  logic control_write;
  logic status_write;
  logic start_allowed;

  assign control_write = top_write & top_register[ADDR_CONTROL];
  assign status_write = top_write & top_register[ADDR_STATUS];
  assign start_allowed = control_write & host_wdata[0] & !cal_busy;

  logic       cal_done_flag;
  logic       cal_fail_flag;
  logic       host_dropped_flag;
  logic [4:0] cause_reg;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cal_start <= 1'b0;
      tone_k <= 13'd0;
      mag_min <= MAG_MIN_RESET;
      slip_count_clear <= 1'b0;
    end else begin
      cal_start <= start_allowed;
      slip_count_clear <= top_write & top_register[ADDR_SLIP_COUNT];
      if (top_write && top_register[ADDR_TONE]) begin
        tone_k <= host_wdata[12:0];
      end
      if (top_write && top_register[ADDR_MAG_MIN]) begin
        mag_min <= host_wdata;
      end
    end
  end

  // status, a set in the cycle of its clear wins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cal_done_flag <= 1'b0;
      cal_fail_flag <= 1'b0;
      host_dropped_flag <= 1'b0;
      cause_reg <= 5'd0;
    end else begin
      cal_done_flag <= cal_done | (cal_done_flag & !(status_write & host_wdata[2]));
      cal_fail_flag <= cal_fail | (cal_fail_flag & !(status_write & host_wdata[3]));
      host_dropped_flag <= (serve & host_dropped) | (host_dropped_flag & !(status_write & host_wdata[4]));
      if (cal_fail) begin
        cause_reg <= cal_cause;
      end else if (start_allowed) begin
        cause_reg <= 5'd0;
      end
    end
  end

  // top read data
  logic [15:0] top_rdata;

  always_comb begin
    top_rdata = 16'd0;
    if (top_register[ADDR_ID]) top_rdata = BLOCK_ID;
    if (top_register[ADDR_STATUS]) top_rdata = {11'd0, host_dropped_flag, cal_fail_flag, cal_done_flag, cal_busy, aligned};
    if (top_register[ADDR_CAL_CAUSE]) top_rdata = {11'd0, cause_reg};
    if (top_register[ADDR_TONE]) top_rdata = {3'd0, tone_k};
    if (top_register[ADDR_MAG_MIN]) top_rdata = mag_min;
    if (top_register[ADDR_SLIP_COUNT]) top_rdata = slip_count;
  end

  // coefficient bus, a central stage and one stage beside each quad
  logic [3:0]  bus_sel;
  logic        bus_write;
  logic [5:0]  bus_addr;
  logic [15:0] bus_wdata;
  logic        bus_commit;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bus_sel <= 4'd0;
      bus_write <= 1'b0;
      bus_commit <= 1'b0;
    end else begin
      if (est_cfg_req) begin
        bus_sel <= 4'b0001 << est_cfg_quad;
        bus_write <= 1'b1;
      end else if (quad_go) begin
        bus_sel <= quad_target;
        bus_write <= write_request;
      end else begin
        bus_sel <= 4'd0;
        bus_write <= 1'b0;
      end
      bus_commit <= est_cfg_commit | (top_write & commit_target);
    end
  end

  always_ff @(posedge clk_core) begin
    if (est_cfg_req) begin
      bus_addr <= est_cfg_addr;
      bus_wdata <= est_cfg_wdata;
    end else begin
      bus_addr <= host_addr[5:0];
      bus_wdata <= host_wdata;
    end
  end

  // Every quad has its own copy of the bus, because the quads decode it late
  // in their cycle and a shared register cannot sit near all four. The copies
  // are kept, or synthesis would merge them back into one.
  for (genvar q = 0; q < 4; q++) begin : g_quad_bus
    (* keep *) always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        cfg_sel[q] <= 1'b0;
        cfg_write[q] <= 1'b0;
        cfg_commit[q] <= 1'b0;
      end else begin
        cfg_sel[q] <= bus_sel[q];
        cfg_write[q] <= bus_write;
        cfg_commit[q] <= bus_commit;
      end
    end

    (* keep *) always_ff @(posedge clk_core) begin
      cfg_addr[q] <= bus_addr;
      cfg_wdata[q] <= bus_wdata;
    end
  end

  // response, quad read data four cycles after the service cycle
  localparam int QUAD_TURNAROUND = 4;

  logic [QUAD_TURNAROUND-1:0] quad_wait;
  logic                       quad_read;
  logic [3:0][15:0]           quad_rdata;
  logic [15:0]                quad_rdata_any;

  // a quad's read data is 0 unless it was read, so the four are simply ORed
  always_ff @(posedge clk_core) begin
    quad_rdata <= cfg_rdata;
  end

  assign quad_rdata_any = quad_rdata[0] | quad_rdata[1] | quad_rdata[2] | quad_rdata[3];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      quad_wait <= '0;
      quad_read <= 1'b0;
      host_done <= 1'b0;
      host_rdata <= 16'd0;
    end else begin
      quad_wait <= {quad_wait[QUAD_TURNAROUND-2:0], quad_go};
      if (quad_go) begin
        quad_read <= !write_request;
      end
      if (quad_wait[QUAD_TURNAROUND-1]) begin
        host_done <= 1'b1;
        host_rdata <= quad_read ? quad_rdata_any : 16'd0;
      end else if (serve && !quad_go) begin
        host_done <= 1'b1;
        host_rdata <= (top_space && !write_request) ? top_rdata : 16'd0;
      end else begin
        host_done <= 1'b0;
      end
    end
  end

endmodule
