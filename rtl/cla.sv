// Compressed-line allocator for one memory channel, top level
module cla #(
  parameter int TRACKER_DEPTH = 8
) (
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // compressor requests
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic         cmp_write,
  input  logic [45:0]  cmp_addr,
  input  logic [3:0]   cmp_class,
  input  logic [7:0]   cmp_tag,
  input  logic [511:0] cmp_line,

  // decompressor returns
  output logic         dcp_valid,
  input  logic         dcp_ready,
  output logic [3:0]   dcp_class,
  output logic [7:0]   dcp_tag,
  output logic [511:0] dcp_line,

  // memory requests
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [33:0]  mem_req_addr,
  output logic [14:0]  mem_req_id,
  output logic [63:0]  mem_req_mask,
  output logic [511:0] mem_req_data,

  // memory responses
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [14:0]  mem_rsp_id,
  input  logic [511:0] mem_rsp_data,

  // AXI4-Lite
  output logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq
);

  // resets
  logic core_reset_n;
  logic axi_reset_n;
  logic reset;
  logic axi_reset;
  logic power_up_reset;
  logic axi_clk;

  cla_reset_sync u_core_reset_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_n)
  );

  cla_reset_sync u_axi_reset_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (axi_aresetn),
    .sync_reset_n  (axi_reset_n)
  );

  assign reset = !core_reset_n;
  assign axi_reset = !axi_reset_n;

  // The divider and the outstanding-read count restart only at power-up, when both resets are asserted together.
  assign power_up_reset = reset && axi_reset;

  cla_clock_divider u_clock_divider (
    .clk       (clk),
    .reset     (power_up_reset),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  assign axi_aclk = axi_clk;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // front end
  logic         enable;
  logic         quiet;
  logic         sweep_done;
  logic         class_error;
  logic         write_accepted;
  logic         read_accepted;
  logic         issue_valid;
  logic         issue_write;
  logic [45:0]  issue_addr;
  logic [3:0]   issue_class;
  logic [7:0]   issue_tag;
  logic [2:0]   issue_index;
  logic         issue_hold;
  logic         host_room;
  logic         replay;
  logic         retire;
  logic [2:0]   line_index;
  logic [511:0] line_data;
  logic         host_write;
  logic         line_taken;
  logic [2:0]   line_taken_index;
  logic [2:0]   port_index;
  logic [511:0] port_line;
  logic         ret_valid;
  logic         ret_ready;
  logic [7:0]   ret_tag;
  logic [3:0]   ret_class;
  logic         ret_odd;
  logic [511:0] ret_data;
  logic         rel_valid;
  logic         rel_ready;
  logic [7:0]   rel_tag;
  logic [3:0]   rel_class;
  logic         rel_odd;
  logic [511:0] rel_data;

  cla_front_end u_front_end (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_write      (cmp_write),
    .cmp_addr       (cmp_addr),
    .cmp_class      (cmp_class),
    .cmp_tag        (cmp_tag),
    .cmp_line       (cmp_line),
    .enable         (enable),
    .quiet          (quiet),
    .sweep_done     (sweep_done),
    .class_error    (class_error),
    .write_accepted (write_accepted),
    .read_accepted  (read_accepted),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_class    (issue_class),
    .issue_tag      (issue_tag),
    .issue_index    (issue_index),
    .issue_hold     (issue_hold),
    .host_room      (host_room),
    .replay         (replay),
    .retire         (retire),
    .line_index     (line_index),
    .line_data      (line_data),
    .line_hold      (host_write),
    .line_taken     (line_taken),
    .line_taken_index (line_taken_index),
    .port_index     (port_index),
    .port_line      (port_line),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_tag        (ret_tag),
    .ret_class      (ret_class),
    .ret_odd        (ret_odd),
    .ret_data       (ret_data),
    .dcp_valid      (dcp_valid),
    .dcp_ready      (dcp_ready),
    .dcp_class      (dcp_class),
    .dcp_tag        (dcp_tag),
    .dcp_line       (dcp_line)
  );

  // metadata cache
  logic [33:0]  meta_base;
  logic         meta_req_valid;
  logic         meta_req_ready;
  logic         meta_req_write;
  logic [33:0]  meta_req_addr;
  logic [383:0] meta_req_data;
  logic         meta_rsp_valid;
  logic [383:0] meta_rsp_data;
  logic         repack_busy;
  logic [39:0]  repack_page;
  logic [1:0]   repack_way;
  logic [255:0] repack_classes;
  logic         start_valid;
  logic [39:0]  start_page;
  logic [1:0]   start_way;
  logic [127:0] start_state;
  logic [255:0] start_classes;
  logic [5:0]   start_line;
  logic         update_valid;
  logic         update_ready;
  logic [127:0] update_state;
  logic [255:0] update_classes;
  logic         park_room;
  logic [5:0]   fit_line;
  logic [63:0]  fit_line_select;
  logic [8:0]   fit_allowed;
  logic [31:0]  fit_pairs_below;
  logic [255:0] own_classes;
  logic [63:0]  own_pairs;
  logic         overflow;
  logic         ad_load;
  logic [2:0]   ad_action;
  logic [5:0]   ad_line;
  logic [3:0]   ad_class;
  logic [7:0]   ad_tag;
  logic [2:0]   ad_index;
  logic [33:0]  ad_base;
  logic         miss_event;

  cla_metadata_cache u_metadata_cache (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_class    (issue_class),
    .issue_tag      (issue_tag),
    .issue_index    (issue_index),
    .issue_hold     (issue_hold),
    .replay         (replay),
    .retire         (retire),
    .sweep_done     (sweep_done),
    .meta_base      (meta_base),
    .meta_req_valid (meta_req_valid),
    .meta_req_ready (meta_req_ready),
    .meta_req_write (meta_req_write),
    .meta_req_addr  (meta_req_addr),
    .meta_req_data  (meta_req_data),
    .meta_rsp_valid (meta_rsp_valid),
    .meta_rsp_data  (meta_rsp_data),
    .repack_busy    (repack_busy),
    .repack_page    (repack_page),
    .repack_way     (repack_way),
    .repack_classes (repack_classes),
    .start_valid    (start_valid),
    .start_page     (start_page),
    .start_way      (start_way),
    .start_state    (start_state),
    .start_classes  (start_classes),
    .start_line     (start_line),
    .update_valid   (update_valid),
    .update_ready   (update_ready),
    .update_state   (update_state),
    .update_classes (update_classes),
    .park_room      (park_room),
    .fit_line       (fit_line),
    .fit_line_select (fit_line_select),
    .fit_allowed    (fit_allowed),
    .fit_pairs_below (fit_pairs_below),
    .own_classes    (own_classes),
    .own_pairs      (own_pairs),
    .overflow       (overflow),
    .ad_load        (ad_load),
    .ad_action      (ad_action),
    .ad_line        (ad_line),
    .ad_class       (ad_class),
    .ad_tag         (ad_tag),
    .ad_index       (ad_index),
    .ad_base        (ad_base),
    .miss_event     (miss_event)
  );

  // buddy fit and AD
  logic         host_valid;
  logic         host_null;
  logic [33:0]  host_addr;
  logic [12:0]  host_id;
  logic         park_valid;
  logic [7:0]   park_tag;
  logic [3:0]   park_class;
  logic [5:0]   park_line;
  logic         held_valid;
  logic [7:0]   granule_mask;

  cla_buddy_fit u_buddy_fit (
    .clk          (clk),
    .reset        (reset),
    .fit_line     (fit_line),
    .fit_line_select (fit_line_select),
    .fit_allowed  (fit_allowed),
    .fit_pairs_below (fit_pairs_below),
    .own_classes  (own_classes),
    .own_pairs    (own_pairs),
    .overflow     (overflow),
    .ad_load      (ad_load),
    .ad_action    (ad_action),
    .ad_line      (ad_line),
    .ad_class     (ad_class),
    .ad_tag       (ad_tag),
    .ad_index     (ad_index),
    .ad_base      (ad_base),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_null    (host_null),
    .host_addr    (host_addr),
    .host_id      (host_id),
    .park_valid   (park_valid),
    .park_tag     (park_tag),
    .park_class   (park_class),
    .park_line    (park_line),
    .held_valid   (held_valid),
    .line_index   (line_index),
    .granule_mask (granule_mask)
  );

  // repack engine
  logic         rp_req_valid;
  logic         rp_req_ready;
  logic         rp_req_write;
  logic [33:0]  rp_req_addr;
  logic [14:0]  rp_req_id;
  logic [511:0] rp_req_data;
  logic         rp_rsp_valid;
  logic [5:0]   rp_rsp_bin;
  logic [511:0] rp_rsp_data;
  logic         repack_drained;
  logic         free_valid;
  logic [27:0]  free_region;
  logic         free_pop;
  logic         released_ready;
  logic         released_push;
  logic [27:0]  released_region;
  logic         waiting_free;
  logic         waiting_released;
  logic         repack_done;
  logic         relocation;
  logic [63:0]  written;
  logic         write_valid;
  logic [4:0]   write_pair;
  logic [1:0]   write_halves;
  logic [511:0] write_data;
  logic         updated;
  logic [5:0]   lookup_line;
  logic [33:0]  lookup_addr;
  logic         tracker_idle;

  cla_repack_engine u_repack_engine (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_page       (start_page),
    .start_way        (start_way),
    .start_state      (start_state),
    .start_classes    (start_classes),
    .start_line       (start_line),
    .held_valid       (held_valid),
    .held_data        (line_data),
    .busy             (repack_busy),
    .page             (repack_page),
    .way              (repack_way),
    .record_classes   (repack_classes),
    .rp_req_valid     (rp_req_valid),
    .rp_req_ready     (rp_req_ready),
    .rp_req_write     (rp_req_write),
    .rp_req_addr      (rp_req_addr),
    .rp_req_id        (rp_req_id),
    .rp_req_data      (rp_req_data),
    .rp_rsp_valid     (rp_rsp_valid),
    .rp_rsp_bin       (rp_rsp_bin),
    .rp_rsp_data      (rp_rsp_data),
    .repack_drained   (repack_drained),
    .free_valid       (free_valid),
    .free_region      (free_region),
    .free_pop         (free_pop),
    .released_ready   (released_ready),
    .released_push    (released_push),
    .released_region  (released_region),
    .waiting_free     (waiting_free),
    .waiting_released (waiting_released),
    .repack_done      (repack_done),
    .relocation       (relocation),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update_state     (update_state),
    .update_classes   (update_classes),
    .written          (written),
    .write_valid      (write_valid),
    .write_pair       (write_pair),
    .write_halves     (write_halves),
    .write_data       (write_data),
    .updated          (updated),
    .lookup_line      (lookup_line),
    .lookup_addr      (lookup_addr),
    .tracker_idle     (tracker_idle)
  );

  // read tracker
  logic         ri_valid;
  logic         ri_ready;
  logic [33:0]  ri_addr;
  logic [14:0]  ri_id;

  cla_read_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_read_tracker (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .park_decided (ad_load && ad_action == cla_pkg::ACTION_PARK),
    .park_valid   (park_valid),
    .park_tag     (park_tag),
    .park_class   (park_class),
    .park_line    (park_line),
    .park_room    (park_room),
    .written      (written),
    .write_valid  (write_valid),
    .write_pair   (write_pair),
    .write_halves (write_halves),
    .write_data   (write_data),
    .updated      (updated),
    .lookup_line  (lookup_line),
    .lookup_addr  (lookup_addr),
    .idle         (tracker_idle),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_tag      (rel_tag),
    .rel_class    (rel_class),
    .rel_odd      (rel_odd),
    .rel_data     (rel_data),
    .ri_valid     (ri_valid),
    .ri_ready     (ri_ready),
    .ri_addr      (ri_addr),
    .ri_id        (ri_id)
  );

  // memory port
  cla_memory_port u_memory_port (
    .clk               (clk),
    .reset             (reset),
    .power_up_reset    (power_up_reset),
    .scan_en           (scan_en),
    .host_valid        (host_valid),
    .host_write        (host_write),
    .host_null         (host_null),
    .host_addr         (host_addr),
    .host_id           (host_id),
    .host_granule_mask (granule_mask),
    .host_index        (line_index),
    .host_data         (line_data),
    .host_room         (host_room),
    .port_index        (port_index),
    .port_line         (port_line),
    .line_taken        (line_taken),
    .line_taken_index  (line_taken_index),
    .meta_req_valid    (meta_req_valid),
    .meta_req_ready    (meta_req_ready),
    .meta_req_write    (meta_req_write),
    .meta_req_addr     (meta_req_addr),
    .meta_req_data     (meta_req_data),
    .meta_rsp_valid    (meta_rsp_valid),
    .meta_rsp_data     (meta_rsp_data),
    .rp_req_valid      (rp_req_valid),
    .rp_req_ready      (rp_req_ready),
    .rp_req_write      (rp_req_write),
    .rp_req_addr       (rp_req_addr),
    .rp_req_id         (rp_req_id),
    .rp_req_data       (rp_req_data),
    .rp_rsp_valid      (rp_rsp_valid),
    .rp_rsp_bin        (rp_rsp_bin),
    .rp_rsp_data       (rp_rsp_data),
    .repack_start      (start_valid),
    .repack_drained    (repack_drained),
    .ri_valid          (ri_valid),
    .ri_ready          (ri_ready),
    .ri_addr           (ri_addr),
    .ri_id             (ri_id),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_tag           (rel_tag),
    .rel_class         (rel_class),
    .rel_odd           (rel_odd),
    .rel_data          (rel_data),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_tag           (ret_tag),
    .ret_class         (ret_class),
    .ret_odd           (ret_odd),
    .ret_data          (ret_data),
    .quiet             (quiet),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_write     (mem_req_write),
    .mem_req_addr      (mem_req_addr),
    .mem_req_id        (mem_req_id),
    .mem_req_mask      (mem_req_mask),
    .mem_req_data      (mem_req_data),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_ready     (mem_rsp_ready),
    .mem_rsp_id        (mem_rsp_id),
    .mem_rsp_data      (mem_rsp_data)
  );

  // register file
  cla_register_file u_register_file (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .core_reset      (reset),
    .axi_reset       (axi_reset),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[11:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[11:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (axi_irq),
    .meta_base       (meta_base),
    .enable          (enable),
    .free_valid      (free_valid),
    .free_region     (free_region),
    .free_pop        (free_pop),
    .released_push   (released_push),
    .released_region (released_region),
    .released_ready  (released_ready),
    .class_error     (class_error),
    .write_accepted  (write_accepted),
    .read_accepted   (read_accepted),
    .repack_done     (repack_done),
    .miss            (miss_event),
    .relocation      (relocation),
    .free_empty      (waiting_free),
    .released_full   (waiting_released)
  );

endmodule
