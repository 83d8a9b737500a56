module xpic_lms #(
  parameter int FB_TAPS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sym_en,

  input  logic [7:0]              cfg_freeze,
  input  logic [3:0]              cfg_mu_ff,
  input  logic [3:0]              cfg_mu_fb,

  input  logic                    coef_wr,
  input  logic                    coef_rd,
  input  logic [5:0]              coef_index,
  input  logic [17:0]             coef_wdata,
  output logic [17:0]             coef_rdata,

  input  logic [11:0]             previous_x_i,
  input  logic [11:0]             previous_x_q,
  input  logic [11:0]             previous_y_i,
  input  logic [11:0]             previous_y_q,

  input  logic [FB_TAPS-1:0][5:0] update_x_i,
  input  logic [FB_TAPS-1:0][5:0] update_x_q,
  input  logic [FB_TAPS-1:0][5:0] update_y_i,
  input  logic [FB_TAPS-1:0][5:0] update_y_q,

  input  logic                    out_tag,
  input  logic                    error_x_i_negative,
  input  logic                    error_x_q_negative,
  input  logic                    error_y_i_negative,
  input  logic                    error_y_q_negative,

  output logic [1:0][7:0]         ff_xx_i,
  output logic [1:0][7:0]         ff_xx_q,
  output logic [1:0][7:0]         ff_yx_i,
  output logic [1:0][7:0]         ff_yx_q,
  output logic [1:0][7:0]         ff_xy_i,
  output logic [1:0][7:0]         ff_xy_q,
  output logic [1:0][7:0]         ff_yy_i,
  output logic [1:0][7:0]         ff_yy_q,
  output logic [FB_TAPS-1:0][7:0] fb_xx_i,
  output logic [FB_TAPS-1:0][7:0] fb_xx_q,
  output logic [FB_TAPS-1:0][7:0] fb_yx_i,
  output logic [FB_TAPS-1:0][7:0] fb_yx_q,
  output logic [FB_TAPS-1:0][7:0] fb_xy_i,
  output logic [FB_TAPS-1:0][7:0] fb_xy_q,
  output logic [FB_TAPS-1:0][7:0] fb_yy_i,
  output logic [FB_TAPS-1:0][7:0] fb_yy_q
);

  logic symbol_clk;

  xpic_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (sym_en),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  // input data delayed to the error of the same symbol
  logic signed [11:0] delayed [5][4];

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        for (int c = 0; c < 4; c++) begin
          delayed[s][c] <= '0;
        end
      end
    end else begin
      delayed[0][0] <= previous_x_i;
      delayed[0][1] <= previous_x_q;
      delayed[0][2] <= previous_y_i;
      delayed[0][3] <= previous_y_q;
      for (int s = 1; s < 5; s++) begin
        delayed[s] <= delayed[s-1];
      end
    end
  end

  // error signs by destination
  logic negative [2][2];

  assign negative[0][0] = error_x_i_negative;
  assign negative[0][1] = error_x_q_negative;
  assign negative[1][0] = error_y_i_negative;
  assign negative[1][1] = error_y_q_negative;

  // feedback levels by source and tap
  logic signed [5:0] level [2][FB_TAPS][2];

  for (genvar t = 0; t < FB_TAPS; t++) begin : g_level
    assign level[0][t][0] = update_x_i[t];
    assign level[0][t][1] = update_x_q[t];
    assign level[1][t][0] = update_y_i[t];
    assign level[1][t][1] = update_y_q[t];
  end

  // accumulators, filter order ff_xx ff_yx ff_xy ff_yy fb_xx fb_yx fb_xy fb_yy
  logic [17:0] accumulator [8][4][2];
  logic [17:0] read_value [64];

  for (genvar f = 0; f < 8; f++) begin : g_filter
    localparam int FEEDBACK = f / 4;
    localparam int SOURCE = f % 2;
    localparam int DESTINATION = (f / 2) % 2;
    localparam int TAPS = FEEDBACK == 1 ? FB_TAPS : 2;

    logic update;

    assign update = out_tag && !cfg_freeze[f];

    for (genvar t = 0; t < 4; t++) begin : g_tap
      if (t < TAPS) begin : g_present
        localparam int SHIFT = FEEDBACK == 1 ? 12 : ((f == 0 || f == 3) && t == 0) ? 6 : 7;
        localparam logic [17:0] RESET_VALUE = (FEEDBACK == 0 && t == 0 && (f == 0 || f == 3)) ? 18'h10000 : 18'h0;

        // sign of the error times the conjugate data
        logic signed [23:0] data_i;
        logic signed [23:0] data_q;
        logic signed [23:0] product [2];

        if (FEEDBACK == 1) begin : g_decision
          assign data_i = 24'(level[SOURCE][t][0]);
          assign data_q = 24'(level[SOURCE][t][1]);
        end else begin : g_data
          assign data_i = 24'(delayed[3+t][2*SOURCE]);
          assign data_q = 24'(delayed[3+t][2*SOURCE+1]);
        end

        assign product[0] = (negative[DESTINATION][0] ? -data_i : data_i) + (negative[DESTINATION][1] ? -data_q : data_q);
        assign product[1] = (negative[DESTINATION][1] ? -data_i : data_i) - (negative[DESTINATION][0] ? -data_q : data_q);

        for (genvar part = 0; part < 2; part++) begin : g_part
          logic               hit;
          logic               load_clk;
          logic signed [23:0] scaled;
          logic [17:0]        next_value;
          logic [17:0]        value;

          assign hit = coef_wr && coef_index == 6'({3'(f), 2'(t), 1'(part)});

          if (FEEDBACK == 1) begin : g_plus
            assign scaled = product[part] <<< SHIFT;
          end else begin : g_minus
            assign scaled = -(product[part] <<< SHIFT);
          end

          assign next_value = hit ? coef_wdata : step(accumulator[f][t][part], scaled, FEEDBACK == 1 ? cfg_mu_fb : cfg_mu_ff);

          xpic_clock_gate u_gate (
            .clk       (clk),
            .enable    ((sym_en && update) || hit),
            .scan_en   (scan_en),
            .gated_clk (load_clk)
          );

          always_ff @(posedge load_clk or negedge rst_n) begin
            if (!rst_n) begin
              value <= RESET_VALUE;
            end else begin
              value <= next_value;
            end
          end

          assign accumulator[f][t][part] = value;
          assign read_value[8*f+2*t+part] = accumulator[f][t][part];
        end
      end else begin : g_absent
        for (genvar part = 0; part < 2; part++) begin : g_part
          assign accumulator[f][t][part] = '0;
          assign read_value[8*f+2*t+part] = '0;
        end
      end
    end
  end

  // coefficients are the top bits
  for (genvar t = 0; t < 2; t++) begin : g_ff_out
    assign ff_xx_i[t] = accumulator[0][t][0][17:10];
    assign ff_xx_q[t] = accumulator[0][t][1][17:10];
    assign ff_yx_i[t] = accumulator[1][t][0][17:10];
    assign ff_yx_q[t] = accumulator[1][t][1][17:10];
    assign ff_xy_i[t] = accumulator[2][t][0][17:10];
    assign ff_xy_q[t] = accumulator[2][t][1][17:10];
    assign ff_yy_i[t] = accumulator[3][t][0][17:10];
    assign ff_yy_q[t] = accumulator[3][t][1][17:10];
  end

  for (genvar t = 0; t < FB_TAPS; t++) begin : g_fb_out
    assign fb_xx_i[t] = accumulator[4][t][0][17:10];
    assign fb_xx_q[t] = accumulator[4][t][1][17:10];
    assign fb_yx_i[t] = accumulator[5][t][0][17:10];
    assign fb_yx_q[t] = accumulator[5][t][1][17:10];
    assign fb_xy_i[t] = accumulator[6][t][0][17:10];
    assign fb_xy_q[t] = accumulator[6][t][1][17:10];
    assign fb_yy_i[t] = accumulator[7][t][0][17:10];
    assign fb_yy_q[t] = accumulator[7][t][1][17:10];
  end

  // coefficient read
  logic read_clk;

  xpic_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (coef_rd),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= read_value[coef_index];
    end
  end

  // round half up to the accumulator step, then saturate
  function automatic logic [17:0] step(input logic [17:0] current, input logic signed [23:0] scaled, input logic [3:0] shift);
    logic signed [23:0] half;
    logic signed [23:0] delta;
    logic signed [24:0] total;
    half = shift == 4'd0 ? 24'sd0 : 24'sd1 <<< (shift - 4'd1);
    delta = (scaled + half) >>> shift;
    total = 25'($signed(current)) + 25'(delta);
    if (total > 25'sd131071) begin
      return 18'h1ffff;
    end else if (total < -25'sd131072) begin
      return 18'h20000;
    end else begin
      return total[17:0];
    end
  endfunction

endmodule
