// Top with masked pixel data

module pekan_dcb_masked
  import dcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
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

  logic [29:0]            pixel;
  logic [SCAN_CHAINS-1:0] scan_out;

  pekan_dcb u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .layer0_tdata   (layer0_tdata),
    .layer0_tvalid  (layer0_tvalid),
    .layer0_tuser   (layer0_tuser),
    .layer0_tlast   (layer0_tlast),
    .layer0_tready  (layer0_tready),
    .layer1_tdata   (layer1_tdata),
    .layer1_tvalid  (layer1_tvalid),
    .layer1_tuser   (layer1_tuser),
    .layer1_tlast   (layer1_tlast),
    .layer1_tready  (layer1_tready),
    .layer2_tdata   (layer2_tdata),
    .layer2_tvalid  (layer2_tvalid),
    .layer2_tuser   (layer2_tuser),
    .layer2_tlast   (layer2_tlast),
    .layer2_tready  (layer2_tready),
    .layer3_tdata   (layer3_tdata),
    .layer3_tvalid  (layer3_tvalid),
    .layer3_tuser   (layer3_tuser),
    .layer3_tlast   (layer3_tlast),
    .layer3_tready  (layer3_tready),
    .ref_sol        (ref_sol),
    .ref_sof        (ref_sof),
    .ref_field      (ref_field),
    .pix_tdata      (pixel),
    .pix_tvalid     (pix_tvalid),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // show the pixel only with its valid
  // pix_tuser and pix_tlast come from reset flops of the chain's control bits,
  // which no clock gate holds, so they are compared as they are.
  assign pix_tdata = pix_tvalid ? pixel : '0;

endmodule
