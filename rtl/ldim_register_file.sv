module ldim_register_file
  import ldim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  // register fields and pixel-domain state
  output config_t     config_registers,
  input  logic [3:0]  error_events,
  input  status_t     status,

  // table windows on port 0 of the coefficient and curve memories
  output logic [3:0]  table_en,
  output logic        table_we,
  output logic [8:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] coef_rdata0,
  input  logic [31:0] coef_rdata1,
  input  logic [31:0] coef_rdata2,
  input  logic [31:0] curve_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4C44_4D01;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h003;
  localparam logic [11:0] ADDR_BLEND = 12'h004;
  localparam logic [11:0] ADDR_SPATIAL = 12'h005;
  localparam logic [11:0] ADDR_TEMPORAL = 12'h006;
  localparam logic [11:0] ADDR_LEVEL_MIN = 12'h007;
  localparam logic [11:0] ADDR_SPREAD = 12'h008;
  localparam logic [11:0] ADDR_GAIN_MAX = 12'h009;
  localparam logic [11:0] ADDR_CLIP = 12'h00A;
  localparam logic [11:0] ADDR_FRAMES = 12'h00B;
  localparam logic [11:0] ADDR_STATE = 12'h00C;
  localparam logic [11:0] ADDR_ROW_CYCLES = 12'h00D;

  // window decode
  logic [3:0] window;
  logic       window_hit;

  assign window[0] = cfg_addr[11:9] == 3'd2;
  assign window[1] = cfg_addr[11:9] == 3'd3;
  assign window[2] = cfg_addr[11:9] == 3'd4;
  assign window[3] = cfg_addr[11:8] == 4'd3;
  assign window_hit = |window;

  // transfer sequence
  // count is 1 in the cycle before the acknowledge, so it starts at 1 for a register and at 3 for a table word
  logic [1:0] count;
  logic       start;
  logic       finish;
  logic       register_write;

  assign start = cfg_req && !cfg_ack && (count == 2'd0);
  assign finish = count == 2'd1;
  assign register_write = finish && cfg_we && !window_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (start) begin
      count <= window_hit ? 2'd3 : 2'd1;
    end else if (count != 2'd0) begin
      count <= count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= finish;
    end
  end

  // table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 4'd0;
    end else begin
      table_en <= start ? window : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_we <= cfg_we;
      table_addr <= cfg_addr[8:0];
      table_wdata <= cfg_wdata;
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_registers.enable <= 1'b0;
      config_registers.blend <= 8'h80;
      config_registers.spatial_center <= 8'h40;
      config_registers.spatial_edge <= 8'h20;
      config_registers.spatial_corner <= 8'h10;
      config_registers.temporal <= 9'h040;
      config_registers.level_min <= 12'h000;
      config_registers.spread_shift <= 5'h0C;
      config_registers.gain_max <= 16'h4000;
      config_registers.clip_knee <= 10'h380;
      config_registers.clip_slope <= 8'h40;
    end else if (register_write) begin
      case (cfg_addr)
        ADDR_CTRL: begin
          config_registers.enable <= cfg_wdata[0];
        end
        ADDR_BLEND: begin
          config_registers.blend <= cfg_wdata[7:0];
        end
        ADDR_SPATIAL: begin
          config_registers.spatial_center <= cfg_wdata[7:0];
          config_registers.spatial_edge <= cfg_wdata[15:8];
          config_registers.spatial_corner <= cfg_wdata[23:16];
        end
        ADDR_TEMPORAL: begin
          config_registers.temporal <= cfg_wdata[8:0];
        end
        ADDR_LEVEL_MIN: begin
          config_registers.level_min <= cfg_wdata[11:0];
        end
        ADDR_SPREAD: begin
          config_registers.spread_shift <= cfg_wdata[4:0];
        end
        ADDR_GAIN_MAX: begin
          config_registers.gain_max <= cfg_wdata[15:0];
        end
        ADDR_CLIP: begin
          config_registers.clip_knee <= cfg_wdata[9:0];
          config_registers.clip_slope <= cfg_wdata[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // sticky status and interrupt
  logic [3:0] status_bits;
  logic [3:0] status_clear;
  logic [3:0] status_next;
  logic [3:0] irq_enable;
  logic [3:0] irq_enable_next;

  assign status_clear = (register_write && (cfg_addr == ADDR_STATUS)) ? cfg_wdata[3:0] : 4'd0;
  assign status_next = (status_bits & ~status_clear) | error_events;
  assign irq_enable_next = (register_write && (cfg_addr == ADDR_IRQ_ENABLE)) ? cfg_wdata[3:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_bits <= 4'd0;
      irq_enable <= 4'd0;
      cfg_irq <= 1'b0;
    end else begin
      status_bits <= status_next;
      irq_enable <= irq_enable_next;
      cfg_irq <= |(status_next & irq_enable_next);
    end
  end

  // read data
  logic [31:0] register_data;
  logic [31:0] table_data;

  always_comb begin
    case (cfg_addr)
      ADDR_ID: register_data = BLOCK_ID;
      ADDR_CTRL: register_data = {31'd0, config_registers.enable};
      ADDR_STATUS: register_data = {28'd0, status_bits};
      ADDR_IRQ_ENABLE: register_data = {28'd0, irq_enable};
      ADDR_BLEND: register_data = {24'd0, config_registers.blend};
      ADDR_SPATIAL: register_data = {8'd0, config_registers.spatial_corner, config_registers.spatial_edge, config_registers.spatial_center};
      ADDR_TEMPORAL: register_data = {23'd0, config_registers.temporal};
      ADDR_LEVEL_MIN: register_data = {20'd0, config_registers.level_min};
      ADDR_SPREAD: register_data = {27'd0, config_registers.spread_shift};
      ADDR_GAIN_MAX: register_data = {16'd0, config_registers.gain_max};
      ADDR_CLIP: register_data = {8'd0, config_registers.clip_slope, 6'd0, config_registers.clip_knee};
      ADDR_FRAMES: register_data = {status.skipped_sets, status.good_frames};
      ADDR_STATE: register_data = {27'd0, status.stream_busy, status.newest_bank, status.grid_valid, status.levels_valid, status.enable_taken};
      ADDR_ROW_CYCLES: register_data = {18'd0, status.row_cycles};
      default: register_data = 32'd0;
    endcase
  end

  always_comb begin
    case (window)
      4'b0001: table_data = coef_rdata0;
      4'b0010: table_data = coef_rdata1;
      4'b0100: table_data = coef_rdata2;
      default: table_data = curve_rdata;
    endcase
  end

  // the memories' read data is undefined outside a read, so it is taken only in the acknowledge cycle of a table read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (finish && !cfg_we) begin
      cfg_rdata <= window_hit ? table_data : register_data;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
