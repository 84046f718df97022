// Pekan-DCB top level

module pekan_dcb
  import dcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [63:0]            layer0_tdata,
  input  logic                   layer0_tvalid,
  input  logic                   layer0_tuser,
  input  logic                   layer0_tlast,
  output logic                   layer0_tready,
  input  logic [63:0]            layer1_tdata,
  input  logic                   layer1_tvalid,
  input  logic                   layer1_tuser,
  input  logic                   layer1_tlast,
  output logic                   layer1_tready,
  input  logic [63:0]            layer2_tdata,
  input  logic                   layer2_tvalid,
  input  logic                   layer2_tuser,
  input  logic                   layer2_tlast,
  output logic                   layer2_tready,
  input  logic [63:0]            layer3_tdata,
  input  logic                   layer3_tvalid,
  input  logic                   layer3_tuser,
  input  logic                   layer3_tlast,
  output logic                   layer3_tready,
  input  logic                   ref_sol,
  input  logic                   ref_sof,
  input  logic                   ref_field,
  output logic [29:0]            pix_tdata,
  output logic                   pix_tvalid,
  output logic                   pix_tuser,
  output logic                   pix_tlast,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame
);

  localparam int LAYERS = 4;
  localparam int TOP = LAYERS;

  // resets, one branch per partition and one for the top
  logic [LAYERS:0] core_rst_n;
  logic [LAYERS:0] ring_domain_rst_n;

  // layer video at the west edge
  logic [LAYERS-1:0][65:0] layer_in;
  logic [LAYERS-1:0]       layer_in_valid;
  logic [LAYERS-1:0]       layer_in_ready;
  logic [LAYERS-1:0][67:0] station_out;

  // links between partitions
  logic [CHAIN_W-1:0]          chain_data [LAYERS+1];
  logic                        chain_valid [LAYERS+1];
  logic                        chain_sof [LAYERS+1];
  logic                        chain_sol [LAYERS+1];
  logic                        chain_eol [LAYERS+1];
  logic [IN_SLOTS*BEAT_W-1:0]  vid_in_tdata [LAYERS];
  logic [IN_SLOTS-1:0]         vid_in_tvalid [LAYERS];
  logic [IN_SLOTS-1:0]         vid_in_tuser [LAYERS];
  logic [IN_SLOTS-1:0]         vid_in_tlast [LAYERS];
  logic [IN_SLOTS-1:0][LINE_TAG_W-1:0] vid_in_tag [LAYERS];
  logic [IN_SLOTS-1:0]         vid_in_tready [LAYERS];
  logic [OUT_SLOTS*BEAT_W-1:0] vid_out_tdata [LAYERS];
  logic [OUT_SLOTS-1:0]        vid_out_tvalid [LAYERS];
  logic [OUT_SLOTS-1:0]        vid_out_tuser [LAYERS];
  logic [OUT_SLOTS-1:0]        vid_out_tlast [LAYERS];
  logic [OUT_SLOTS-1:0][LINE_TAG_W-1:0] vid_out_tag [LAYERS];
  logic [OUT_SLOTS-1:0]        vid_out_tready [LAYERS];
  logic                        setup_valid [LAYERS+1];
  logic [1:0]                  setup_hop [LAYERS+1];
  logic [SETUP_INDEX_W-1:0]    setup_index [LAYERS+1];
  logic [31:0]                 setup_data [LAYERS+1];
  logic [7:0]                  ring_data [LAYERS+1];
  logic                        ring_frame [LAYERS+1];
  logic [SCAN_CHAINS-1:0]      scan_link [LAYERS+1];

  // raster and setup
  logic        line_start;
  logic        line_sof;
  logic        line_field;
  logic [10:0] line_number;
  logic        chain_start;
  logic        chain_start_sof;
  logic [LINE_TAG_W-1:0] beat_tag;
  logic        overrun_event;
  logic        parity_event;
  logic [10:0] active_pairs;
  logic [9:0]  active_y;
  logic [9:0]  active_cb;
  logic [9:0]  active_cr;
  logic [9:0]  active_k;

  // register set and crossings
  logic                   commit_req;
  logic                   commit_ack;
  logic                   parity_error;
  logic                   ref_overrun;
  logic [1:0]             clear_mask;
  logic                   clear_toggle;
  logic                   shadow_interlace;
  logic [10:0]            shadow_count;
  logic [10:0]            shadow_pairs;
  logic [9:0]             shadow_matte_y;
  logic [9:0]             shadow_matte_k;
  logic [9:0]             shadow_matte_cb;
  logic [9:0]             shadow_matte_cr;
  logic [3:0]             shadow_enable;
  logic [3:0][15:1][31:0] shadow_coef;

  // synchronize and distribute both resets
  dcb_reset_control #(
    .BRANCHES (LAYERS + 1)
  ) u_core_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .branch_rst_n (core_rst_n)
  );

  dcb_reset_control #(
    .BRANCHES (LAYERS + 1)
  ) u_ring_reset (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .test_mode    (test_mode),
    .branch_rst_n (ring_domain_rst_n)
  );

  // gather the layer buses
  assign layer_in[0] = {layer0_tlast, layer0_tuser, layer0_tdata};
  assign layer_in[1] = {layer1_tlast, layer1_tuser, layer1_tdata};
  assign layer_in[2] = {layer2_tlast, layer2_tuser, layer2_tdata};
  assign layer_in[3] = {layer3_tlast, layer3_tuser, layer3_tdata};
  assign layer_in_valid = {layer3_tvalid, layer2_tvalid, layer1_tvalid, layer0_tvalid};
  assign layer0_tready = layer_in_ready[0];
  assign layer1_tready = layer_in_ready[1];
  assign layer2_tready = layer_in_ready[2];
  assign layer3_tready = layer_in_ready[3];

  // register each layer bus at its pins and queue it for slot n of the first partition
  // A beat that tready lets in waits a cycle in the pin registers, so the station holds
  // three beats (the head and two skid entries) and counts that beat as taken when it
  // sets tready. The stations keep a free clock: gated, they put the top's boundary
  // registers outside the clock balance window.
  for (genvar n = 0; n < LAYERS; n++) begin : gen_station
    logic [65:0]      port_data;
    logic [67:0]      port_beat;
    logic             port_valid;
    logic             port_ready;
    logic             ready_copy;
    logic             ready_seen;
    logic             push;
    logic             load_head;
    logic             skid_any;
    logic             to_skid;
    logic [67:0]      head_data;
    logic             head_valid;
    logic [1:0][67:0] skid_data;
    logic [1:0]       skid_valid;
    logic [1:0]       skid_valid_next;
    logic             head_valid_next;
    logic             ready_next;
    logic             read_entry;
    logic             write_entry;

    // register the pins, with no logic ahead
    always_ff @(posedge clk) begin
      port_data <= layer_in[n];
    end

    // tag the beat in the pin registers with the count of line-0 preparations
    assign port_beat = {beat_tag, port_data};

    always_ff @(posedge clk or negedge core_rst_n[TOP]) begin
      if (!core_rst_n[TOP]) begin
        port_valid <= 1'b0;
        ready_seen <= 1'b0;
      end else begin
        port_valid <= layer_in_valid[n];
        ready_seen <= ready_copy;
      end
    end

    // a beat passed the pins if tready was high at that edge
    assign push = port_valid && ready_seen;

    // take the oldest skid entry, else the pin registers, into a free head
    assign load_head = vid_in_tready[0][n] || !head_valid;
    assign skid_any = |skid_valid;
    assign to_skid = push && !(load_head && !skid_any);

    always_comb begin
      head_valid_next = head_valid;
      skid_valid_next = skid_valid;
      if (load_head) begin
        head_valid_next = skid_any || push;
        if (skid_any) begin
          skid_valid_next[read_entry] = 1'b0;
        end
      end
      if (to_skid) begin
        skid_valid_next[write_entry] = 1'b1;
      end
    end

    // Keep tready high only while the station has room for the beat in the pin
    // registers and one more.
    assign ready_next = !(head_valid_next && (&skid_valid_next || (|skid_valid_next && ready_copy)));

    // Load the head on every free clock, as a plain register slice would.
    always_ff @(posedge clk) begin
      if (load_head) begin
        head_data <= skid_any ? skid_data[read_entry] : port_beat;
      end
    end

    // Clock a skid entry only at the edge that writes it. The entries hold a beat
    // only while the partition stalls, so a free clock would load them for nothing.
    for (genvar i = 0; i < 2; i++) begin : gen_skid
      logic        skid_clk;
      logic [67:0] entry_data;

      dcb_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (to_skid && write_entry == 1'(i)),
        .scan_en (scan_en),
        .gclk    (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        entry_data <= port_beat;
      end

      assign skid_data[i] = entry_data;
    end

    // hold the station's state, tready low in reset
    // tready has a register of its own at the pin, and an equal copy serves the station.
    always_ff @(posedge clk or negedge core_rst_n[TOP]) begin
      if (!core_rst_n[TOP]) begin
        head_valid <= 1'b0;
        skid_valid <= 2'b00;
        read_entry <= 1'b0;
        write_entry <= 1'b0;
        port_ready <= 1'b0;
        ready_copy <= 1'b0;
      end else begin
        head_valid <= head_valid_next;
        skid_valid <= skid_valid_next;
        if (load_head && skid_any) begin
          read_entry <= !read_entry;
        end
        if (to_skid) begin
          write_entry <= !write_entry;
        end
        port_ready <= ready_next;
        ready_copy <= ready_next;
      end
    end

`ifndef SYNTHESIS
    // Check that no beat is lost. The check starts with the first reset, since a
    // run may start from random register values.
    logic checking = 1'b0;

    always_ff @(posedge clk or negedge core_rst_n[TOP]) begin
      if (!core_rst_n[TOP]) begin
        checking <= 1'b1;
      end else if (checking && to_skid && skid_valid[write_entry]) begin
        $fatal(1, "%m: a beat overwrote a full skid entry at %0t", $time);
      end
    end
`endif

    assign layer_in_ready[n] = port_ready;
    assign station_out[n] = head_data;
    assign vid_in_tvalid[0][n] = head_valid;
    assign vid_in_tdata[0][BEAT_W*n +: BEAT_W] = station_out[n][63:0];
    assign vid_in_tuser[0][n] = station_out[n][64];
    assign vid_in_tlast[0][n] = station_out[n][65];
    assign vid_in_tag[0][n] = station_out[n][67:66];
  end

  // pass output slot j of each partition to input slot j of the next, idle the top slot
  for (genvar k = 1; k < LAYERS; k++) begin : gen_video
    assign vid_in_tdata[k] = {{BEAT_W{1'b0}}, vid_out_tdata[k-1]};
    assign vid_in_tvalid[k] = {1'b0, vid_out_tvalid[k-1]};
    assign vid_in_tuser[k] = {1'b0, vid_out_tuser[k-1]};
    assign vid_in_tlast[k] = {1'b0, vid_out_tlast[k-1]};
    assign vid_in_tag[k] = {2'b00, vid_out_tag[k-1]};
    assign vid_out_tready[k-1] = vid_in_tready[k][OUT_SLOTS-1:0];
  end

  assign vid_out_tready[LAYERS-1] = {OUT_SLOTS{1'b1}};

  // raster reference and chain source
  dcb_chain_source u_chain_source (
    .clk           (clk),
    .rst_n         (core_rst_n[TOP]),
    .scan_en       (scan_en),
    .ref_sol       (ref_sol),
    .ref_sof       (ref_sof),
    .ref_field     (ref_field),
    .active_pairs  (active_pairs),
    .active_y      (active_y),
    .active_cb     (active_cb),
    .active_cr     (active_cr),
    .active_k      (active_k),
    .chain_data    (chain_data[0]),
    .chain_valid   (chain_valid[0]),
    .chain_sof     (chain_sof[0]),
    .chain_sol     (chain_sol[0]),
    .chain_eol     (chain_eol[0]),
    .line_start    (line_start),
    .line_sof      (line_sof),
    .line_field    (line_field),
    .line_number   (line_number),
    .start         (chain_start),
    .start_sof     (chain_start_sof),
    .overrun_event (overrun_event)
  );

  // edge setup engine and active set
  dcb_setup_engine u_setup_engine (
    .clk              (clk),
    .rst_n            (core_rst_n[TOP]),
    .scan_en          (scan_en),
    .start            (chain_start),
    .start_sof        (chain_start_sof),
    .line_start       (line_start),
    .line_sof         (line_sof),
    .line_field       (line_field),
    .line_number      (line_number),
    .beat_tag         (beat_tag),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .shadow_interlace (shadow_interlace),
    .shadow_count     (shadow_count),
    .shadow_pairs     (shadow_pairs),
    .shadow_matte_y   (shadow_matte_y),
    .shadow_matte_k   (shadow_matte_k),
    .shadow_matte_cb  (shadow_matte_cb),
    .shadow_matte_cr  (shadow_matte_cr),
    .shadow_enable    (shadow_enable),
    .shadow_coef      (shadow_coef),
    .active_pairs     (active_pairs),
    .active_y         (active_y),
    .active_cb        (active_cb),
    .active_cr        (active_cr),
    .active_k         (active_k),
    .setup_valid      (setup_valid[0]),
    .setup_hop        (setup_hop[0]),
    .setup_index      (setup_index[0]),
    .setup_data       (setup_data[0]),
    .parity_event     (parity_event)
  );

  // core sticky status
  dcb_status_sticky u_status (
    .clk           (clk),
    .rst_n         (core_rst_n[TOP]),
    .parity_event  (parity_event),
    .overrun_event (overrun_event),
    .clear_mask    (clear_mask),
    .clear_toggle  (clear_toggle),
    .parity_error  (parity_error),
    .ref_overrun   (ref_overrun)
  );

  // west ring node with the register set
  dcb_west_node u_west_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n[TOP]),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_data[0]),
    .ring_out_frame   (ring_frame[0]),
    .commit_ack       (commit_ack),
    .parity_error     (parity_error),
    .ref_overrun      (ref_overrun),
    .commit_req       (commit_req),
    .clear_mask       (clear_mask),
    .clear_toggle     (clear_toggle),
    .shadow_interlace (shadow_interlace),
    .shadow_count     (shadow_count),
    .shadow_pairs     (shadow_pairs),
    .shadow_matte_y   (shadow_matte_y),
    .shadow_matte_k   (shadow_matte_k),
    .shadow_matte_cb  (shadow_matte_cb),
    .shadow_matte_cr  (shadow_matte_cr),
    .shadow_enable    (shadow_enable),
    .shadow_coef      (shadow_coef)
  );

  // enter the scan chains at the first partition
  // The chains are stitched after the floorplan, which also joins the last partition to scan_out.
  assign scan_link[0] = scan_in;
  assign scan_out = '0;

  // layer partitions, west to east
  dcb_layer u_layer0 (
    .clk             (clk),
    .rst_n           (core_rst_n[0]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1]),
    .chain_in_data   (chain_data[0]),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_sof    (chain_sof[0]),
    .chain_in_sol    (chain_sol[0]),
    .chain_in_eol    (chain_eol[0]),
    .chain_out_data  (chain_data[1]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_sof   (chain_sof[1]),
    .chain_out_sol   (chain_sol[1]),
    .chain_out_eol   (chain_eol[1]),
    .vid_in_tdata    (vid_in_tdata[0]),
    .vid_in_tvalid   (vid_in_tvalid[0]),
    .vid_in_tuser    (vid_in_tuser[0]),
    .vid_in_tlast    (vid_in_tlast[0]),
    .vid_in_tag      (vid_in_tag[0]),
    .vid_in_tready   (vid_in_tready[0]),
    .vid_out_tdata   (vid_out_tdata[0]),
    .vid_out_tvalid  (vid_out_tvalid[0]),
    .vid_out_tuser   (vid_out_tuser[0]),
    .vid_out_tlast   (vid_out_tlast[0]),
    .vid_out_tag     (vid_out_tag[0]),
    .vid_out_tready  (vid_out_tready[0]),
    .setup_in_valid  (setup_valid[0]),
    .setup_in_hop    (setup_hop[0]),
    .setup_in_index  (setup_index[0]),
    .setup_in_data   (setup_data[0]),
    .setup_out_valid (setup_valid[1]),
    .setup_out_hop   (setup_hop[1]),
    .setup_out_index (setup_index[1]),
    .setup_out_data  (setup_data[1]),
    .ring_in_data    (ring_data[0]),
    .ring_in_frame   (ring_frame[0]),
    .ring_out_data   (ring_data[1]),
    .ring_out_frame  (ring_frame[1])
  );

  dcb_layer u_layer1 (
    .clk             (clk),
    .rst_n           (core_rst_n[1]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2]),
    .chain_in_data   (chain_data[1]),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_sof    (chain_sof[1]),
    .chain_in_sol    (chain_sol[1]),
    .chain_in_eol    (chain_eol[1]),
    .chain_out_data  (chain_data[2]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_sof   (chain_sof[2]),
    .chain_out_sol   (chain_sol[2]),
    .chain_out_eol   (chain_eol[2]),
    .vid_in_tdata    (vid_in_tdata[1]),
    .vid_in_tvalid   (vid_in_tvalid[1]),
    .vid_in_tuser    (vid_in_tuser[1]),
    .vid_in_tlast    (vid_in_tlast[1]),
    .vid_in_tag      (vid_in_tag[1]),
    .vid_in_tready   (vid_in_tready[1]),
    .vid_out_tdata   (vid_out_tdata[1]),
    .vid_out_tvalid  (vid_out_tvalid[1]),
    .vid_out_tuser   (vid_out_tuser[1]),
    .vid_out_tlast   (vid_out_tlast[1]),
    .vid_out_tag     (vid_out_tag[1]),
    .vid_out_tready  (vid_out_tready[1]),
    .setup_in_valid  (setup_valid[1]),
    .setup_in_hop    (setup_hop[1]),
    .setup_in_index  (setup_index[1]),
    .setup_in_data   (setup_data[1]),
    .setup_out_valid (setup_valid[2]),
    .setup_out_hop   (setup_hop[2]),
    .setup_out_index (setup_index[2]),
    .setup_out_data  (setup_data[2]),
    .ring_in_data    (ring_data[1]),
    .ring_in_frame   (ring_frame[1]),
    .ring_out_data   (ring_data[2]),
    .ring_out_frame  (ring_frame[2])
  );

  dcb_layer u_layer2 (
    .clk             (clk),
    .rst_n           (core_rst_n[2]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3]),
    .chain_in_data   (chain_data[2]),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_sof    (chain_sof[2]),
    .chain_in_sol    (chain_sol[2]),
    .chain_in_eol    (chain_eol[2]),
    .chain_out_data  (chain_data[3]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_sof   (chain_sof[3]),
    .chain_out_sol   (chain_sol[3]),
    .chain_out_eol   (chain_eol[3]),
    .vid_in_tdata    (vid_in_tdata[2]),
    .vid_in_tvalid   (vid_in_tvalid[2]),
    .vid_in_tuser    (vid_in_tuser[2]),
    .vid_in_tlast    (vid_in_tlast[2]),
    .vid_in_tag      (vid_in_tag[2]),
    .vid_in_tready   (vid_in_tready[2]),
    .vid_out_tdata   (vid_out_tdata[2]),
    .vid_out_tvalid  (vid_out_tvalid[2]),
    .vid_out_tuser   (vid_out_tuser[2]),
    .vid_out_tlast   (vid_out_tlast[2]),
    .vid_out_tag     (vid_out_tag[2]),
    .vid_out_tready  (vid_out_tready[2]),
    .setup_in_valid  (setup_valid[2]),
    .setup_in_hop    (setup_hop[2]),
    .setup_in_index  (setup_index[2]),
    .setup_in_data   (setup_data[2]),
    .setup_out_valid (setup_valid[3]),
    .setup_out_hop   (setup_hop[3]),
    .setup_out_index (setup_index[3]),
    .setup_out_data  (setup_data[3]),
    .ring_in_data    (ring_data[2]),
    .ring_in_frame   (ring_frame[2]),
    .ring_out_data   (ring_data[3]),
    .ring_out_frame  (ring_frame[3])
  );

  dcb_layer u_layer3 (
    .clk             (clk),
    .rst_n           (core_rst_n[3]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4]),
    .chain_in_data   (chain_data[3]),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_sof    (chain_sof[3]),
    .chain_in_sol    (chain_sol[3]),
    .chain_in_eol    (chain_eol[3]),
    .chain_out_data  (chain_data[4]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_sof   (chain_sof[4]),
    .chain_out_sol   (chain_sol[4]),
    .chain_out_eol   (chain_eol[4]),
    .vid_in_tdata    (vid_in_tdata[3]),
    .vid_in_tvalid   (vid_in_tvalid[3]),
    .vid_in_tuser    (vid_in_tuser[3]),
    .vid_in_tlast    (vid_in_tlast[3]),
    .vid_in_tag      (vid_in_tag[3]),
    .vid_in_tready   (vid_in_tready[3]),
    .vid_out_tdata   (vid_out_tdata[3]),
    .vid_out_tvalid  (vid_out_tvalid[3]),
    .vid_out_tuser   (vid_out_tuser[3]),
    .vid_out_tlast   (vid_out_tlast[3]),
    .vid_out_tag     (vid_out_tag[3]),
    .vid_out_tready  (vid_out_tready[3]),
    .setup_in_valid  (setup_valid[3]),
    .setup_in_hop    (setup_hop[3]),
    .setup_in_index  (setup_index[3]),
    .setup_in_data   (setup_data[3]),
    .setup_out_valid (setup_valid[4]),
    .setup_out_hop   (setup_hop[4]),
    .setup_out_index (setup_index[4]),
    .setup_out_data  (setup_data[4]),
    .ring_in_data    (ring_data[3]),
    .ring_in_frame   (ring_frame[3]),
    .ring_out_data   (ring_data[4]),
    .ring_out_frame  (ring_frame[4])
  );

  // east ring node
  dcb_east_node u_east_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n[TOP]),
    .scan_en        (scan_en),
    .ring_in_data   (ring_data[LAYERS]),
    .ring_in_frame  (ring_frame[LAYERS]),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // resolve at the east edge
  dcb_resolve u_resolve (
    .clk         (clk),
    .rst_n       (core_rst_n[TOP]),
    .chain_data  (chain_data[LAYERS]),
    .chain_valid (chain_valid[LAYERS]),
    .chain_sof   (chain_sof[LAYERS]),
    .chain_eol   (chain_eol[LAYERS]),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast)
  );

endmodule
