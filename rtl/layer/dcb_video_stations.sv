// Video bus stations

module dcb_video_stations
  import dcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // partition video ports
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

  // slot 0 towards the video writer
  input  logic                        open,
  output logic [59:0]                 head_data,
  output logic                        head_user,
  output logic                        head_last,
  output logic [LINE_TAG_W-1:0]       head_tag,
  output logic                        head_valid,
  input  logic                        head_ready
);

  // Beat bits [63:60] carry nothing, so the stations hold 60 data bits and
  // drive zeros there. The line-start tag loads with the beat (station bits
  // 61:60). TUSER and TLAST (station bits 63:62) load on every free slot, as
  // in release 1.2: the video writer reads them at slot 0 also in cycles
  // without a beat, and in the top slot 0 of the next partition is fed by
  // output slot 0 of this one.
  localparam int STATION_W = 62 + LINE_TAG_W;

  logic [IN_SLOTS-1:0][STATION_W-1:0]  in_beat;
  logic [IN_SLOTS-1:0][STATION_W-1:0]  pass_beat;
  logic [IN_SLOTS-1:0]                 pass_valid;
  logic [IN_SLOTS-1:0]                 pass_ready;
  logic [IN_SLOTS-1:0]                 in_valid;
  logic [IN_SLOTS-1:0]                 in_ready;
  logic [OUT_SLOTS-1:0][STATION_W-1:0] out_beat;
  logic                                unused_bits;

  // hold slot 0 until the first header has arrived
  always_comb begin
    in_valid = vid_in_tvalid;
    in_valid[0] = vid_in_tvalid[0] && open;
    vid_in_tready = in_ready;
    vid_in_tready[0] = in_ready[0] && open;
  end

  // ignore beat bits [63:60]
  assign unused_bits = ^{vid_in_tdata[BEAT_W*3 + 60 +: 4], vid_in_tdata[BEAT_W*2 + 60 +: 4], vid_in_tdata[BEAT_W + 60 +: 4], vid_in_tdata[60 +: 4]};

  // input stations at the west edge
  for (genvar n = 0; n < IN_SLOTS; n++) begin : g_in
    assign in_beat[n] = {vid_in_tlast[n], vid_in_tuser[n], vid_in_tag[LINE_TAG_W*n +: LINE_TAG_W],
                         vid_in_tdata[BEAT_W*n +: 60]};

    dcb_skid_buffer #(
      .WIDTH     (STATION_W),
      .FREE_MSBS (2)
    ) u_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_data   (in_beat[n]),
      .in_valid  (in_valid[n]),
      .in_ready  (in_ready[n]),
      .out_data  (pass_beat[n]),
      .out_valid (pass_valid[n]),
      .out_ready (pass_ready[n])
    );
  end

  // slot 0 feeds the writer
  assign head_data = pass_beat[0][59:0];
  assign head_tag = pass_beat[0][60 +: LINE_TAG_W];
  assign head_user = pass_beat[0][STATION_W-2];
  assign head_last = pass_beat[0][STATION_W-1];
  assign head_valid = pass_valid[0];
  assign pass_ready[0] = head_ready;

  // output stations at the east edge, one slot lower
  for (genvar n = 0; n < OUT_SLOTS; n++) begin : g_out
    dcb_skid_buffer #(
      .WIDTH     (STATION_W),
      .FREE_MSBS (2)
    ) u_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_data   (pass_beat[n + 1]),
      .in_valid  (pass_valid[n + 1]),
      .in_ready  (pass_ready[n + 1]),
      .out_data  (out_beat[n]),
      .out_valid (vid_out_tvalid[n]),
      .out_ready (vid_out_tready[n])
    );

    assign vid_out_tdata[BEAT_W*n +: BEAT_W] = {4'd0, out_beat[n][59:0]};
    assign vid_out_tag[LINE_TAG_W*n +: LINE_TAG_W] = out_beat[n][60 +: LINE_TAG_W];
    assign vid_out_tuser[n] = out_beat[n][STATION_W-2];
    assign vid_out_tlast[n] = out_beat[n][STATION_W-1];
  end

endmodule
