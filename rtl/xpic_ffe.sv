module xpic_ffe (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sym_en,

  input  logic            pair_x_frame,
  input  logic [3:0][11:0] pair_x_i,
  input  logic [3:0][11:0] pair_x_q,
  input  logic            pair_y_frame,
  input  logic [3:0][11:0] pair_y_i,
  input  logic [3:0][11:0] pair_y_q,

  input  logic [1:0][7:0] ff_xx_i,
  input  logic [1:0][7:0] ff_xx_q,
  input  logic [1:0][7:0] ff_yx_i,
  input  logic [1:0][7:0] ff_yx_q,
  input  logic [1:0][7:0] ff_xy_i,
  input  logic [1:0][7:0] ff_xy_q,
  input  logic [1:0][7:0] ff_yy_i,
  input  logic [1:0][7:0] ff_yy_q,

  output logic [11:0]     previous_x_i,
  output logic [11:0]     previous_x_q,
  output logic [11:0]     previous_y_i,
  output logic [11:0]     previous_y_q,

  output logic [23:0]     ffe_x_i,
  output logic [23:0]     ffe_x_q,
  output logic [23:0]     ffe_y_i,
  output logic [23:0]     ffe_y_q,
  output logic            ffe_tag,
  output logic            ffe_x_frame,
  output logic            ffe_y_frame
);

  logic symbol_clk;

  xpic_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (sym_en),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  // data of both taps, by polarization and part. the current data comes
  // in one copy per multiplier of tap 0
  logic signed [11:0] current [4][4];
  logic signed [11:0] previous [4][2][2];

  for (genvar copy = 0; copy < 4; copy++) begin : g_current
    assign current[copy][0] = pair_x_i[copy];
    assign current[copy][1] = pair_x_q[copy];
    assign current[copy][2] = pair_y_i[copy];
    assign current[copy][3] = pair_y_q[copy];
  end

  assign previous_x_i = previous[0][0][0];
  assign previous_x_q = previous[2][1][1];
  assign previous_y_i = previous[1][0][0];
  assign previous_y_q = previous[3][1][1];

  // coefficients by filter xx, yx, xy, yy
  logic signed [7:0] coefficient [4][2][2];

  for (genvar t = 0; t < 2; t++) begin : g_coefficient
    assign coefficient[0][t][0] = ff_xx_i[t];
    assign coefficient[0][t][1] = ff_xx_q[t];
    assign coefficient[1][t][0] = ff_yx_i[t];
    assign coefficient[1][t][1] = ff_yx_q[t];
    assign coefficient[2][t][0] = ff_xy_i[t];
    assign coefficient[2][t][1] = ff_xy_q[t];
    assign coefficient[3][t][0] = ff_yy_i[t];
    assign coefficient[3][t][1] = ff_yy_q[t];
  end

  // products of one filter, tap and part, first stage
  logic signed [20:0] term [4][2][2];

  for (genvar f = 0; f < 4; f++) begin : g_filter
    localparam int SOURCE = f % 2;

    // previous data, one copy per multiplier of tap 1 to share out the
    // fanout, and keep stops synthesis from merging the copies
    for (genvar copy = 0; copy < 2; copy++) begin : g_previous
      (* keep *)
      always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
          previous[f][copy][0] <= '0;
          previous[f][copy][1] <= '0;
        end else begin
          previous[f][copy][0] <= current[2*(f/2)+copy][2*SOURCE];
          previous[f][copy][1] <= current[2*(f/2)+copy][2*SOURCE+1];
        end
      end
    end

    for (genvar t = 0; t < 2; t++) begin : g_tap
      logic signed [11:0] data_i [2];
      logic signed [11:0] data_q [2];
      logic signed [19:0] real_next;
      logic signed [20:0] imag_next;

      // data by the coefficient part that multiplies it
      for (genvar part = 0; part < 2; part++) begin : g_data
        if (t == 0) begin : g_current
          assign data_i[part] = current[2*(f/2)+part][2*SOURCE];
          assign data_q[part] = current[2*(f/2)+part][2*SOURCE+1];
        end else begin : g_previous
          assign data_i[part] = previous[f][part][0];
          assign data_q[part] = previous[f][part][1];
        end
      end

      assign real_next = 20'(coefficient[f][t][0] * data_i[0]) - 20'(coefficient[f][t][1] * data_q[1]);
      assign imag_next = 21'(coefficient[f][t][0] * data_q[0]) + 21'(coefficient[f][t][1] * data_i[1]);

      always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
          term[f][t][0] <= '0;
          term[f][t][1] <= '0;
        end else begin
          term[f][t][0] <= 21'(real_next);
          term[f][t][1] <= imag_next;
        end
      end
    end
  end

  logic frame_first [2];
  logic tag_first;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_first[0] <= 1'b0;
      frame_first[1] <= 1'b0;
      tag_first <= 1'b0;
    end else begin
      frame_first[0] <= pair_x_frame;
      frame_first[1] <= pair_y_frame;
      tag_first <= 1'b1;
    end
  end

  // sum per destination and part, second stage. tap 0 of ff_xx and ff_yy
  // is in units of 2^-16, so it is doubled
  logic signed [23:0] sum [4];
  logic signed [23:0] sum_next [4];

  for (genvar c = 0; c < 4; c++) begin : g_sum
    localparam int OWN = 3 * (c / 2);
    localparam int OTHER = 1 + c / 2;
    localparam int PART = c % 2;

    assign sum_next[c] = (24'(term[OWN][0][PART]) <<< 1) + 24'(term[OWN][1][PART]) + 24'(term[OTHER][0][PART]) + 24'(term[OTHER][1][PART]);
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sum[c] <= '0;
      end
      ffe_x_frame <= 1'b0;
      ffe_y_frame <= 1'b0;
      ffe_tag <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        sum[c] <= sum_next[c];
      end
      ffe_x_frame <= frame_first[0];
      ffe_y_frame <= frame_first[1];
      ffe_tag <= tag_first;
    end
  end

  assign ffe_x_i = sum[0];
  assign ffe_x_q = sum[1];
  assign ffe_y_i = sum[2];
  assign ffe_y_q = sum[3];

endmodule
