module xpic_ffe (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sym_en,

  input  logic            pair_x_frame,
  input  logic [11:0]     pair_x_i,
  input  logic [11:0]     pair_x_q,
  input  logic            pair_y_frame,
  input  logic [11:0]     pair_y_i,
  input  logic [11:0]     pair_y_q,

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

  // data of both taps, by polarization and part
  logic signed [11:0] current [4];
  logic signed [11:0] previous [4];

  assign current[0] = pair_x_i;
  assign current[1] = pair_x_q;
  assign current[2] = pair_y_i;
  assign current[3] = pair_y_q;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        previous[c] <= '0;
      end
    end else begin
      previous <= current;
    end
  end

  assign previous_x_i = previous[0];
  assign previous_x_q = previous[1];
  assign previous_y_i = previous[2];
  assign previous_y_q = previous[3];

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

  // filter outputs, first stage
  logic signed [23:0] filtered_next [4][2];
  logic signed [23:0] filtered [4][2];

  for (genvar f = 0; f < 4; f++) begin : g_filter
    localparam int SOURCE = f % 2;
    localparam int SCALE = (f == 0 || f == 3) ? 1 : 0;

    logic signed [11:0] data_i [2];
    logic signed [11:0] data_q [2];
    logic signed [19:0] product_ii [2];
    logic signed [19:0] product_qq [2];
    logic signed [19:0] product_iq [2];
    logic signed [19:0] product_qi [2];

    assign data_i[0] = current[2*SOURCE];
    assign data_q[0] = current[2*SOURCE+1];
    assign data_i[1] = previous[2*SOURCE];
    assign data_q[1] = previous[2*SOURCE+1];

    for (genvar t = 0; t < 2; t++) begin : g_tap
      assign product_ii[t] = coefficient[f][t][0] * data_i[t];
      assign product_qq[t] = coefficient[f][t][1] * data_q[t];
      assign product_iq[t] = coefficient[f][t][0] * data_q[t];
      assign product_qi[t] = coefficient[f][t][1] * data_i[t];
    end

    assign filtered_next[f][0] = ((24'(product_ii[0]) - 24'(product_qq[0])) <<< SCALE) + 24'(product_ii[1]) - 24'(product_qq[1]);
    assign filtered_next[f][1] = ((24'(product_iq[0]) + 24'(product_qi[0])) <<< SCALE) + 24'(product_iq[1]) + 24'(product_qi[1]);
  end

  logic frame_first [2];
  logic tag_first;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 4; f++) begin
        filtered[f][0] <= '0;
        filtered[f][1] <= '0;
      end
      frame_first[0] <= 1'b0;
      frame_first[1] <= 1'b0;
      tag_first <= 1'b0;
    end else begin
      filtered <= filtered_next;
      frame_first[0] <= pair_x_frame;
      frame_first[1] <= pair_y_frame;
      tag_first <= 1'b1;
    end
  end

  // sum per destination, second stage
  logic signed [23:0] sum [4];

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sum[c] <= '0;
      end
      ffe_x_frame <= 1'b0;
      ffe_y_frame <= 1'b0;
      ffe_tag <= 1'b0;
    end else begin
      sum[0] <= filtered[0][0] + filtered[1][0];
      sum[1] <= filtered[0][1] + filtered[1][1];
      sum[2] <= filtered[3][0] + filtered[2][0];
      sum[3] <= filtered[3][1] + filtered[2][1];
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
