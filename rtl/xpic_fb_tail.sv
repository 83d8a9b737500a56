module xpic_fb_tail #(
  parameter int FB_TAPS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sym_en,

  input  logic [23:0]             ffe_x_i,
  input  logic [23:0]             ffe_x_q,
  input  logic [23:0]             ffe_y_i,
  input  logic [23:0]             ffe_y_q,
  input  logic                    ffe_tag,
  input  logic                    ffe_x_frame,
  input  logic                    ffe_y_frame,

  input  logic [FB_TAPS-1:0][7:0] fb_xx_i,
  input  logic [FB_TAPS-1:0][7:0] fb_xx_q,
  input  logic [FB_TAPS-1:0][7:0] fb_yx_i,
  input  logic [FB_TAPS-1:0][7:0] fb_yx_q,
  input  logic [FB_TAPS-1:0][7:0] fb_xy_i,
  input  logic [FB_TAPS-1:0][7:0] fb_xy_q,
  input  logic [FB_TAPS-1:0][7:0] fb_yy_i,
  input  logic [FB_TAPS-1:0][7:0] fb_yy_q,

  input  logic [3:0][5:0]         slice_x_scale,
  input  logic [3:0][5:0]         slice_y_scale,

  input  logic [4:0]              decision_x_i,
  input  logic [4:0]              decision_x_q,
  input  logic [4:0]              decision_y_i,
  input  logic [4:0]              decision_y_q,
  input  logic                    decision_tag,
  input  logic [2:0]              decision_x_order,
  input  logic [2:0]              decision_y_order,

  output logic [23:0]             partial_x_i,
  output logic [23:0]             partial_x_q,
  output logic [23:0]             partial_y_i,
  output logic [23:0]             partial_y_q,
  output logic                    partial_tag,
  output logic                    partial_x_frame,
  output logic                    partial_y_frame,

  output logic [FB_TAPS-1:0][5:0] update_x_i,
  output logic [FB_TAPS-1:0][5:0] update_x_q,
  output logic [FB_TAPS-1:0][5:0] update_y_i,
  output logic [FB_TAPS-1:0][5:0] update_y_q
);

  // the loop rows are offset binary, 2^9 per row, and the slicer expects the
  // sum shifted by 2^17, so both constants are added here
  localparam logic signed [23:0] LOOP_OFFSET = 24'sd131072 - 24'sd2031616;

  logic symbol_clk;

  xpic_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (sym_en),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  // decision levels, newest first
  logic signed [5:0] level_now [4];
  logic signed [5:0] history [FB_TAPS][4];
  logic [4:0]        decision [4];
  logic [2:0]        decision_order [2];

  assign decision[0] = decision_x_i;
  assign decision[1] = decision_x_q;
  assign decision[2] = decision_y_i;
  assign decision[3] = decision_y_q;
  assign decision_order[0] = decision_x_order;
  assign decision_order[1] = decision_y_order;

  for (genvar c = 0; c < 4; c++) begin : g_level
    assign level_now[c] = decision_tag ? $signed({decision[c], 1'b0}) + $signed(6'(5'd16 >> decision_order[c/2])) - 6'sd32 : 6'sd0;
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < FB_TAPS; m++) begin
        for (int c = 0; c < 4; c++) begin
          history[m][c] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        history[0][c] <= level_now[c];
      end
      for (int m = 1; m < FB_TAPS; m++) begin
        for (int c = 0; c < 4; c++) begin
          history[m][c] <= history[m-1][c];
        end
      end
    end
  end

  // levels for the lms, one symbol ahead of their update
  for (genvar t = 0; t < FB_TAPS; t++) begin : g_update
    assign update_x_i[t] = history[t][0];
    assign update_x_q[t] = history[t][1];
    assign update_y_i[t] = history[t][2];
    assign update_y_q[t] = history[t][3];
  end

  // coefficients by filter xx, yx, xy, yy
  logic signed [7:0] coefficient [4][FB_TAPS][2];

  for (genvar t = 0; t < FB_TAPS; t++) begin : g_coefficient
    assign coefficient[0][t][0] = fb_xx_i[t];
    assign coefficient[0][t][1] = fb_xx_q[t];
    assign coefficient[1][t][0] = fb_yx_i[t];
    assign coefficient[1][t][1] = fb_yx_q[t];
    assign coefficient[2][t][0] = fb_xy_i[t];
    assign coefficient[2][t][1] = fb_xy_q[t];
    assign coefficient[3][t][0] = fb_yy_i[t];
    assign coefficient[3][t][1] = fb_yy_q[t];
  end

  // precomputed sum per output component
  logic signed [23:0] ffe [4];
  logic signed [23:0] partial [4];
  logic [5:0]         scale [2][4];

  assign ffe[0] = ffe_x_i;
  assign ffe[1] = ffe_x_q;
  assign ffe[2] = ffe_y_i;
  assign ffe[3] = ffe_y_q;

  for (genvar c = 0; c < 4; c++) begin : g_scale
    assign scale[0][c] = slice_x_scale[c];
    assign scale[1][c] = slice_y_scale[c];
  end

  for (genvar c = 0; c < 4; c++) begin : g_partial
    localparam int DESTINATION = c / 2;
    localparam int PART = c % 2;

    logic signed [19:0] grid_whole [2];
    logic signed [19:0] grid_part [2];
    logic signed [19:0] tail [2];

    for (genvar source = 0; source < 2; source++) begin : g_source
      localparam int FILTER = 2 * DESTINATION + source;

      logic signed [8:0] row;
      logic [5:0]        control;

      // first tap against the grid offset of the symbol in the loop, which is
      // 2^(5-k) - 32 for k bits per component
      if (PART == 0) begin : g_real
        assign row = 9'(coefficient[FILTER][0][0]) - 9'(coefficient[FILTER][0][1]);
      end else begin : g_imag
        assign row = 9'(coefficient[FILTER][0][0]) + 9'(coefficient[FILTER][0][1]);
      end

      assign control = scale[source][c];

      always_comb begin
        grid_whole[source] = control[5] ? 20'(row) <<< 10 : '0;
        grid_part[source] = '0;
        for (int q = 0; q < 5; q++) begin
          grid_part[source] = grid_part[source] | (control[q] ? 20'(row) <<< (9 - q) : '0);
        end
      end

      // taps two and up
      always_comb begin
        tail[source] = '0;
        for (int t = 1; t < FB_TAPS; t++) begin
          logic signed [5:0]  data_i;
          logic signed [5:0]  data_q;
          logic signed [13:0] product_a;
          logic signed [13:0] product_b;
          data_i = t == 1 ? level_now[2*source] : history[t-2][2*source];
          data_q = t == 1 ? level_now[2*source+1] : history[t-2][2*source+1];
          if (PART == 0) begin
            product_a = coefficient[FILTER][t][0] * data_i;
            product_b = coefficient[FILTER][t][1] * data_q;
            tail[source] = tail[source] + 20'(product_a) - 20'(product_b);
          end else begin
            product_a = coefficient[FILTER][t][0] * data_q;
            product_b = coefficient[FILTER][t][1] * data_i;
            tail[source] = tail[source] + 20'(product_a) + 20'(product_b);
          end
        end
      end
    end

    assign partial[c] = ffe[c] + LOOP_OFFSET + 24'(grid_whole[0]) + 24'(grid_whole[1]) - 24'(grid_part[0]) - 24'(grid_part[1]) - (24'(tail[0] + tail[1]) <<< 5);
  end

  assign partial_x_i = partial[0];
  assign partial_x_q = partial[1];
  assign partial_y_i = partial[2];
  assign partial_y_q = partial[3];
  assign partial_tag = ffe_tag;
  assign partial_x_frame = ffe_x_frame;
  assign partial_y_frame = ffe_y_frame;

endmodule
