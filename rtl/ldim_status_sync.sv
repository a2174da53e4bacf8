module ldim_status_sync
  import ldim_pkg::*;
(
  input  logic       pix_clk,
  input  logic       pix_rst_n,
  input  logic [3:0] errors,
  input  status_t    status_pix,

  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  output logic [3:0] error_events,
  output status_t    status_cfg
);

  // request side
  logic       request;
  logic       acknowledge;
  logic       acknowledge_pix;
  logic [3:0] settle;
  logic       copy;
  logic [3:0] errors_pending;
  logic [3:0] errors_holding;
  status_t    status_holding;

  ldim_sync u_acknowledge_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(acknowledge),
    .q(acknowledge_pix)
  );

  // after a reset the request stays low for 15 cycles, longer than the register side takes to
  // drop an acknowledge that was still in flight, before a new request is raised
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      settle <= 4'd0;
    end else if (settle != 4'd15) begin
      settle <= settle + 4'd1;
    end
  end

  assign copy = (settle == 4'd15) && !request && !acknowledge_pix;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      request <= 1'b0;
    end else if (copy) begin
      request <= 1'b1;
    end else if (request && acknowledge_pix) begin
      request <= 1'b0;
    end
  end

  // an error in the cycle of the copy goes with it
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      errors_pending <= 4'd0;
    end else if (copy) begin
      errors_pending <= 4'd0;
    end else begin
      errors_pending <= errors_pending | errors;
    end
  end

  // the copy changes only where the request rises, never during reset
  always_ff @(posedge pix_clk) begin
    if (copy) begin
      errors_holding <= errors_pending | errors;
      status_holding <= status_pix;
    end
  end

  // acknowledge side
  // the request synchronizer and the acknowledge are not reset with the register domain, so a
  // register reset neither disturbs a handshake in flight nor makes a copy look new
  logic request_cfg;
  logic take;

  ldim_sync u_request_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_cfg)
  );

  always_ff @(posedge cfg_clk) begin
    acknowledge <= request_cfg;
  end

  assign take = request_cfg && !acknowledge;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      error_events <= 4'd0;
      status_cfg <= '0;
    end else begin
      error_events <= take ? errors_holding : 4'd0;
      if (take) begin
        status_cfg <= status_holding;
      end
    end
  end

endmodule
