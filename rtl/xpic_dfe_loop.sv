module xpic_dfe_loop #(
  parameter int FB_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_en,

  input  logic [7:0]  fb_xx_i,
  input  logic [7:0]  fb_xx_q,
  input  logic [7:0]  fb_yx_i,
  input  logic [7:0]  fb_yx_q,
  input  logic [7:0]  fb_xy_i,
  input  logic [7:0]  fb_xy_q,
  input  logic [7:0]  fb_yy_i,
  input  logic [7:0]  fb_yy_q,

  input  logic [23:0] partial_x_i,
  input  logic [23:0] partial_x_q,
  input  logic [23:0] partial_y_i,
  input  logic [23:0] partial_y_q,
  input  logic        partial_tag,
  input  logic        partial_x_frame,
  input  logic        partial_y_frame,

  input  logic [2:0]  cfg_order_x,
  input  logic [2:0]  cfg_order_y,
  input  logic        cfg_order_now,
  input  logic        cfg_order_load,

  output logic [3:0][5:0] slice_x_scale,
  output logic [3:0][5:0] slice_y_scale,

  output logic [4:0]  decision_x_i,
  output logic [4:0]  decision_x_q,
  output logic [4:0]  decision_y_i,
  output logic [4:0]  decision_y_q,
  output logic        decision_tag,
  output logic [2:0]  decision_x_order,
  output logic [2:0]  decision_y_order,

  output logic        out_valid,
  output logic        out_tag,
  output logic        out_x_frame,
  output logic [9:0]  out_x_dec,
  output logic [13:0] out_x_soft_i,
  output logic [13:0] out_x_soft_q,
  output logic [2:0]  out_x_order,
  output logic        out_y_frame,
  output logic [9:0]  out_y_dec,
  output logic [13:0] out_y_soft_i,
  output logic [13:0] out_y_soft_q,
  output logic [2:0]  out_y_order,
  output logic [8*FB_TAPS+15:0] update_x_difference,
  output logic [8*FB_TAPS+15:0] update_x_invert,
  output logic [8*FB_TAPS+15:0] update_y_difference,
  output logic [8*FB_TAPS+15:0] update_y_invert
);

  localparam int COPIES = 6;
  localparam int UPDATE_COPIES = 8 * FB_TAPS + 16;

  logic symbol_clk;

  xpic_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (sym_en),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  // qam order
  logic [2:0] pending_order [2];
  logic [2:0] active_order [2];
  logic [2:0] cfg_order [2];
  logic       partial_frame [2];
  logic [2:0] entering_order [2];
  logic [4:0] entering_mask [2];
  logic [5:0] entering_scale [2];

  assign cfg_order[0] = cfg_order_x;
  assign cfg_order[1] = cfg_order_y;
  assign partial_frame[0] = partial_x_frame;
  assign partial_frame[1] = partial_y_frame;

  for (genvar p = 0; p < 2; p++) begin : g_order
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_order[p] <= '0;
        active_order[p] <= '0;
      end else if (cfg_order_load && cfg_order_now) begin
        pending_order[p] <= cfg_order[p];
        active_order[p] <= cfg_order[p];
      end else begin
        if (cfg_order_load) begin
          pending_order[p] <= cfg_order[p];
        end
        if (sym_en && partial_tag && partial_frame[p]) begin
          active_order[p] <= pending_order[p];
        end
      end
    end

    assign entering_order[p] = partial_frame[p] ? pending_order[p] : active_order[p];

    assign entering_mask[p][4] = partial_tag;

    for (genvar i = 1; i < 5; i++) begin : g_mask
      assign entering_mask[p][4-i] = partial_tag && (entering_order[p] >= 3'(i));
    end

    // grid offset controls for the tail, decoded here so that the tail
    // only gates its rows
    assign entering_scale[p][5] = partial_tag;

    for (genvar q = 0; q < 5; q++) begin : g_scale
      assign entering_scale[p][q] = partial_tag && entering_order[p] == 3'(q);
    end
  end

  // first tap row values
  logic signed [7:0] coefficient [4][2];
  logic [9:0]        entering_value [4][5];

  assign coefficient[0][0] = fb_xx_i;
  assign coefficient[0][1] = fb_xx_q;
  assign coefficient[1][0] = fb_yx_i;
  assign coefficient[1][1] = fb_yx_q;
  assign coefficient[2][0] = fb_xy_i;
  assign coefficient[2][1] = fb_xy_q;
  assign coefficient[3][0] = fb_yy_i;
  assign coefficient[3][1] = fb_yy_q;

  for (genvar f = 0; f < 4; f++) begin : g_value
    assign entering_value[f][0] = -10'(coefficient[f][0]);
    assign entering_value[f][1] = 10'(coefficient[f][1]);
    assign entering_value[f][2] = 10'(coefficient[f][1]) - 10'(coefficient[f][0]);
    assign entering_value[f][3] = -10'(coefficient[f][1]);
    assign entering_value[f][4] = -10'(coefficient[f][0]) - 10'(coefficient[f][1]);
  end

  // slice stage
  logic [23:0] partial [4];
  logic [4:0]  mask [2];
  logic [2:0]  slice_order [2];
  logic        slice_frame [2];
  logic        slice_tag;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        partial[c] <= '0;
      end
      for (int p = 0; p < 2; p++) begin
        mask[p] <= '0;
        slice_order[p] <= '0;
        slice_frame[p] <= 1'b0;
      end
      slice_tag <= 1'b0;
    end else begin
      partial[0] <= partial_x_i;
      partial[1] <= partial_x_q;
      partial[2] <= partial_y_i;
      partial[3] <= partial_y_q;
      for (int p = 0; p < 2; p++) begin
        mask[p] <= entering_mask[p];
        slice_order[p] <= entering_order[p];
        slice_frame[p] <= partial_frame[p];
      end
      slice_tag <= partial_tag;
    end
  end

  // row values, one copy per filter and output part so that each bit drives
  // the five rows of one component only. the copies hold the values picked
  // by {i only, q only, both}, and keep stops synthesis from merging them
  logic [9:0] value [4][2][3];

  for (genvar f = 0; f < 4; f++) begin : g_value_copy
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int PICK_I = part == 0 ? 0 : 3;
      localparam int PICK_Q = part == 0 ? 1 : 0;
      localparam int PICK_BOTH = part == 0 ? 2 : 4;

      // in the real part, q only is the q coefficient itself and both is a
      // 9-bit difference, so only their low 8 and 9 bits are stored. their
      // sign copies would be flops without loads after synthesis
      localparam int WIDTH_Q = part == 0 ? 8 : 10;
      localparam int WIDTH_BOTH = part == 0 ? 9 : 10;

      logic [9:0]            value_i;
      logic [WIDTH_Q-1:0]    value_q;
      logic [WIDTH_BOTH-1:0] value_both;

      (* keep *)
      always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_i <= '0;
          value_q <= '0;
          value_both <= '0;
        end else begin
          value_i <= entering_value[f][PICK_I];
          value_q <= entering_value[f][PICK_Q][WIDTH_Q-1:0];
          value_both <= entering_value[f][PICK_BOTH][WIDTH_BOTH-1:0];
        end
      end

      assign value[f][part][0] = value_i;
      assign value[f][part][1] = 10'($signed(value_q));
      assign value[f][part][2] = 10'($signed(value_both));
    end
  end

  // grid controls, one copy per output component of the tail
  logic [5:0] scale [2][4];

  for (genvar copy = 0; copy < 4; copy++) begin : g_scale_copy
    (* keep *)
    always_ff @(posedge symbol_clk or negedge rst_n) begin
      if (!rst_n) begin
        scale[0][copy] <= '0;
        scale[1][copy] <= '0;
      end else begin
        scale[0][copy] <= entering_scale[0];
        scale[1][copy] <= entering_scale[1];
      end
    end

    assign slice_x_scale[copy] = scale[0][copy];
    assign slice_y_scale[copy] = scale[1][copy];
  end

  // decision registers, one-hot per level bit pair {both, q only, i only}
  logic [2:0] hot [COPIES][2][5];
  logic [2:0] hot_next [2][5];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    // each copy drives at most 7 row inputs, so that with the scan chain's
    // connection it stays within the fanout limit of 8 and needs no buffer;
    // keep stops synthesis from merging the copies back into one register
    (* keep *)
    always_ff @(posedge symbol_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < 5; i++) begin
            hot[copy][p][i] <= '0;
          end
        end
      end else begin
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < 5; i++) begin
            hot[copy][p][i] <= hot_next[p][i];
          end
        end
      end
    end
  end

  // feedback rows and carry-save tree, per output component xi, xq, yi, yq
  logic [23:0] tree_sum [4];
  logic [23:0] tree_carry [4];

  for (genvar c = 0; c < 4; c++) begin : g_component
    localparam int OWN = c / 2;
    localparam int PART = c % 2;
    logic [23:0] row [11];

    for (genvar i = 0; i < 5; i++) begin : g_position
      for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        localparam int SOURCE = slot == 0 ? OWN : 1 - OWN;
        localparam int FILTER = 2 * OWN + SOURCE;
        logic [9:0] selected;

        for (genvar k = 0; k < 10; k++) begin : g_bit
          localparam int COPY = ((PART + 2 * slot) * 10 + k) / 7;
          logic [2:0] select;
          logic       any;
          assign select = hot[COPY][SOURCE][i];
          assign any = (select[0] & value[FILTER][PART][0][k]) | (select[1] & value[FILTER][PART][1][k]) | (select[2] & value[FILTER][PART][2][k]);
          if (k == 9) begin : g_sign
            assign selected[k] = ~any;
          end else begin : g_magnitude
            assign selected[k] = any;
          end
        end

        assign row[2*i+slot] = 24'(selected) << (6 + i);
      end
    end

    assign row[10] = partial[c];

    logic [23:0] level_1 [8];
    logic [23:0] level_2 [6];
    logic [23:0] level_3 [4];
    logic [23:0] level_4 [3];

    assign level_1[0] = row[0] ^ row[1] ^ row[2];
    assign level_1[1] = majority(row[0], row[1], row[2]) << 1;
    assign level_1[2] = row[3] ^ row[4] ^ row[5];
    assign level_1[3] = majority(row[3], row[4], row[5]) << 1;
    assign level_1[4] = row[6] ^ row[7] ^ row[8];
    assign level_1[5] = majority(row[6], row[7], row[8]) << 1;
    assign level_1[6] = row[9];
    assign level_1[7] = row[10];

    assign level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
    assign level_2[1] = majority(level_1[0], level_1[1], level_1[2]) << 1;
    assign level_2[2] = level_1[3] ^ level_1[4] ^ level_1[5];
    assign level_2[3] = majority(level_1[3], level_1[4], level_1[5]) << 1;
    assign level_2[4] = level_1[6];
    assign level_2[5] = level_1[7];

    assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    assign level_3[1] = majority(level_2[0], level_2[1], level_2[2]) << 1;
    assign level_3[2] = level_2[3] ^ level_2[4] ^ level_2[5];
    assign level_3[3] = majority(level_2[3], level_2[4], level_2[5]) << 1;

    assign level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    assign level_4[1] = majority(level_3[0], level_3[1], level_3[2]) << 1;
    assign level_4[2] = level_3[3];

    assign tree_sum[c] = level_4[0] ^ level_4[1] ^ level_4[2];
    assign tree_carry[c] = majority(level_4[0], level_4[1], level_4[2]) << 1;
  end

  // slicers
  logic [4:0]  level_next [4];
  logic [23:4] exact_next [4];

  for (genvar p = 0; p < 2; p++) begin : g_slicer
    xpic_slicer u_slicer (
      .sum_i   (tree_sum[2*p]),
      .carry_i (tree_carry[2*p]),
      .sum_q   (tree_sum[2*p+1]),
      .carry_q (tree_carry[2*p+1]),
      .mask    (mask[p]),
      .level_i (level_next[2*p]),
      .level_q (level_next[2*p+1]),
      .exact_i (exact_next[2*p]),
      .exact_q (exact_next[2*p+1])
    );

    for (genvar i = 0; i < 5; i++) begin : g_hot
      assign hot_next[p][i][0] = level_next[2*p][i] & ~level_next[2*p+1][i];
      assign hot_next[p][i][1] = ~level_next[2*p][i] & level_next[2*p+1][i];
      assign hot_next[p][i][2] = level_next[2*p][i] & level_next[2*p+1][i];
    end
  end

  // decision stage
  logic [23:4] exact [4];
  logic [4:0]  decision [4];
  logic [2:0]  decision_order [2];
  logic        decision_frame [2];

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        exact[c] <= '0;
        decision[c] <= '0;
      end
      for (int p = 0; p < 2; p++) begin
        decision_order[p] <= '0;
        decision_frame[p] <= 1'b0;
      end
      decision_tag <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        exact[c] <= exact_next[c];
        decision[c] <= level_next[c];
      end
      for (int p = 0; p < 2; p++) begin
        decision_order[p] <= slice_order[p];
        decision_frame[p] <= slice_frame[p];
      end
      decision_tag <= slice_tag;
    end
  end

  assign decision_x_i = decision[0];
  assign decision_x_q = decision[1];
  assign decision_y_i = decision[2];
  assign decision_y_q = decision[3];
  assign decision_x_order = decision_order[0];
  assign decision_y_order = decision_order[1];

  // rounding, saturation, error sign
  logic [13:0] soft_next [4];
  logic [4:0]  index_next [4];
  logic        negative_next [4];

  for (genvar c = 0; c < 4; c++) begin : g_soft
    logic signed [19:0] centered;
    logic signed [18:0] rounded;
    logic signed [6:0]  level;
    logic signed [15:0] scaled_level;
    logic [2:0]         order;

    assign order = decision_order[c/2];

    // remove the grid offset of 2^17 carried by the exact sum
    assign centered = $signed(exact[c]) - 20'sd8191;
    assign rounded = 19'(centered >>> 1);

    always_comb begin
      if (rounded > 19'sd8191) begin
        soft_next[c] = 14'h1fff;
      end else if (rounded < -19'sd8192) begin
        soft_next[c] = 14'h2000;
      end else begin
        soft_next[c] = rounded[13:0];
      end
    end

    assign level = decision_tag ? $signed({1'b0, decision[c], 1'b0}) + $signed(7'(5'd16 >> order)) - 7'sd32 : 7'sd0;
    assign scaled_level = 16'(level) <<< 7;
    assign negative_next[c] = 16'($signed(soft_next[c])) < scaled_level;
    assign index_next[c] = decision[c] >> (3'd4 - order);
  end

  // output registers, loaded by real symbols only so that the ports hold
  // their values between pairs and through pipeline fill
  logic        output_clk;
  logic [13:0] soft_value [4];
  logic [4:0]  index [4];
  logic [2:0]  out_order [2];
  logic        out_frame [2];

  xpic_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sym_en && decision_tag),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        soft_value[c] <= '0;
        index[c] <= '0;
      end
      for (int p = 0; p < 2; p++) begin
        out_order[p] <= '0;
        out_frame[p] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        soft_value[c] <= soft_next[c];
        index[c] <= index_next[c];
      end
      for (int p = 0; p < 2; p++) begin
        out_order[p] <= decision_order[p];
        out_frame[p] <= decision_frame[p];
      end
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= 1'b0;
    end else begin
      out_tag <= decision_tag;
    end
  end

  // update controls, two copies per accumulator part that they steer. the
  // delta is +-round(sum) or +-round(difference) of the data parts, so each
  // part gets the choice and the negation rather than the two error signs
  logic [UPDATE_COPIES-1:0] difference_next [2];
  logic [UPDATE_COPIES-1:0] invert_next [2];
  logic [UPDATE_COPIES-1:0] difference [2];
  logic [UPDATE_COPIES-1:0] invert [2];

  for (genvar copy = 0; copy < UPDATE_COPIES; copy++) begin : g_update_copy
    localparam bit FEEDBACK = copy >= 16;
    localparam int PART = (copy / 2) % 2;

    for (genvar p = 0; p < 2; p++) begin : g_destination
      logic negative_i;
      logic negative_q;

      assign negative_i = negative_next[2*p];
      assign negative_q = negative_next[2*p+1];

      if (PART == 0) begin : g_real
        assign difference_next[p][copy] = negative_i ^ negative_q;
        assign invert_next[p][copy] = FEEDBACK ? negative_i : !negative_i;
      end else begin : g_imag
        assign difference_next[p][copy] = !(negative_i ^ negative_q);
        assign invert_next[p][copy] = FEEDBACK ? negative_q : !negative_q;
      end
    end

    (* keep *)
    always_ff @(posedge symbol_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int p = 0; p < 2; p++) begin
          difference[p][copy] <= PART == 1;
          invert[p][copy] <= !FEEDBACK;
        end
      end else begin
        for (int p = 0; p < 2; p++) begin
          difference[p][copy] <= difference_next[p][copy];
          invert[p][copy] <= invert_next[p][copy];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sym_en && decision_tag;
    end
  end

  assign out_x_frame = out_frame[0];
  assign out_x_dec = {index[0], index[1]};
  assign out_x_soft_i = soft_value[0];
  assign out_x_soft_q = soft_value[1];
  assign out_x_order = out_order[0];
  assign out_y_frame = out_frame[1];
  assign out_y_dec = {index[2], index[3]};
  assign out_y_soft_i = soft_value[2];
  assign out_y_soft_q = soft_value[3];
  assign out_y_order = out_order[1];
  assign update_x_difference = difference[0];
  assign update_x_invert = invert[0];
  assign update_y_difference = difference[1];
  assign update_y_invert = invert[1];

  function automatic logic [23:0] majority(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endmodule
