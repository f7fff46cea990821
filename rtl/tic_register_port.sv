module tic_register_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        host_start,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [15:0] host_wdata,
  input  logic        host_done,
  input  logic [15:0] host_rdata
);

  logic        pin_req;
  logic        pin_write;
  logic [9:0]  pin_addr;
  logic [15:0] pin_wdata;

  logic        request_level;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [15:0] held_wdata;
  logic        request_start;

  logic        done_level;
  logic        done_seen;
  logic        core_up;
  logic        core_live;
  logic [3:0]  live_count;
  logic        request_seen;
  logic [15:0] read_hold;

  // pin registers
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pin_req <= 1'b0;
      pin_write <= 1'b0;
      pin_addr <= 10'd0;
      pin_wdata <= 16'd0;
    end else begin
      pin_req <= reg_req;
      pin_write <= reg_write;
      pin_addr <= reg_addr;
      pin_wdata <= reg_wdata;
    end
  end

  // request level, with the access fields held while it is high
  assign request_start = pin_req & !request_level & !reg_ack & !done_seen;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else if (request_start) begin
      request_level <= 1'b1;
    end else if (done_seen && core_up) begin
      request_level <= 1'b0;
    end
  end

  // The held fields have no reset. A clk_reg reset drops the request level
  // while clk_core may still be taking these fields, and they must not move
  // under it.
  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      held_write <= pin_write;
      held_addr <= pin_addr;
      held_wdata <= pin_wdata;
    end
  end

  // The core side's state crosses into clk_reg as a level on a two-flop
  // synchronizer, so that the acknowledge and the request level see one value
  // of it in each clk_reg cycle. core_live falls at once with the core reset
  // and rises 16 clk_core cycles after the core side has left reset, more
  // than two clk_reg periods later, so that clk_reg sees every core reset.
  // By the time core_up rises again, the done level from before the reset has
  // left done_seen, and only an access made after the reset is acknowledged.
  tic_sync u_core_live_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_live),
    .q     (core_up)
  );

  // acknowledge
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end else if (request_level && done_seen && core_up) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_hold;
    end else if (!pin_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end
  end

  tic_sync u_done_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (done_level),
    .q     (done_seen)
  );

  tic_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // The response is registered where it enters the port, so that the wires
  // from the decode get a cycle of their own.
  logic        access_done;
  logic [15:0] access_rdata;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= host_done;
    end
  end

  always_ff @(posedge clk_core) begin
    access_rdata <= host_rdata;
  end

  // core side
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_count <= 4'd0;
      core_live <= 1'b0;
    end else if (!core_live) begin
      live_count <= live_count + 4'd1;
      core_live <= live_count == 4'd15;
    end
  end

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DROPPED,
    DONE
  } core_state_t;

  core_state_t core_state;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= IDLE;
      done_level <= 1'b0;
      host_start <= 1'b0;
    end else begin
      host_start <= 1'b0;
      case (core_state)
        IDLE: begin
          if (request_seen) begin
            core_state <= ACCESS;
            host_start <= 1'b1;
          end
        end
        ACCESS: begin
          if (access_done && request_seen) begin
            core_state <= DONE;
            done_level <= 1'b1;
          end else if (access_done) begin
            core_state <= IDLE;
          end else if (!request_seen) begin
            core_state <= DROPPED;
          end
        end
        DROPPED: begin
          if (access_done) begin
            core_state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= IDLE;
            done_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // the access fields are only read from host_start on, so they need no reset
  always_ff @(posedge clk_core) begin
    if (core_state == IDLE && request_seen) begin
      host_write <= held_write;
      host_addr <= held_addr;
      host_wdata <= held_wdata;
    end
  end

  // The read data has no core reset. clk_reg may take it in the cycles in
  // which a core reset is on its way through u_core_live_sync, and it must not
  // move under that load; clk_reg only takes it after a done level.
  always_ff @(posedge clk_core) begin
    if (core_state == ACCESS && access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
