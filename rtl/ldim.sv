module ldim
  import ldim_pkg::*;
(
  // clocks and resets
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        led_clk,
  input  logic        led_rst_n,
  input  logic        scan_clk,

  // video in
  input  logic        vin_de,
  input  logic        vin_hsync,
  input  logic        vin_vsync,
  input  logic [59:0] vin_data,

  // video out
  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync,
  output logic [59:0] vout_data,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  // driver link
  output logic        led_valid,
  input  logic        led_ready,
  output logic [9:0]  led_zone,
  output logic [11:0] led_level,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // clock roots
  logic pix_clk_root;
  logic cfg_clk_root;
  logic led_clk_root;

  ldim_clock_mux u_pix_clock_mux (
    .func_clk(pix_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(pix_clk_root)
  );

  ldim_clock_mux u_cfg_clock_mux (
    .func_clk(cfg_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_clk_root)
  );

  ldim_clock_mux u_led_clock_mux (
    .func_clk(led_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(led_clk_root)
  );

  // reset synchronizers
  logic pix_reset_n;
  logic cfg_reset_n;
  logic led_reset_n;
  logic led_reset_in_pix_n;
  logic pix_reset_in_led_n;

  ldim_reset_sync u_pix_reset_sync (
    .clk(pix_clk_root),
    .rst_in_n(pix_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(pix_reset_n)
  );

  ldim_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk_root),
    .rst_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_reset_n)
  );

  ldim_reset_sync u_led_reset_sync (
    .clk(led_clk_root),
    .rst_in_n(led_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(led_reset_n)
  );

  // each side of the level FIFO also sees the other side's reset
  ldim_reset_sync u_led_reset_in_pix (
    .clk(pix_clk_root),
    .rst_in_n(led_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(led_reset_in_pix_n)
  );

  ldim_reset_sync u_pix_reset_in_led (
    .clk(led_clk_root),
    .rst_in_n(pix_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(pix_reset_in_led_n)
  );

  logic fifo_write_reset_n;
  logic fifo_read_reset_n;

  assign fifo_write_reset_n = pix_reset_n & led_reset_in_pix_n;
  assign fifo_read_reset_n = led_reset_n & pix_reset_in_led_n;

  // video timing
  logic        pos_de;
  logic        pos_line_start;
  logic        pos_line_end;
  logic [9:0]  pos_x;
  logic [10:0] pos_y;
  logic [59:0] pos_data;
  logic        frame_start;
  logic        frame_good;
  logic [3:0]  frame_errors;

  ldim_video_timing u_video_timing (
    .clk(pix_clk_root),
    .rst_n(pix_reset_n),
    .vin_de(vin_de),
    .vin_hsync(vin_hsync),
    .vin_vsync(vin_vsync),
    .vin_data(vin_data),
    .pos_de(pos_de),
    .pos_line_start(pos_line_start),
    .pos_line_end(pos_line_end),
    .pos_x(pos_x),
    .pos_y(pos_y),
    .pos_data(pos_data),
    .frame_start(frame_start),
    .frame_good(frame_good),
    .frame_errors(frame_errors),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync)
  );

  // configuration crossing and capture
  config_t config_registers;
  config_t config_active;

  ldim_config_sync u_config_sync (
    .cfg_clk(cfg_clk_root),
    .cfg_rst_n(cfg_reset_n),
    .config_registers(config_registers),
    .pix_clk(pix_clk_root),
    .pix_rst_n(pix_reset_n),
    .capture(frame_start),
    .config_active(config_active)
  );

  // sequencer and bank ownership
  logic       level_start;
  logic       level_first;
  logic       level_target;
  logic       level_prev;
  logic       level_busy;
  logic       level_done;
  logic       row_start;
  logic [6:0] row_index;
  logic [1:0] row_slot;
  logic       row_bank;
  logic       row_busy;
  logic       row_done;
  logic       grid_valid;
  logic       grid_ready;
  logic       stream_start;
  logic       stream_bank;
  logic       stream_busy;
  status_t    status_pix;

  ldim_sequencer u_sequencer (
    .clk(pix_clk_root),
    .rst_n(pix_reset_n),
    .frame_start(frame_start),
    .frame_good(frame_good),
    .frame_errors(frame_errors),
    .pos_line_start(pos_line_start),
    .pos_y(pos_y),
    .enable(config_active.enable),
    .link_reset_n(led_reset_in_pix_n),
    .level_start(level_start),
    .level_first(level_first),
    .level_target(level_target),
    .level_prev(level_prev),
    .level_busy(level_busy),
    .level_done(level_done),
    .row_start(row_start),
    .row_index(row_index),
    .row_slot(row_slot),
    .row_bank(row_bank),
    .row_busy(row_busy),
    .row_done(row_done),
    .grid_valid(grid_valid),
    .grid_ready(grid_ready),
    .stream_start(stream_start),
    .stream_bank(stream_bank),
    .stream_busy(stream_busy),
    .status(status_pix)
  );

  // statistics
  logic        stats_ram0_en;
  logic        stats_ram0_we;
  logic [3:0]  stats_ram0_wmask;
  logic [8:0]  stats_ram0_addr;
  logic [31:0] stats_ram0_wdata;
  logic        stats_ram1_en;
  logic [8:0]  stats_ram1_addr;
  logic [31:0] stats_rdata0;
  logic [31:0] stats_rdata1;

  ldim_statistics u_statistics (
    .clk(pix_clk_root),
    .rst_n(pix_reset_n),
    .frame_start(frame_start),
    .pos_de(pos_de),
    .pos_x(pos_x),
    .pos_y(pos_y),
    .pos_data(pos_data),
    .ram0_en(stats_ram0_en),
    .ram0_we(stats_ram0_we),
    .ram0_wmask(stats_ram0_wmask),
    .ram0_addr(stats_ram0_addr),
    .ram0_wdata(stats_ram0_wdata),
    .ram1_en(stats_ram1_en),
    .ram1_addr(stats_ram1_addr),
    .ram1_rdata(stats_rdata1)
  );

  // level unit
  logic        level_clk;
  logic        level_stats0_en;
  logic [8:0]  level_stats0_addr;
  logic        level_stats1_en;
  logic [8:0]  level_stats1_addr;
  logic        level_write_en;
  logic [3:0]  level_write_wmask;
  logic [8:0]  level_write_addr;
  logic [31:0] level_write_data;
  logic        level_read_en;
  logic [8:0]  level_read_addr;
  logic [31:0] level_read_data;

  // the gated clocks also run during reset, so the units reset without an edge on their reset
  ldim_clock_gate u_level_clock_gate (
    .clk(pix_clk_root),
    .enable(level_start | level_busy | ~pix_reset_n),
    .test_enable(scan_en),
    .gated_clk(level_clk)
  );

  ldim_level_unit u_level_unit (
    .clk(level_clk),
    .rst_n(pix_reset_n),
    .start(level_start),
    .first_run(level_first),
    .blend(config_active.blend),
    .spatial_center(config_active.spatial_center),
    .spatial_edge(config_active.spatial_edge),
    .spatial_corner(config_active.spatial_corner),
    .temporal(config_active.temporal),
    .level_min(config_active.level_min),
    .busy(level_busy),
    .done(level_done),
    .stats0_en(level_stats0_en),
    .stats0_addr(level_stats0_addr),
    .stats0_rdata(stats_rdata0),
    .stats1_en(level_stats1_en),
    .stats1_addr(level_stats1_addr),
    .stats1_rdata(stats_rdata1),
    .write_en(level_write_en),
    .write_wmask(level_write_wmask),
    .write_addr(level_write_addr),
    .write_data(level_write_data),
    .read_en(level_read_en),
    .read_addr(level_read_addr),
    .read_data(level_read_data)
  );

  // statistics memory: the level unit owns both ports while it runs
  logic        stats_port0_en;
  logic        stats_port0_we;
  logic [8:0]  stats_port0_addr;
  logic        stats_port1_en;
  logic [8:0]  stats_port1_addr;

  assign stats_port0_en = level_busy ? level_stats0_en : stats_ram0_en;
  assign stats_port0_we = level_busy ? 1'b0 : stats_ram0_we;
  assign stats_port0_addr = level_busy ? level_stats0_addr : stats_ram0_addr;
  assign stats_port1_en = level_busy ? level_stats1_en : stats_ram1_en;
  assign stats_port1_addr = level_busy ? level_stats1_addr : stats_ram1_addr;

  ldim_sram_2k u_stats_ram (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(pix_clk_root),
    .en0(stats_port0_en),
    .we0(stats_port0_we),
    .wmask0(stats_ram0_wmask),
    .addr0(stats_port0_addr),
    .wdata0(stats_ram0_wdata),
    .rdata0(stats_rdata0),
    .clk1(pix_clk_root),
    .en1(stats_port1_en),
    .addr1(stats_port1_addr),
    .rdata1(stats_rdata1)
  );

  // light-spread engine
  logic        engine_clk;
  logic        engine_level_en;
  logic [8:0]  engine_level_addr;
  logic [31:0] engine_level_data;
  logic        coef_en;
  logic [8:0]  coef_addr;
  logic [31:0] coef_rdata0;
  logic [31:0] coef_rdata1;
  logic [31:0] coef_rdata2;
  logic        curve_en;
  logic [7:0]  curve_addr;
  logic [31:0] curve_rdata;
  logic        grid_write_en;
  logic [3:0]  grid_write_wmask;
  logic [8:0]  grid_write_addr;
  logic [31:0] grid_write_data;

  ldim_clock_gate u_engine_clock_gate (
    .clk(pix_clk_root),
    .enable(row_start | row_busy | ~pix_reset_n),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  ldim_spread_engine u_spread_engine (
    .clk(engine_clk),
    .rst_n(pix_reset_n),
    .row_start(row_start),
    .row_index(row_index),
    .row_slot(row_slot),
    .spread_shift(config_active.spread_shift),
    .busy(row_busy),
    .done(row_done),
    .level_en(engine_level_en),
    .level_addr(engine_level_addr),
    .level_data(engine_level_data),
    .coef_en(coef_en),
    .coef_addr(coef_addr),
    .coef_data0(coef_rdata0),
    .coef_data1(coef_rdata1),
    .coef_data2(coef_rdata2),
    .curve_en(curve_en),
    .curve_addr(curve_addr),
    .curve_data(curve_rdata),
    .grid_en(grid_write_en),
    .grid_wmask(grid_write_wmask),
    .grid_addr(grid_write_addr),
    .grid_data(grid_write_data)
  );

  // level streamer and driver link
  logic        streamer_level_en;
  logic [8:0]  streamer_level_addr;
  logic [31:0] streamer_level_data;
  logic        fifo_push;
  logic [21:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_pop;
  logic [21:0] fifo_read_data;
  logic        fifo_empty;

  ldim_level_streamer u_level_streamer (
    .clk(pix_clk_root),
    .rst_n(fifo_write_reset_n),
    .start(stream_start),
    .bank(stream_bank),
    .busy(stream_busy),
    .level_en(streamer_level_en),
    .level_addr(streamer_level_addr),
    .level_data(streamer_level_data),
    .push(fifo_push),
    .push_data(fifo_write_data),
    .full(fifo_full)
  );

  ldim_async_fifo u_level_fifo (
    .write_clk(pix_clk_root),
    .write_rst_n(fifo_write_reset_n),
    .push(fifo_push),
    .write_data(fifo_write_data),
    .full(fifo_full),
    .read_clk(led_clk_root),
    .read_rst_n(fifo_read_reset_n),
    .pop(fifo_pop),
    .read_data(fifo_read_data),
    .empty(fifo_empty)
  );

  ldim_driver_link u_driver_link (
    .clk(led_clk_root),
    .rst_n(fifo_read_reset_n),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_read_data),
    .fifo_pop(fifo_pop),
    .led_valid(led_valid),
    .led_ready(led_ready),
    .led_zone(led_zone),
    .led_level(led_level)
  );

  // level banks: port 0 writes for the level unit or reads for the streamer,
  // port 1 reads the previous levels for the level unit or levels for the engine
  logic [1:0]  bank_port0_en;
  logic [1:0]  bank_port0_we;
  logic [8:0]  bank_port0_addr [2];
  logic [1:0]  bank_port1_en;
  logic [8:0]  bank_port1_addr [2];
  logic [31:0] bank_rdata0 [2];
  logic [31:0] bank_rdata1 [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_mux
    logic level_writes;
    logic level_reads;

    assign level_writes = level_busy && (level_target == bank[0]);
    assign level_reads = level_busy && (level_prev == bank[0]);
    assign bank_port0_en[bank] = level_writes ? level_write_en : (streamer_level_en && (stream_bank == bank[0]));
    assign bank_port0_we[bank] = level_writes;
    assign bank_port0_addr[bank] = level_writes ? level_write_addr : streamer_level_addr;
    assign bank_port1_en[bank] = level_reads ? level_read_en : (engine_level_en && (row_bank == bank[0]));
    assign bank_port1_addr[bank] = level_reads ? level_read_addr : engine_level_addr;
  end

  ldim_sram_2k u_level_ram0 (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(pix_clk_root),
    .en0(bank_port0_en[0]),
    .we0(bank_port0_we[0]),
    .wmask0(level_write_wmask),
    .addr0(bank_port0_addr[0]),
    .wdata0(level_write_data),
    .rdata0(bank_rdata0[0]),
    .clk1(pix_clk_root),
    .en1(bank_port1_en[0]),
    .addr1(bank_port1_addr[0]),
    .rdata1(bank_rdata1[0])
  );

  ldim_sram_2k u_level_ram1 (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(pix_clk_root),
    .en0(bank_port0_en[1]),
    .we0(bank_port0_we[1]),
    .wmask0(level_write_wmask),
    .addr0(bank_port0_addr[1]),
    .wdata0(level_write_data),
    .rdata0(bank_rdata0[1]),
    .clk1(pix_clk_root),
    .en1(bank_port1_en[1]),
    .addr1(bank_port1_addr[1]),
    .rdata1(bank_rdata1[1])
  );

  assign streamer_level_data = bank_rdata0[stream_bank];
  assign level_read_data = bank_rdata1[level_prev];
  assign engine_level_data = bank_rdata1[row_bank];

  // register file and tables
  logic [3:0]  table_en;
  logic        table_we;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] curve_rdata0;
  logic [31:0] coef_table_rdata0;
  logic [31:0] coef_table_rdata1;
  logic [31:0] coef_table_rdata2;
  logic [3:0]  frame_errors_cfg;
  status_t     status_cfg;

  ldim_register_file u_register_file (
    .clk(cfg_clk_root),
    .rst_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .config_registers(config_registers),
    .error_events(frame_errors_cfg),
    .status(status_cfg),
    .table_en(table_en),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .coef_rdata0(coef_table_rdata0),
    .coef_rdata1(coef_table_rdata1),
    .coef_rdata2(coef_table_rdata2),
    .curve_rdata(curve_rdata0)
  );

  ldim_status_sync u_status_sync (
    .pix_clk(pix_clk_root),
    .pix_rst_n(pix_reset_n),
    .errors(frame_errors),
    .status_pix(status_pix),
    .cfg_clk(cfg_clk_root),
    .cfg_rst_n(cfg_reset_n),
    .error_events(frame_errors_cfg),
    .status_cfg(status_cfg)
  );

  // coefficient tables, one for each pair of lanes
  ldim_sram_2k u_coef_ram0 (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(cfg_clk_root),
    .en0(table_en[0]),
    .we0(table_we),
    .wmask0(4'hf),
    .addr0(table_addr),
    .wdata0(table_wdata),
    .rdata0(coef_table_rdata0),
    .clk1(pix_clk_root),
    .en1(coef_en),
    .addr1(coef_addr),
    .rdata1(coef_rdata0)
  );

  ldim_sram_2k u_coef_ram1 (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(cfg_clk_root),
    .en0(table_en[1]),
    .we0(table_we),
    .wmask0(4'hf),
    .addr0(table_addr),
    .wdata0(table_wdata),
    .rdata0(coef_table_rdata1),
    .clk1(pix_clk_root),
    .en1(coef_en),
    .addr1(coef_addr),
    .rdata1(coef_rdata1)
  );

  ldim_sram_2k u_coef_ram2 (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(cfg_clk_root),
    .en0(table_en[2]),
    .we0(table_we),
    .wmask0(4'hf),
    .addr0(table_addr),
    .wdata0(table_wdata),
    .rdata0(coef_table_rdata2),
    .clk1(pix_clk_root),
    .en1(coef_en),
    .addr1(coef_addr),
    .rdata1(coef_rdata2)
  );

  // gamma curve
  ldim_sram_1k u_curve_ram (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(cfg_clk_root),
    .en0(table_en[3]),
    .we0(table_we),
    .wmask0(4'hf),
    .addr0(table_addr[7:0]),
    .wdata0(table_wdata),
    .rdata0(curve_rdata0),
    .clk1(pix_clk_root),
    .en1(curve_en),
    .addr1(curve_addr),
    .rdata1(curve_rdata)
  );

  // luminance grid
  logic        grid_read_en;
  logic [8:0]  grid_read_addr;
  logic [31:0] grid_read_data;

  ldim_sram_2k u_grid_ram (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk0(pix_clk_root),
    .en0(grid_write_en),
    .we0(1'b1),
    .wmask0(grid_write_wmask),
    .addr0(grid_write_addr),
    .wdata0(grid_write_data),
    .rdata0(),
    .clk1(pix_clk_root),
    .en1(grid_read_en),
    .addr1(grid_read_addr),
    .rdata1(grid_read_data)
  );

  // pixel path
  ldim_pixel_path u_pixel_path (
    .clk(pix_clk_root),
    .rst_n(pix_reset_n),
    .pos_de(pos_de),
    .pos_line_start(pos_line_start),
    .pos_line_end(pos_line_end),
    .pos_x(pos_x),
    .pos_y(pos_y),
    .pos_data(pos_data),
    .frame_start(frame_start),
    .grid_valid(grid_valid),
    .grid_ready(grid_ready),
    .gain_max(config_active.gain_max),
    .clip_knee(config_active.clip_knee),
    .clip_slope(config_active.clip_slope),
    .grid_en(grid_read_en),
    .grid_addr(grid_read_addr),
    .grid_data(grid_read_data),
    .vout_data(vout_data)
  );

endmodule
