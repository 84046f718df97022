// Layer partition

module dcb_layer
  import dcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // sample chain
  input  logic [CHAIN_W-1:0]          chain_in_data,
  input  logic                        chain_in_valid,
  input  logic                        chain_in_sof,
  input  logic                        chain_in_sol,
  input  logic                        chain_in_eol,
  output logic [CHAIN_W-1:0]          chain_out_data,
  output logic                        chain_out_valid,
  output logic                        chain_out_sof,
  output logic                        chain_out_sol,
  output logic                        chain_out_eol,

  // video slots
  input  logic [BEAT_W*IN_SLOTS-1:0]  vid_in_tdata,
  input  logic [IN_SLOTS-1:0]         vid_in_tvalid,
  input  logic [IN_SLOTS-1:0]         vid_in_tuser,
  input  logic [IN_SLOTS-1:0]         vid_in_tlast,
  input  logic [LINE_TAG_W*IN_SLOTS-1:0] vid_in_tag,
  output logic [IN_SLOTS-1:0]         vid_in_tready,
  output logic [BEAT_W*OUT_SLOTS-1:0] vid_out_tdata,
  output logic [OUT_SLOTS-1:0]        vid_out_tvalid,
  output logic [OUT_SLOTS-1:0]        vid_out_tuser,
  output logic [OUT_SLOTS-1:0]        vid_out_tlast,
  output logic [LINE_TAG_W*OUT_SLOTS-1:0] vid_out_tag,
  input  logic [OUT_SLOTS-1:0]        vid_out_tready,

  // setup bus
  input  logic                        setup_in_valid,
  input  logic [1:0]                  setup_in_hop,
  input  logic [SETUP_INDEX_W-1:0]    setup_in_index,
  input  logic [31:0]                 setup_in_data,
  output logic                        setup_out_valid,
  output logic [1:0]                  setup_out_hop,
  output logic [SETUP_INDEX_W-1:0]    setup_out_index,
  output logic [31:0]                 setup_out_data,

  // register ring
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame
);

  localparam int MASK_DEPTH_W = SUBSAMPLES + 16;

  // chain stages
  logic [CHAIN_W-1:0]             c0_data;
  logic                           c0_valid;
  logic                           c0_sof;
  logic                           c0_sol;
  logic                           c0_eol;
  logic [SUBSAMPLES-1:0][15:0]     c1_depth;
  logic [SUBSAMPLES-1:0][2:0][19:0] c1_scaled;
  logic [SUBSAMPLES-1:0]          c1_select;
  logic signed [21:0]             c1_y_base;
  logic signed [21:0]             c1_c_base;
  logic [9:0]                     c1_k;
  logic                           c1_valid;
  logic                           c1_sof;
  logic                           c1_sol;
  logic                           c1_eol;
  logic [CHAIN_W-1:0]             c2_data;
  logic                           c2_valid;
  logic                           c2_sof;
  logic                           c2_sol;
  logic                           c2_eol;

  // layer pixel ahead of C1
  logic [9:0]                     layer_y;
  logic [9:0]                     layer_c;
  logic [9:0]                     layer_k;
  logic [9:0]                     layer_inv;
  logic [SUBSAMPLES-1:0]          layer_mask;
  logic [15:0]                    layer_z;
  logic                           layer_live;

  // slot 0 and setup words
  logic [59:0]                    head_data;
  logic                           head_user;
  logic                           head_last;
  logic [LINE_TAG_W-1:0]          head_tag;
  logic                           head_valid;
  logic                           head_ready;
  logic                           open;
  logic                           setup_valid;
  logic [SETUP_INDEX_W-1:0]       setup_index;
  logic [31:0]                    setup_data;

  // write bank and line reads
  logic                           header_load;
  logic                           header_load_first;
  logic                           header_enable;
  logic [LINE_TAG_W-1:0]          header_tag;
  logic [10:0]                    header_line;
  logic [10:0]                    header_words;
  logic                           swap;
  logic                           write_bank;
  logic                           video_write;
  logic [9:0]                     video_write_addr;
  logic [59:0]                    video_write_data;
  logic                           video_done;
  logic [10:0]                    video_words;
  logic                           depth_write;
  logic [9:0]                     depth_write_addr;
  logic [2*MASK_DEPTH_W-1:0]      depth_write_data;
  logic                           depth_done;
  logic                           prefetch_read;
  logic [9:0]                     prefetch_addr;
  logic                           line_read;
  logic                           line_read_bank;
  logic [9:0]                     line_read_addr;
  logic [1:0][59:0]               video_rdata;
  logic [1:0][2*MASK_DEPTH_W-1:0] depth_rdata;

  // status
  logic                           late_event;
  logic                           short_event;
  logic                           long_event;
  logic                           tuser_event;
  logic                           resync_event;
  logic                           unused_inputs;

  // Scan chains are stitched after the floorplan.
  assign scan_out = '0;
  assign unused_inputs = ^{test_mode, scan_in};

  // C0 station at the west pins
  dcb_chain_station u_c0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (chain_in_data),
    .in_valid  (chain_in_valid),
    .in_sof    (chain_in_sof),
    .in_sol    (chain_in_sol),
    .in_eol    (chain_in_eol),
    .out_data  (c0_data),
    .out_valid (c0_valid),
    .out_sof   (c0_sof),
    .out_sol   (c0_sol),
    .out_eol   (c0_eol)
  );

  // C1 merge
  dcb_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_data    (c0_data),
    .in_valid   (c0_valid),
    .in_sof     (c0_sof),
    .in_sol     (c0_sol),
    .in_eol     (c0_eol),
    .layer_y    (layer_y),
    .layer_c    (layer_c),
    .layer_k    (layer_k),
    .layer_inv  (layer_inv),
    .layer_mask (layer_mask),
    .layer_z    (layer_z),
    .layer_live (layer_live),
    .out_depth  (c1_depth),
    .out_scaled (c1_scaled),
    .out_select (c1_select),
    .out_y_base (c1_y_base),
    .out_c_base (c1_c_base),
    .out_k      (c1_k),
    .out_valid  (c1_valid),
    .out_sof    (c1_sof),
    .out_sol    (c1_sol),
    .out_eol    (c1_eol)
  );

  // C2 blend
  dcb_blend u_blend (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_depth     (c1_depth),
    .in_scaled    (c1_scaled),
    .in_select    (c1_select),
    .layer_y_base (c1_y_base),
    .layer_c_base (c1_c_base),
    .layer_k      (c1_k),
    .in_valid     (c1_valid),
    .in_sof       (c1_sof),
    .in_sol       (c1_sol),
    .in_eol       (c1_eol),
    .out_data     (c2_data),
    .out_valid    (c2_valid),
    .out_sof      (c2_sof),
    .out_sol      (c2_sol),
    .out_eol      (c2_eol)
  );

  // C3 station at the east pins
  dcb_chain_station u_c3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (c2_data),
    .in_valid  (c2_valid),
    .in_sof    (c2_sof),
    .in_sol    (c2_sol),
    .in_eol    (c2_eol),
    .out_data  (chain_out_data),
    .out_valid (chain_out_valid),
    .out_sof   (chain_out_sof),
    .out_sol   (chain_out_sol),
    .out_eol   (chain_out_eol)
  );

  // video slots
  dcb_video_stations u_stations (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .vid_in_tdata   (vid_in_tdata),
    .vid_in_tvalid  (vid_in_tvalid),
    .vid_in_tuser   (vid_in_tuser),
    .vid_in_tlast   (vid_in_tlast),
    .vid_in_tag     (vid_in_tag),
    .vid_in_tready  (vid_in_tready),
    .vid_out_tdata  (vid_out_tdata),
    .vid_out_tvalid (vid_out_tvalid),
    .vid_out_tuser  (vid_out_tuser),
    .vid_out_tlast  (vid_out_tlast),
    .vid_out_tag    (vid_out_tag),
    .vid_out_tready (vid_out_tready),
    .open           (open),
    .head_data      (head_data),
    .head_user      (head_user),
    .head_last      (head_last),
    .head_tag       (head_tag),
    .head_valid     (head_valid),
    .head_ready     (head_ready)
  );

  // setup station
  dcb_setup_station u_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (setup_in_valid),
    .in_hop      (setup_in_hop),
    .in_index    (setup_in_index),
    .in_data     (setup_in_data),
    .out_valid   (setup_out_valid),
    .out_hop     (setup_out_hop),
    .out_index   (setup_out_index),
    .out_data    (setup_out_data),
    .local_valid (setup_valid),
    .local_index (setup_index),
    .local_data  (setup_data)
  );

  // video writer
  dcb_video_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_data         (head_data),
    .head_user         (head_user),
    .head_last         (head_last),
    .head_tag          (head_tag),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .open              (open),
    .header_load       (header_load),
    .header_load_first (header_load_first),
    .header_enable     (header_enable),
    .header_tag        (header_tag),
    .header_line       (header_line),
    .header_words      (header_words),
    .swap              (swap),
    .write_valid       (video_write),
    .write_addr        (video_write_addr),
    .write_data        (video_write_data),
    .video_done        (video_done),
    .video_words       (video_words),
    .short_event       (short_event),
    .long_event        (long_event),
    .tuser_event       (tuser_event),
    .resync_event      (resync_event)
  );

  // edge walker
  dcb_edge_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .setup_valid       (setup_valid),
    .setup_index       (setup_index),
    .setup_data        (setup_data),
    .header_load       (header_load),
    .header_load_first (header_load_first),
    .header_enable     (header_enable),
    .header_tag        (header_tag),
    .header_line       (header_line),
    .header_words      (header_words),
    .swap              (swap),
    .write_valid       (depth_write),
    .write_addr        (depth_write_addr),
    .write_data        (depth_write_data),
    .depth_done        (depth_done)
  );

  // line reader
  dcb_line_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .chain_valid    (c0_valid),
    .chain_sof      (c0_sof),
    .chain_sol      (c0_sol),
    .header_load    (header_load),
    .header_enable  (header_enable),
    .header_line    (header_line),
    .video_done     (video_done),
    .depth_done     (depth_done),
    .video_words    (video_words),
    .write_bank     (write_bank),
    .swap           (swap),
    .prefetch_read  (prefetch_read),
    .prefetch_addr  (prefetch_addr),
    .line_read      (line_read),
    .line_read_bank (line_read_bank),
    .line_read_addr (line_read_addr),
    .video_rdata    (video_rdata),
    .depth_rdata    (depth_rdata),
    .layer_y        (layer_y),
    .layer_c        (layer_c),
    .layer_k        (layer_k),
    .layer_inv      (layer_inv),
    .layer_mask     (layer_mask),
    .layer_z        (layer_z),
    .layer_live     (layer_live),
    .late_event     (late_event)
  );

  // line banks
  dcb_line_banks u_banks (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_bank       (write_bank),
    .video_write      (video_write),
    .video_write_addr (video_write_addr),
    .video_write_data (video_write_data),
    .depth_write      (depth_write),
    .depth_write_addr (depth_write_addr),
    .depth_write_data (depth_write_data),
    .prefetch_read    (prefetch_read),
    .prefetch_addr    (prefetch_addr),
    .line_read        (line_read),
    .line_read_bank   (line_read_bank),
    .line_read_addr   (line_read_addr),
    .video_rdata      (video_rdata),
    .depth_rdata      (depth_rdata)
  );

  // ring node and status
  dcb_layer_ring_node u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .status_event   ({resync_event, tuser_event, long_event, short_event, late_event})
  );

  // check the partition's four chain stages
  chain_stages: assert property (@(posedge clk) disable iff (!rst_n) chain_out_valid |-> $past(chain_in_valid, 4));
  chain_starts: assert property (@(posedge clk) disable iff (!rst_n) chain_out_sol |-> $past(chain_in_sol, 4));

endmodule
