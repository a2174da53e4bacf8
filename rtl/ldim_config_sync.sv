module ldim_config_sync
  import ldim_pkg::*;
(
  input  logic    cfg_clk,
  input  logic    cfg_rst_n,
  input  config_t config_registers,

  input  logic    pix_clk,
  input  logic    pix_rst_n,
  input  logic    capture,
  output config_t config_active
);

  localparam config_t CONFIG_RESET = '{
    enable: 1'b0,
    blend: 8'h80,
    spatial_center: 8'h40,
    spatial_edge: 8'h20,
    spatial_corner: 8'h10,
    temporal: 9'h040,
    level_min: 12'h000,
    spread_shift: 5'h0C,
    gain_max: 16'h4000,
    clip_knee: 10'h380,
    clip_slope: 8'h40
  };

  // request side
  logic       request;
  logic       acknowledge;
  logic       acknowledge_cfg;
  logic [3:0] settle;
  logic       raise;
  config_t    holding;

  ldim_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(acknowledge),
    .q(acknowledge_cfg)
  );

  // after a reset the request stays low for 15 cycles, so the pixel side drops an acknowledge
  // that was still in flight before a new request is raised
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      settle <= 4'd0;
    end else if (settle != 4'd15) begin
      settle <= settle + 4'd1;
    end
  end

  assign raise = (settle == 4'd15) && !request && !acknowledge_cfg;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (request && acknowledge_cfg) begin
      request <= 1'b0;
    end
  end

  // the copy changes only where the request rises, never during reset
  always_ff @(posedge cfg_clk) begin
    if (raise) begin
      holding <= config_registers;
    end
  end

  // acknowledge side
  // the request synchronizer and the acknowledge are not reset with the pixel domain, so a pixel
  // reset neither disturbs a handshake in flight nor makes a copy look new
  logic    request_pix;
  config_t pending;

  ldim_sync u_request_sync (
    .clk(pix_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_pix)
  );

  always_ff @(posedge pix_clk) begin
    acknowledge <= request_pix;
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pending <= CONFIG_RESET;
    end else if (request_pix && !acknowledge) begin
      pending <= holding;
    end
  end

  // capture at the frame start
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      config_active <= CONFIG_RESET;
    end else if (capture) begin
      config_active <= pending;
    end
  end

endmodule
