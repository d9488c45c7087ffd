// The block at 48 channels is brenta_era; with BRENTA_ERA_C64 defined the same RTL is the
// 64-channel derivative brenta_era_c64, whose units keep their instance names.
`ifdef BRENTA_ERA_C64
module brenta_era_c64 #(
  parameter int CHANNELS = 64,
  parameter int SCAN_CHAINS = 70
) (
`else
module brenta_era #(
  parameter int CHANNELS = 48,
  parameter int SCAN_CHAINS = 64
) (
`endif
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // ingress, west edge
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [511:0]           ing_data,
  input  logic [5:0]             ing_channel,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic [5:0]             ing_empty,
  input  logic                   ing_error,
  output logic [63:0]            ing_afull,

  // protocol layer, east edge
  output logic                   pcs_valid,
  input  logic                   pcs_ready,
  output logic [511:0]           pcs_data,
  output logic [7:0]             pcs_ctrl,

  // received flow control, east edge
  input  logic [7:0]             fc_valid,
  input  logic [127:0]           fc_status,
  input  logic [7:0]             fc_cal_reset,

  // register ring, north edge
  input  logic                   ring_in_valid,
  input  logic [63:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [63:0]            ring_out_data,
  input  logic [5:0]             ring_node_id,

  // scan, north edge
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  era_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  era_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // register bus and settings
  logic              core_busy;
  logic              sweeping;
  logic              cfg_wr;
  logic              cfg_rd;
  logic [15:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [31:0]       ingress_cfg_rdata;
  logic [31:0]       queues_cfg_rdata;
  logic [31:0]       pacer_cfg_rdata;
  logic [31:0]       calendar_cfg_rdata;
  logic              run;
  logic [2:0]        burst_max_rows;
  logic [6:0]        burst_short_words;
  logic [15:0]       wheel_tick;
  logic [3:0]        cal_pages;
  logic [3:0]        pool_guarantee;
  logic [4:0]        pool_reserve;
  logic [63:0]       ch_enable;
  logic [63:0]       ch_paced;
  logic [63:0][8:0]  ch_share;
  logic              ev_drop_channel;
  logic              ev_drop_breach;
  logic              ev_forced_end;
  logic              ev_drop_orphan;
  logic              ev_cancel;

  // handshake between the ring node and the core
  logic              req_level;
  logic              req_write;
  logic [15:0]       req_addr;
  logic [31:0]       req_wdata;
  logic              ack_level;
  logic [31:0]       resp_rdata;
  logic              resp_error;

  // write side
  logic              write_slot;
  logic              alloc_valid;
  logic [5:0]        alloc_channel;
  logic [7:0]        alloc_row;
  logic              alloc_ok;
  logic [63:0]       row_allowed;
  logic              commit_valid;
  logic [5:0]        commit_channel;
  logic [1:0]        commit_halves;
  logic              commit_eop;
  logic              wr_valid;
  logic [7:0]        wr_row;
  logic [1:0]        wr_half;
  logic [1023:0]     wr_data;
  logic [19:0]       wr_meta;

  // read side
  logic              bq_valid;
  logic [5:0]        bq_channel;
  logic              bq_pop;
  logic              burst_done;
  logic [5:0]        burst_done_channel;
  logic [63:0]       has_data;
  logic              rd_valid;
  logic [7:0]        rd_row;
  logic [5:0]        rd_channel;
  logic [3:0]        rd_tag;
  logic              rd_first;
  logic              rd_last;
  logic [1:0]        rd_half;
  logic              rb_valid;
  logic [1023:0]     rb_data;
  logic [19:0]       rb_meta;
  logic [5:0]        rb_channel;
  logic [3:0]        rb_tag;
  logic              rb_first;
  logic              rb_last;
  logic [1:0]        rb_half;
  logic              read_room;
  logic              retire_valid;
  logic              retire_sent;
  logic              cancel_valid;
  logic [5:0]        cancel_channel;
  logic [3:0]        cancel_tag;

  // pacing and flow control
  logic              charge_valid;
  logic [5:0]        charge_channel;
  logic [9:0]        charge_bytes;
  logic              refund_valid;
  logic [5:0]        refund_channel;
  logic [11:0]       refund_bytes;
  logic [63:0]       credit_ok;
  logic              sched_valid;
  logic              sched_ready;
  logic [5:0]        sched_channel;
  logic [7:0]        sched_tick;
  logic [7:0]        now_tick;
  logic              release_valid;
  logic [63:0]       release_map;
  logic [63:0]       xon;

  era_ingress #(
    .CHANNELS (CHANNELS)
  ) u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .core_busy       (core_busy),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_channel     (ing_channel),
    .ing_sop         (ing_sop),
    .ing_eop         (ing_eop),
    .ing_empty       (ing_empty),
    .ing_error       (ing_error),
    .alloc_valid     (alloc_valid),
    .alloc_channel   (alloc_channel),
    .alloc_row       (alloc_row),
    .alloc_ok        (alloc_ok),
    .row_allowed     (row_allowed),
    .commit_valid    (commit_valid),
    .commit_channel  (commit_channel),
    .commit_halves   (commit_halves),
    .commit_eop      (commit_eop),
    .write_slot      (write_slot),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_half         (wr_half),
    .wr_data         (wr_data),
    .wr_meta         (wr_meta),
    .cfg_rd          (cfg_rd),
    .cfg_addr        (cfg_addr),
    .cfg_rdata       (ingress_cfg_rdata),
    .ev_drop_channel (ev_drop_channel),
    .ev_drop_breach  (ev_drop_breach),
    .ev_forced_end   (ev_forced_end),
    .ev_drop_orphan  (ev_drop_orphan)
  );

  era_queues #(
    .CHANNELS (CHANNELS)
  ) u_queues (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_en            (scan_en),
    .core_busy          (core_busy),
    .run                (run),
    .burst_max_rows     (burst_max_rows),
    .pool_guarantee     (pool_guarantee),
    .pool_reserve       (pool_reserve),
    .ch_enable          (ch_enable),
    .ch_share           (ch_share),
    .cfg_rd             (cfg_rd),
    .cfg_addr           (cfg_addr),
    .cfg_rdata          (queues_cfg_rdata),
    .alloc_valid        (alloc_valid),
    .alloc_channel      (alloc_channel),
    .alloc_row          (alloc_row),
    .alloc_ok           (alloc_ok),
    .row_allowed        (row_allowed),
    .ing_afull          (ing_afull),
    .commit_valid       (commit_valid),
    .commit_channel     (commit_channel),
    .commit_halves      (commit_halves),
    .commit_eop         (commit_eop),
    .write_slot         (write_slot),
    .bq_valid           (bq_valid),
    .bq_channel         (bq_channel),
    .bq_pop             (bq_pop),
    .burst_done         (burst_done),
    .burst_done_channel (burst_done_channel),
    .has_data           (has_data),
    .rd_valid           (rd_valid),
    .rd_row             (rd_row),
    .rd_channel         (rd_channel),
    .rd_tag             (rd_tag),
    .rd_first           (rd_first),
    .rd_last            (rd_last),
    .rd_half            (rd_half),
    .read_room          (read_room),
    .retire_valid       (retire_valid),
    .retire_sent        (retire_sent),
    .cancel_valid       (cancel_valid),
    .cancel_channel     (cancel_channel),
    .cancel_tag         (cancel_tag),
    .credit_ok          (credit_ok),
    .xon                (xon),
    .charge_valid       (charge_valid),
    .charge_channel     (charge_channel),
    .charge_bytes       (charge_bytes),
    .refund_valid       (refund_valid),
    .refund_channel     (refund_channel),
    .refund_bytes       (refund_bytes)
  );

  era_buffer u_buffer (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .write_slot (write_slot),
    .wr_valid   (wr_valid),
    .wr_row     (wr_row),
    .wr_half    (wr_half),
    .wr_data    (wr_data),
    .wr_meta    (wr_meta),
    .rd_valid   (rd_valid),
    .rd_row     (rd_row),
    .rd_channel (rd_channel),
    .rd_tag     (rd_tag),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_half    (rd_half),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data),
    .rb_meta    (rb_meta),
    .rb_channel (rb_channel),
    .rb_tag     (rb_tag),
    .rb_first   (rb_first),
    .rb_last    (rb_last),
    .rb_half    (rb_half)
  );

  era_picker #(
    .CHANNELS (CHANNELS)
  ) u_picker (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_en            (scan_en),
    .core_busy          (core_busy),
    .has_data           (has_data),
    .credit_ok          (credit_ok),
    .xon                (xon),
    .ch_enable          (ch_enable),
    .run                (run),
    .bq_valid           (bq_valid),
    .bq_channel         (bq_channel),
    .bq_pop             (bq_pop),
    .burst_done         (burst_done),
    .burst_done_channel (burst_done_channel),
    .cancel_valid       (cancel_valid),
    .cancel_channel     (cancel_channel)
  );

  era_pacer #(
    .CHANNELS (CHANNELS)
  ) u_pacer (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (pacer_cfg_rdata),
    .ch_paced       (ch_paced),
    .charge_valid   (charge_valid),
    .charge_channel (charge_channel),
    .charge_bytes   (charge_bytes),
    .refund_valid   (refund_valid),
    .refund_channel (refund_channel),
    .refund_bytes   (refund_bytes),
    .credit_ok      (credit_ok),
    .sched_valid    (sched_valid),
    .sched_ready    (sched_ready),
    .sched_channel  (sched_channel),
    .sched_tick     (sched_tick),
    .now_tick       (now_tick),
    .release_valid  (release_valid),
    .release_map    (release_map)
  );

  era_wheel u_wheel (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .wheel_tick    (wheel_tick),
    .sched_valid   (sched_valid),
    .sched_ready   (sched_ready),
    .sched_channel (sched_channel),
    .sched_tick    (sched_tick),
    .now_tick      (now_tick),
    .release_valid (release_valid),
    .release_map   (release_map),
    .sweeping      (sweeping)
  );

  era_calendar #(
    .CHANNELS (CHANNELS)
  ) u_calendar (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (calendar_cfg_rdata),
    .cal_pages    (cal_pages),
    .fc_valid     (fc_valid),
    .fc_status    (fc_status),
    .fc_cal_reset (fc_cal_reset),
    .xon          (xon)
  );

  era_packer u_packer (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .core_busy         (core_busy),
    .rd_valid          (rd_valid),
    .rd_channel        (rd_channel),
    .rd_tag            (rd_tag),
    .rd_first          (rd_first),
    .rd_last           (rd_last),
    .rd_half           (rd_half),
    .rb_valid          (rb_valid),
    .rb_data           (rb_data),
    .rb_meta           (rb_meta),
    .rb_channel        (rb_channel),
    .rb_tag            (rb_tag),
    .rb_first          (rb_first),
    .rb_last           (rb_last),
    .rb_half           (rb_half),
    .xon               (xon),
    .burst_short_words (burst_short_words),
    .pcs_valid         (pcs_valid),
    .pcs_ready         (pcs_ready),
    .pcs_data          (pcs_data),
    .pcs_ctrl          (pcs_ctrl),
    .read_room         (read_room),
    .retire_valid      (retire_valid),
    .retire_sent       (retire_sent),
    .cancel_valid      (cancel_valid),
    .cancel_channel    (cancel_channel),
    .cancel_tag        (cancel_tag),
    .ev_cancel         (ev_cancel)
  );

  era_ring_node u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_level      (req_level),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_level      (ack_level),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .core_busy      (core_busy)
  );

  era_registers #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_en            (scan_en),
    .sweeping           (sweeping),
    .core_busy          (core_busy),
    .req_level          (req_level),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_level          (ack_level),
    .resp_rdata         (resp_rdata),
    .resp_error         (resp_error),
    .cfg_wr             (cfg_wr),
    .cfg_rd             (cfg_rd),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .ingress_cfg_rdata  (ingress_cfg_rdata),
    .queues_cfg_rdata   (queues_cfg_rdata),
    .pacer_cfg_rdata    (pacer_cfg_rdata),
    .calendar_cfg_rdata (calendar_cfg_rdata),
    .ev_drop_channel    (ev_drop_channel),
    .ev_drop_breach     (ev_drop_breach),
    .ev_forced_end      (ev_forced_end),
    .ev_drop_orphan     (ev_drop_orphan),
    .ev_cancel          (ev_cancel),
    .run                (run),
    .burst_max_rows     (burst_max_rows),
    .burst_short_words  (burst_short_words),
    .wheel_tick         (wheel_tick),
    .cal_pages          (cal_pages),
    .pool_guarantee     (pool_guarantee),
    .pool_reserve       (pool_reserve),
    .ch_enable          (ch_enable),
    .ch_paced           (ch_paced),
    .ch_share           (ch_share)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
