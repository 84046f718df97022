// Partition with masked data outputs

module dcb_layer_masked
  import dcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,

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
  output logic [IN_SLOTS-1:0]         vid_in_tready,
  output logic [BEAT_W*OUT_SLOTS-1:0] vid_out_tdata,
  output logic [OUT_SLOTS-1:0]        vid_out_tvalid,
  output logic [OUT_SLOTS-1:0]        vid_out_tuser,
  output logic [OUT_SLOTS-1:0]        vid_out_tlast,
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

  logic [CHAIN_W-1:0]          chain_data;
  logic [BEAT_W*OUT_SLOTS-1:0] vid_data;
  logic [OUT_SLOTS-1:0]        vid_user;
  logic [OUT_SLOTS-1:0]        vid_last;
  logic [1:0]                  setup_hop;
  logic [SETUP_INDEX_W-1:0]    setup_index;
  logic [31:0]                 setup_data;
  logic [SCAN_CHAINS-1:0]      scan_out;

  dcb_layer u_layer (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_sof    (chain_in_sof),
    .chain_in_sol    (chain_in_sol),
    .chain_in_eol    (chain_in_eol),
    .chain_out_data  (chain_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_sof   (chain_out_sof),
    .chain_out_sol   (chain_out_sol),
    .chain_out_eol   (chain_out_eol),
    .vid_in_tdata    (vid_in_tdata),
    .vid_in_tvalid   (vid_in_tvalid),
    .vid_in_tuser    (vid_in_tuser),
    .vid_in_tlast    (vid_in_tlast),
    .vid_in_tready   (vid_in_tready),
    .vid_out_tdata   (vid_data),
    .vid_out_tvalid  (vid_out_tvalid),
    .vid_out_tuser   (vid_user),
    .vid_out_tlast   (vid_last),
    .vid_out_tready  (vid_out_tready),
    .setup_in_valid  (setup_in_valid),
    .setup_in_hop    (setup_in_hop),
    .setup_in_index  (setup_in_index),
    .setup_in_data   (setup_in_data),
    .setup_out_valid (setup_out_valid),
    .setup_out_hop   (setup_hop),
    .setup_out_index (setup_index),
    .setup_out_data  (setup_data),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

  // show each data output only with its valid
  assign chain_out_data = chain_out_valid ? chain_data : '0;

  for (genvar n = 0; n < OUT_SLOTS; n++) begin : g_slot
    assign vid_out_tdata[BEAT_W*n +: BEAT_W] = vid_out_tvalid[n] ? vid_data[BEAT_W*n +: BEAT_W] : '0;
    // TUSER and TLAST load on every free slot in both releases, so they are
    // shown in every cycle
    assign vid_out_tuser[n] = vid_user[n];
    assign vid_out_tlast[n] = vid_last[n];
  end

  assign setup_out_hop = setup_out_valid ? setup_hop : '0;
  assign setup_out_index = setup_out_valid ? setup_index : '0;
  assign setup_out_data = setup_out_valid ? setup_data : '0;

endmodule
