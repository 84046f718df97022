// Edge setup engine

module dcb_setup_engine
  import dcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    start_sof,
  input  logic                    line_start,
  input  logic                    line_sof,
  input  logic                    line_field,
  input  logic [10:0]             line_number,
  output logic [LINE_TAG_W-1:0]   beat_tag,
  input  logic                    commit_req,
  output logic                    commit_ack,
  input  logic                    shadow_interlace,
  input  logic [10:0]             shadow_count,
  input  logic [10:0]             shadow_pairs,
  input  logic [9:0]              shadow_matte_y,
  input  logic [9:0]              shadow_matte_k,
  input  logic [9:0]              shadow_matte_cb,
  input  logic [9:0]              shadow_matte_cr,
  input  logic [3:0]              shadow_enable,
  input  logic [3:0][15:1][31:0]  shadow_coef,
  output logic [10:0]             active_pairs,
  output logic [9:0]              active_y,
  output logic [9:0]              active_cb,
  output logic [9:0]              active_cr,
  output logic [9:0]              active_k,
  output logic                    setup_valid,
  output logic [1:0]              setup_hop,
  output logic [5:0]              setup_index,
  output logic [31:0]             setup_data,
  output logic                    parity_event
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_TAKE,
    PHASE_MATTE,
    PHASE_LINE,
    PHASE_INTERCEPT,
    PHASE_STEP,
    PHASE_TAIL
  } phase_t;

  typedef enum logic [2:0] {
    WORD_NONE,
    WORD_SETUP,
    WORD_MATTE_Y,
    WORD_MATTE_CB,
    WORD_MATTE_CR
  } word_kind_t;

  localparam logic [2:0] LAST_SUBSAMPLE = 3'(SUBSAMPLES - 1);

  phase_t      phase;
  logic [1:0]  layer;
  logic [1:0]  edge_index;
  logic [2:0]  item;
  logic [10:0] prepared_line;
  logic        prepared_parity;
  logic [LINE_TAG_W-1:0] prepared_tag;
  logic [LINE_TAG_W-1:0] zero_tag;
  logic [11:0] frame_line;
  logic        zero_parity;
  logic        field_now;
  logic        sof_seen;
  logic        zero_prepared;
  logic        req_sync;

  logic              active_interlace;
  logic [10:0]       active_count;
  logic [3:0]        active_enable;
  logic [15:1][31:0] active_coef [4];

  logic [11:0] next_line;
  logic        count_reached;
  logic        start_restart;
  logic        start_wrap;
  logic        restart;
  logic        wrap;
  logic        take;
  logic        parity;
  logic [3:0]  coef_base;
  logic [31:0] edge_a;
  logic [31:0] edge_b;
  logic [31:0] edge_c;
  logic [9:0]  matte_value;
  logic [9:0]  matte_offset;
  logic [10:0] matte_diff;
  logic [10:0] matte_kk;
  logic [31:0] header;

  word_kind_t  next_kind;
  logic [5:0]  next_index;
  logic [31:0] next_x;
  logic [15:0] next_y;
  logic [31:0] next_addend;
  logic [2:0]  next_scale;

  word_kind_t  operand_kind;
  logic [1:0]  operand_hop;
  logic [5:0]  operand_index;
  logic [31:0] operand_x;
  logic [15:0] operand_y;
  logic [31:0] operand_addend;
  logic [31:0] operand_scaled;
  logic [2:0]  operand_scale;
  word_kind_t  product_kind;
  logic [1:0]  product_hop;
  logic [5:0]  product_index;
  word_kind_t  sum_kind;
  logic [1:0]  sum_hop;
  logic [5:0]  sum_index;
  word_kind_t  low_kind;
  logic [1:0]  low_hop;
  logic [5:0]  low_index;
  word_kind_t  result_kind;
  logic [31:0] result;

  logic       take_clk;
  logic [3:0] coef_clk;
  logic       matte_y_clk;
  logic       matte_cb_clk;
  logic       matte_cr_clk;

  // bring the commit request across from the ring
  dcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (req_sync)
  );

  // Choose the line to prepare in the cycle in which the chain source starts
  // the line, one ahead of line_start, so that a beat taken on the edge that
  // samples ref_sol is already counted. A field start that no line-0
  // preparation came before prepares line 0 if a set is pending then, and
  // takes it; every line start up to the next ref_sof then prepares line 0.
  // The chain source has already loaded the old set at that ref_sof, so no
  // line of the field may merge the new one.
  // A line start that is not a field start reaches the count when the line
  // number after it, plus one, does. Both change only at a line start or at
  // the take a few cycles after it, and line starts come at least 256 cycles
  // apart, so the comparison is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_reached <= 1'b1;
    end else begin
      count_reached <= {1'b0, line_number} + 12'd2 >= {1'b0, active_count};
    end
  end

  assign start_restart = start_sof && !zero_prepared && req_sync && !commit_ack;
  assign start_wrap = start_restart || !(sof_seen || start_sof) || (start_sof ? active_count <= 11'd1 : count_reached);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      wrap <= 1'b0;
    end else begin
      restart <= start && start_restart;
      wrap <= start && start_wrap;
    end
  end

  // Any other line start that prepares line 0 takes a pending set if the
  // request shows in the line_start cycle, one after the choice, so that a
  // set held through a clk reset has passed the synchronizer by the first
  // line start after it, even one whose ref_sol comes on the first edge.
  assign take = restart || (wrap && req_sync && !commit_ack);

  assign next_line = {1'b0, line_number} + 12'd1;

  // Count the line starts that prepare line 0 for the video tags. A beat in
  // the ports' registers follows the line start whose ref_sol was sampled on
  // the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_tag <= '0;
    end else if (start && start_wrap) begin
      zero_tag <= zero_tag + 1'b1;
    end
  end

  assign beat_tag = zero_tag + LINE_TAG_W'(start && start_wrap);

  // follow the field and check its parity at each field start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_now <= 1'b0;
      sof_seen <= 1'b0;
    end else if (line_start && line_sof) begin
      field_now <= line_field;
      sof_seen <= !restart;
    end
  end

  assign parity_event = line_start && line_sof && active_interlace && line_field != zero_parity;

  // work out the prepared field parity
  assign parity = (prepared_line == 11'd0) ? (active_interlace && !field_now) : field_now;

  // step through the words of every layer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      layer <= 2'd0;
      edge_index <= 2'd0;
      item <= 3'd0;
      prepared_line <= 11'd0;
      zero_prepared <= 1'b1;
      prepared_parity <= 1'b0;
      frame_line <= 12'd0;
      zero_parity <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (line_start) begin
            prepared_line <= wrap ? 11'd0 : next_line[10:0];
            zero_prepared <= wrap;
            phase <= take ? PHASE_TAKE : PHASE_LINE;
          end
        end
        PHASE_TAKE: begin
          item <= 3'd0;
          phase <= PHASE_MATTE;
        end
        PHASE_MATTE: begin
          item <= item + 3'd1;
          if (item == 3'd2) begin
            phase <= PHASE_LINE;
          end
        end
        PHASE_LINE: begin
          prepared_parity <= parity;
          frame_line <= active_interlace ? {prepared_line, parity} : {1'b0, prepared_line};
          if (prepared_line == 11'd0) begin
            zero_parity <= parity;
          end
          layer <= 2'd0;
          edge_index <= 2'd0;
          item <= 3'd0;
          phase <= PHASE_INTERCEPT;
        end
        PHASE_INTERCEPT: begin
          item <= item + 3'd1;
          if (item == LAST_SUBSAMPLE) begin
            item <= 3'd0;
            edge_index <= edge_index + 2'd1;
            if (edge_index == 2'd3) begin
              phase <= PHASE_STEP;
            end
          end
        end
        PHASE_STEP: begin
          edge_index <= edge_index + 2'd1;
          if (edge_index == 2'd3) begin
            item <= 3'd0;
            phase <= PHASE_TAIL;
          end
        end
        PHASE_TAIL: begin
          item <= item + 3'd1;
          if (item == 3'd2) begin
            item <= 3'd0;
            layer <= layer + 2'd1;
            phase <= (layer == 2'd3) ? PHASE_IDLE : PHASE_INTERCEPT;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // acknowledge once the shadows have been read, drop it when the request goes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (phase == PHASE_MATTE && item == 3'd2) begin
      commit_ack <= 1'b1;
    end else if (!req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // gate the active set copy
  dcb_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (phase == PHASE_TAKE),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  // copy the raster, enables and key at a take
  // These shadows sit on ring_clk but are held while the commit is pending, so the copy is a qualified crossing.
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_interlace <= 1'b0;
      active_count <= 11'd0;
      active_pairs <= 11'd0;
      active_enable <= 4'd0;
      active_k <= 10'd0;
    end else begin
      active_interlace <= shadow_interlace;
      active_count <= shadow_count;
      active_pairs <= shadow_pairs;
      active_enable <= shadow_enable;
      active_k <= shadow_matte_k;
    end
  end

  // copy each layer's coefficients at a take
  for (genvar n = 0; n < 4; n++) begin : gen_coef
    dcb_clock_gate u_coef_gate (
      .clk     (clk),
      .enable  (phase == PHASE_TAKE),
      .scan_en (scan_en),
      .gclk    (coef_clk[n])
    );

    logic [15:1][31:0] coef;

    always_ff @(posedge coef_clk[n]) begin
      coef <= shadow_coef[n];
    end

    assign active_coef[n] = coef;
  end

  // pick the matte channel to shape
  always_comb begin
    case (item[1:0])
      2'd0: matte_value = shadow_matte_y;
      2'd1: matte_value = shadow_matte_cb;
      default: matte_value = shadow_matte_cr;
    endcase
  end

  assign matte_offset = (item[1:0] == 2'd0) ? 10'd64 : 10'd512;
  assign matte_diff = {1'b0, matte_value} - {1'b0, matte_offset};
  assign matte_kk = {1'b0, shadow_matte_k} + {10'd0, shadow_matte_k[9]};

  // pick the edge coefficients of the current layer
  assign coef_base = 4'd3 * {2'd0, edge_index};
  assign edge_a = active_coef[layer][coef_base + 4'd1];
  assign edge_b = active_coef[layer][coef_base + 4'd2];
  assign edge_c = active_coef[layer][coef_base + 4'd3];

  // tag each header with the count of line-0 preparations up to its line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_tag <= '0;
    end else if (phase == PHASE_IDLE && line_start) begin
      prepared_tag <= zero_tag;
    end
  end

  // build the line header
  assign header = {active_enable[layer], prepared_parity, prepared_tag, 1'd0, prepared_line, 4'd0, active_pairs, 1'b0};

  // form the operands of the next word
  // Shaped matte values come out as bits [19:10] because the offset is folded into the addend.
  always_comb begin
    next_kind = WORD_SETUP;
    next_index = 6'd0;
    next_x = edge_b;
    next_y = 16'd0;
    next_addend = 32'd0;
    next_scale = 3'd0;
    case (phase)
      PHASE_MATTE: begin
        next_kind = (item[1:0] == 2'd0) ? WORD_MATTE_Y : (item[1:0] == 2'd1) ? WORD_MATTE_CB : WORD_MATTE_CR;
        next_x = {{21{matte_diff[10]}}, matte_diff};
        next_y = {5'd0, matte_kk};
        next_addend = {12'd0, matte_offset, 10'd512};
      end
      PHASE_INTERCEPT: begin
        next_index = {1'b0, edge_index, item};
        next_y = {1'b0, frame_line, sub_dy(int'(item))};
        next_addend = edge_c;
        next_scale = sub_dx(int'(item));
      end
      PHASE_STEP: begin
        next_index = {4'b1000, edge_index};
        next_addend = {edge_a[28:0], 3'd0};
      end
      PHASE_TAIL: begin
        next_x = active_coef[layer][15];
        if (item[1:0] == 2'd0) begin
          next_index = 6'h24;
          next_y = {4'd0, frame_line};
          next_addend = active_coef[layer][13];
        end else if (item[1:0] == 2'd1) begin
          next_index = 6'h25;
          next_addend = active_coef[layer][14];
        end else begin
          next_index = 6'(SETUP_HEADER);
          next_addend = header;
        end
      end
      default: begin
        next_kind = WORD_NONE;
      end
    endcase
  end

  // register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_kind <= WORD_NONE;
      operand_hop <= 2'd0;
      operand_index <= 6'd0;
    end else begin
      operand_kind <= next_kind;
      operand_hop <= layer;
      operand_index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    operand_x <= next_x;
    operand_y <= next_y;
    operand_addend <= next_addend;
    operand_scaled <= edge_a;
    operand_scale <= next_scale;
  end

  // multiply and add over four cycles
  dcb_multiply_add u_multiply_add (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (operand_kind != WORD_NONE),
    .x       (operand_x),
    .y       (operand_y),
    .addend  (operand_addend),
    .scaled  (operand_scaled),
    .scale   (operand_scale),
    .result  (result)
  );

  // carry the word's destination alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_kind <= WORD_NONE;
      product_hop <= 2'd0;
      product_index <= 6'd0;
      sum_kind <= WORD_NONE;
      sum_hop <= 2'd0;
      sum_index <= 6'd0;
      low_kind <= WORD_NONE;
      low_hop <= 2'd0;
      low_index <= 6'd0;
      result_kind <= WORD_NONE;
      setup_valid <= 1'b0;
      setup_hop <= 2'd0;
      setup_index <= 6'd0;
    end else begin
      product_kind <= operand_kind;
      product_hop <= operand_hop;
      product_index <= operand_index;
      sum_kind <= product_kind;
      sum_hop <= product_hop;
      sum_index <= product_index;
      low_kind <= sum_kind;
      low_hop <= sum_hop;
      low_index <= sum_index;
      result_kind <= low_kind;
      setup_valid <= low_kind == WORD_SETUP;
      setup_hop <= low_hop;
      setup_index <= low_index;
    end
  end

  // send setup words east
  assign setup_data = result;

  // keep the shaped matte
  dcb_clock_gate u_matte_y_gate (
    .clk     (clk),
    .enable  (result_kind == WORD_MATTE_Y),
    .scan_en (scan_en),
    .gclk    (matte_y_clk)
  );

  dcb_clock_gate u_matte_cb_gate (
    .clk     (clk),
    .enable  (result_kind == WORD_MATTE_CB),
    .scan_en (scan_en),
    .gclk    (matte_cb_clk)
  );

  dcb_clock_gate u_matte_cr_gate (
    .clk     (clk),
    .enable  (result_kind == WORD_MATTE_CR),
    .scan_en (scan_en),
    .gclk    (matte_cr_clk)
  );

  always_ff @(posedge matte_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_y <= 10'd0;
    end else begin
      active_y <= result[19:10];
    end
  end

  always_ff @(posedge matte_cb_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_cb <= 10'd0;
    end else begin
      active_cb <= result[19:10];
    end
  end

  always_ff @(posedge matte_cr_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_cr <= 10'd0;
    end else begin
      active_cr <= result[19:10];
    end
  end

endmodule
